include = "signoff/rmc_top.limits.toml"
design = "designs/rmc_top.json"

[files]
synth = "build/flow/rmc_top/synth.v"
def = "build/flow/rmc_top/final.def"
gds = "build/flow/rmc_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "rmc_bank"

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
modes = ["func"]
reason = "asynchronous resets, each asserted at once and released through its own synchronizer"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.core_ack_q"]
reason = "four-phase request and acknowledge between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_write_q", "u_regs.hold_addr_q", "u_regs.hold_enable_q", "u_regs.core_rdata_q"]
reason = "held by the handshake while the other domain reads them"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
