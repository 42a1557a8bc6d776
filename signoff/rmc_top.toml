include = ["signoff/rmc_top.limits.toml", "signoff/rmc_top.bumps.toml"]
design = "designs/rmc_top.json"

[files]
synth = "build/flow/rmc_top_eco/synth.v"
def = "build/flow/rmc_top/eco.def"
gds = "build/flow/rmc_top/eco.gds"

# Release 1.6 adds its cells and wires to release 1.5's final layout, and
# moves no cell of it.
[frozen]
start = "build/flow/rmc_top/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the register access rule of release 1.6 (no access made or acknowledged while rst_n holds the registers in reset) goes into the routed top of release 1.5 as an all-layer change of two cells, which adds cells and wires and leaves the power grid's layers as they were"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "rmc_bank"
lef = "build/flow/rmc_top/rmc_bank.lef"
gds = "build/flow/rmc_bank/final.gds"
lib = { slow = "build/flow/rmc_bank/views/rmc_bank_slow.lib", typical = "build/flow/rmc_bank/views/rmc_bank_typical.lib", fast = "build/flow/rmc_bank/views/rmc_bank_fast.lib" }

# modes
[[mode]]
name = "func"
sdc = ["constraints/rmc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_top.sdc"]

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_core_reset.*", "u_register_reset.*", "u_handshake_reset.*"]
modes = ["func"]
reason = "asynchronous resets, each asserted at once and released through a synchronizer of its own on each clock that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "every other register resets synchronously: the assertion reaches it through the synchronizer's asynchronous clear and is held for many cycles, and the release is synchronized"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.core_ack_q"]
reason = "four-phase request and acknowledge between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write_q", "u_regs.hold_addr_q", "u_regs.hold_enable_q", "u_regs.hold_peer_disable_q",
  "u_regs.core_rdata_q"]
reason = "held by the handshake while the other domain reads them"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "CONTROL bits 0 and 15:8 are the only writable register bits, so the other 23 write data bits are not read"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# supply bumps
# The flow writes the bumps that it places, each strap of a pair fed at five
# points under its 16 um pad, and the committed copy must equal them.
[[rebuilt]]
committed = "signoff/rmc_top.bumps.toml"
built = "build/flow/rmc_top/bumps.toml"
