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
to = ["u_core_reset.*", "u_register_reset.*"]
modes = ["func"]
reason = "asynchronous resets, each asserted at once and released through its own synchronizer"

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
from = ["u_regs.hold_write_q", "u_regs.hold_addr_q", "u_regs.hold_enable_q", "u_regs.core_rdata_q"]
reason = "held by the handshake while the other domain reads them"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "CONTROL bit 0 is the only writable register bit, so the other 31 write data bits are not read"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# supply bumps on M9, each rail's 50 um apart, fed at five points along each
# strap of the pair that a pad covers over 16 um (build/flow/rmc_top/bumps.toml)
[power]
sources.VDD = [["M9", 36.460, 17.000], ["M9", 36.460, 21.000], ["M9", 36.460, 25.000], ["M9", 36.460, 29.000], ["M9", 36.460, 33.000], ["M9", 43.460, 17.000], ["M9", 43.460, 21.000], ["M9", 43.460, 25.000], ["M9", 43.460, 29.000], ["M9", 43.460, 33.000], ["M9", 86.460, 17.000], ["M9", 86.460, 21.000], ["M9", 86.460, 25.000], ["M9", 86.460, 29.000], ["M9", 86.460, 33.000], ["M9", 93.460, 17.000], ["M9", 93.460, 21.000], ["M9", 93.460, 25.000], ["M9", 93.460, 29.000], ["M9", 93.460, 33.000], ["M9", 136.460, 17.000], ["M9", 136.460, 21.000], ["M9", 136.460, 25.000], ["M9", 136.460, 29.000], ["M9", 136.460, 33.000], ["M9", 143.460, 17.000], ["M9", 143.460, 21.000], ["M9", 143.460, 25.000], ["M9", 143.460, 29.000], ["M9", 143.460, 33.000], ["M9", 186.460, 17.000], ["M9", 186.460, 21.000], ["M9", 186.460, 25.000], ["M9", 186.460, 29.000], ["M9", 186.460, 33.000], ["M9", 193.460, 17.000], ["M9", 193.460, 21.000], ["M9", 193.460, 25.000], ["M9", 193.460, 29.000], ["M9", 193.460, 33.000], ["M9", 236.460, 17.000], ["M9", 236.460, 21.000], ["M9", 236.460, 25.000], ["M9", 236.460, 29.000], ["M9", 236.460, 33.000], ["M9", 243.460, 17.000], ["M9", 243.460, 21.000], ["M9", 243.460, 25.000], ["M9", 243.460, 29.000], ["M9", 243.460, 33.000], ["M9", 286.460, 17.000], ["M9", 286.460, 21.000], ["M9", 286.460, 25.000], ["M9", 286.460, 29.000], ["M9", 286.460, 33.000], ["M9", 293.460, 17.000], ["M9", 293.460, 21.000], ["M9", 293.460, 25.000], ["M9", 293.460, 29.000], ["M9", 293.460, 33.000], ["M9", 36.460, 67.000], ["M9", 36.460, 71.000], ["M9", 36.460, 75.000], ["M9", 36.460, 79.000], ["M9", 36.460, 83.000], ["M9", 43.460, 67.000], ["M9", 43.460, 71.000], ["M9", 43.460, 75.000], ["M9", 43.460, 79.000], ["M9", 43.460, 83.000], ["M9", 86.460, 67.000], ["M9", 86.460, 71.000], ["M9", 86.460, 75.000], ["M9", 86.460, 79.000], ["M9", 86.460, 83.000], ["M9", 93.460, 67.000], ["M9", 93.460, 71.000], ["M9", 93.460, 75.000], ["M9", 93.460, 79.000], ["M9", 93.460, 83.000], ["M9", 136.460, 67.000], ["M9", 136.460, 71.000], ["M9", 136.460, 75.000], ["M9", 136.460, 79.000], ["M9", 136.460, 83.000], ["M9", 143.460, 67.000], ["M9", 143.460, 71.000], ["M9", 143.460, 75.000], ["M9", 143.460, 79.000], ["M9", 143.460, 83.000], ["M9", 186.460, 67.000], ["M9", 186.460, 71.000], ["M9", 186.460, 75.000], ["M9", 186.460, 79.000], ["M9", 186.460, 83.000], ["M9", 193.460, 67.000], ["M9", 193.460, 71.000], ["M9", 193.460, 75.000], ["M9", 193.460, 79.000], ["M9", 193.460, 83.000], ["M9", 236.460, 67.000], ["M9", 236.460, 71.000], ["M9", 236.460, 75.000], ["M9", 236.460, 79.000], ["M9", 236.460, 83.000], ["M9", 243.460, 67.000], ["M9", 243.460, 71.000], ["M9", 243.460, 75.000], ["M9", 243.460, 79.000], ["M9", 243.460, 83.000], ["M9", 286.460, 67.000], ["M9", 286.460, 71.000], ["M9", 286.460, 75.000], ["M9", 286.460, 79.000], ["M9", 286.460, 83.000], ["M9", 293.460, 67.000], ["M9", 293.460, 71.000], ["M9", 293.460, 75.000], ["M9", 293.460, 79.000], ["M9", 293.460, 83.000], ["M9", 36.460, 117.000], ["M9", 36.460, 121.000], ["M9", 36.460, 125.000], ["M9", 36.460, 129.000], ["M9", 36.460, 133.000], ["M9", 43.460, 117.000], ["M9", 43.460, 121.000], ["M9", 43.460, 125.000], ["M9", 43.460, 129.000], ["M9", 43.460, 133.000], ["M9", 86.460, 117.000], ["M9", 86.460, 121.000], ["M9", 86.460, 125.000], ["M9", 86.460, 129.000], ["M9", 86.460, 133.000], ["M9", 93.460, 117.000], ["M9", 93.460, 121.000], ["M9", 93.460, 125.000], ["M9", 93.460, 129.000], ["M9", 93.460, 133.000], ["M9", 136.460, 117.000], ["M9", 136.460, 121.000], ["M9", 136.460, 125.000], ["M9", 136.460, 129.000], ["M9", 136.460, 133.000], ["M9", 143.460, 117.000], ["M9", 143.460, 121.000], ["M9", 143.460, 125.000], ["M9", 143.460, 129.000], ["M9", 143.460, 133.000], ["M9", 186.460, 117.000], ["M9", 186.460, 121.000], ["M9", 186.460, 125.000], ["M9", 186.460, 129.000], ["M9", 186.460, 133.000], ["M9", 193.460, 117.000], ["M9", 193.460, 121.000], ["M9", 193.460, 125.000], ["M9", 193.460, 129.000], ["M9", 193.460, 133.000], ["M9", 236.460, 117.000], ["M9", 236.460, 121.000], ["M9", 236.460, 125.000], ["M9", 236.460, 129.000], ["M9", 236.460, 133.000], ["M9", 243.460, 117.000], ["M9", 243.460, 121.000], ["M9", 243.460, 125.000], ["M9", 243.460, 129.000], ["M9", 243.460, 133.000], ["M9", 286.460, 117.000], ["M9", 286.460, 121.000], ["M9", 286.460, 125.000], ["M9", 286.460, 129.000], ["M9", 286.460, 133.000], ["M9", 293.460, 117.000], ["M9", 293.460, 121.000], ["M9", 293.460, 125.000], ["M9", 293.460, 129.000], ["M9", 293.460, 133.000], ["M9", 36.460, 167.000], ["M9", 36.460, 171.000], ["M9", 36.460, 175.000], ["M9", 36.460, 179.000], ["M9", 36.460, 183.000], ["M9", 43.460, 167.000], ["M9", 43.460, 171.000], ["M9", 43.460, 175.000], ["M9", 43.460, 179.000], ["M9", 43.460, 183.000], ["M9", 86.460, 167.000], ["M9", 86.460, 171.000], ["M9", 86.460, 175.000], ["M9", 86.460, 179.000], ["M9", 86.460, 183.000], ["M9", 93.460, 167.000], ["M9", 93.460, 171.000], ["M9", 93.460, 175.000], ["M9", 93.460, 179.000], ["M9", 93.460, 183.000], ["M9", 136.460, 167.000], ["M9", 136.460, 171.000], ["M9", 136.460, 175.000], ["M9", 136.460, 179.000], ["M9", 136.460, 183.000], ["M9", 143.460, 167.000], ["M9", 143.460, 171.000], ["M9", 143.460, 175.000], ["M9", 143.460, 179.000], ["M9", 143.460, 183.000], ["M9", 186.460, 167.000], ["M9", 186.460, 171.000], ["M9", 186.460, 175.000], ["M9", 186.460, 179.000], ["M9", 186.460, 183.000], ["M9", 193.460, 167.000], ["M9", 193.460, 171.000], ["M9", 193.460, 175.000], ["M9", 193.460, 179.000], ["M9", 193.460, 183.000], ["M9", 236.460, 167.000], ["M9", 236.460, 171.000], ["M9", 236.460, 175.000], ["M9", 236.460, 179.000], ["M9", 236.460, 183.000], ["M9", 243.460, 167.000], ["M9", 243.460, 171.000], ["M9", 243.460, 175.000], ["M9", 243.460, 179.000], ["M9", 243.460, 183.000], ["M9", 286.460, 167.000], ["M9", 286.460, 171.000], ["M9", 286.460, 175.000], ["M9", 286.460, 179.000], ["M9", 286.460, 183.000], ["M9", 293.460, 167.000], ["M9", 293.460, 171.000], ["M9", 293.460, 175.000], ["M9", 293.460, 179.000], ["M9", 293.460, 183.000], ["M9", 36.460, 217.000], ["M9", 36.460, 221.000], ["M9", 36.460, 225.000], ["M9", 36.460, 229.000], ["M9", 36.460, 233.000], ["M9", 43.460, 217.000], ["M9", 43.460, 221.000], ["M9", 43.460, 225.000], ["M9", 43.460, 229.000], ["M9", 43.460, 233.000], ["M9", 86.460, 217.000], ["M9", 86.460, 221.000], ["M9", 86.460, 225.000], ["M9", 86.460, 229.000], ["M9", 86.460, 233.000], ["M9", 93.460, 217.000], ["M9", 93.460, 221.000], ["M9", 93.460, 225.000], ["M9", 93.460, 229.000], ["M9", 93.460, 233.000], ["M9", 136.460, 217.000], ["M9", 136.460, 221.000], ["M9", 136.460, 225.000], ["M9", 136.460, 229.000], ["M9", 136.460, 233.000], ["M9", 143.460, 217.000], ["M9", 143.460, 221.000], ["M9", 143.460, 225.000], ["M9", 143.460, 229.000], ["M9", 143.460, 233.000], ["M9", 186.460, 217.000], ["M9", 186.460, 221.000], ["M9", 186.460, 225.000], ["M9", 186.460, 229.000], ["M9", 186.460, 233.000], ["M9", 193.460, 217.000], ["M9", 193.460, 221.000], ["M9", 193.460, 225.000], ["M9", 193.460, 229.000], ["M9", 193.460, 233.000], ["M9", 236.460, 217.000], ["M9", 236.460, 221.000], ["M9", 236.460, 225.000], ["M9", 236.460, 229.000], ["M9", 236.460, 233.000], ["M9", 243.460, 217.000], ["M9", 243.460, 221.000], ["M9", 243.460, 225.000], ["M9", 243.460, 229.000], ["M9", 243.460, 233.000], ["M9", 286.460, 217.000], ["M9", 286.460, 221.000], ["M9", 286.460, 225.000], ["M9", 286.460, 229.000], ["M9", 286.460, 233.000], ["M9", 293.460, 217.000], ["M9", 293.460, 221.000], ["M9", 293.460, 225.000], ["M9", 293.460, 229.000], ["M9", 293.460, 233.000], ["M9", 36.460, 267.000], ["M9", 36.460, 271.000], ["M9", 36.460, 275.000], ["M9", 36.460, 279.000], ["M9", 36.460, 283.000], ["M9", 43.460, 267.000], ["M9", 43.460, 271.000], ["M9", 43.460, 275.000], ["M9", 43.460, 279.000], ["M9", 43.460, 283.000], ["M9", 86.460, 267.000], ["M9", 86.460, 271.000], ["M9", 86.460, 275.000], ["M9", 86.460, 279.000], ["M9", 86.460, 283.000], ["M9", 93.460, 267.000], ["M9", 93.460, 271.000], ["M9", 93.460, 275.000], ["M9", 93.460, 279.000], ["M9", 93.460, 283.000], ["M9", 136.460, 267.000], ["M9", 136.460, 271.000], ["M9", 136.460, 275.000], ["M9", 136.460, 279.000], ["M9", 136.460, 283.000], ["M9", 143.460, 267.000], ["M9", 143.460, 271.000], ["M9", 143.460, 275.000], ["M9", 143.460, 279.000], ["M9", 143.460, 283.000], ["M9", 186.460, 267.000], ["M9", 186.460, 271.000], ["M9", 186.460, 275.000], ["M9", 186.460, 279.000], ["M9", 186.460, 283.000], ["M9", 193.460, 267.000], ["M9", 193.460, 271.000], ["M9", 193.460, 275.000], ["M9", 193.460, 279.000], ["M9", 193.460, 283.000], ["M9", 236.460, 267.000], ["M9", 236.460, 271.000], ["M9", 236.460, 275.000], ["M9", 236.460, 279.000], ["M9", 236.460, 283.000], ["M9", 243.460, 267.000], ["M9", 243.460, 271.000], ["M9", 243.460, 275.000], ["M9", 243.460, 279.000], ["M9", 243.460, 283.000], ["M9", 286.460, 267.000], ["M9", 286.460, 271.000], ["M9", 286.460, 275.000], ["M9", 286.460, 279.000], ["M9", 286.460, 283.000], ["M9", 293.460, 267.000], ["M9", 293.460, 271.000], ["M9", 293.460, 275.000], ["M9", 293.460, 279.000], ["M9", 293.460, 283.000], ["M9", 36.460, 317.000], ["M9", 36.460, 321.000], ["M9", 36.460, 325.000], ["M9", 36.460, 329.000], ["M9", 36.460, 333.000], ["M9", 43.460, 317.000], ["M9", 43.460, 321.000], ["M9", 43.460, 325.000], ["M9", 43.460, 329.000], ["M9", 43.460, 333.000], ["M9", 86.460, 317.000], ["M9", 86.460, 321.000], ["M9", 86.460, 325.000], ["M9", 86.460, 329.000], ["M9", 86.460, 333.000], ["M9", 93.460, 317.000], ["M9", 93.460, 321.000], ["M9", 93.460, 325.000], ["M9", 93.460, 329.000], ["M9", 93.460, 333.000], ["M9", 136.460, 317.000], ["M9", 136.460, 321.000], ["M9", 136.460, 325.000], ["M9", 136.460, 329.000], ["M9", 136.460, 333.000], ["M9", 143.460, 317.000], ["M9", 143.460, 321.000], ["M9", 143.460, 325.000], ["M9", 143.460, 329.000], ["M9", 143.460, 333.000], ["M9", 186.460, 317.000], ["M9", 186.460, 321.000], ["M9", 186.460, 325.000], ["M9", 186.460, 329.000], ["M9", 186.460, 333.000], ["M9", 193.460, 317.000], ["M9", 193.460, 321.000], ["M9", 193.460, 325.000], ["M9", 193.460, 329.000], ["M9", 193.460, 333.000], ["M9", 236.460, 317.000], ["M9", 236.460, 321.000], ["M9", 236.460, 325.000], ["M9", 236.460, 329.000], ["M9", 236.460, 333.000], ["M9", 243.460, 317.000], ["M9", 243.460, 321.000], ["M9", 243.460, 325.000], ["M9", 243.460, 329.000], ["M9", 243.460, 333.000], ["M9", 286.460, 317.000], ["M9", 286.460, 321.000], ["M9", 286.460, 325.000], ["M9", 286.460, 329.000], ["M9", 286.460, 333.000], ["M9", 293.460, 317.000], ["M9", 293.460, 321.000], ["M9", 293.460, 325.000], ["M9", 293.460, 329.000], ["M9", 293.460, 333.000], ["M9", 36.460, 367.000], ["M9", 36.460, 371.000], ["M9", 36.460, 375.000], ["M9", 36.460, 379.000], ["M9", 36.460, 383.000], ["M9", 43.460, 367.000], ["M9", 43.460, 371.000], ["M9", 43.460, 375.000], ["M9", 43.460, 379.000], ["M9", 43.460, 383.000], ["M9", 86.460, 367.000], ["M9", 86.460, 371.000], ["M9", 86.460, 375.000], ["M9", 86.460, 379.000], ["M9", 86.460, 383.000], ["M9", 93.460, 367.000], ["M9", 93.460, 371.000], ["M9", 93.460, 375.000], ["M9", 93.460, 379.000], ["M9", 93.460, 383.000], ["M9", 136.460, 367.000], ["M9", 136.460, 371.000], ["M9", 136.460, 375.000], ["M9", 136.460, 379.000], ["M9", 136.460, 383.000], ["M9", 143.460, 367.000], ["M9", 143.460, 371.000], ["M9", 143.460, 375.000], ["M9", 143.460, 379.000], ["M9", 143.460, 383.000], ["M9", 186.460, 367.000], ["M9", 186.460, 371.000], ["M9", 186.460, 375.000], ["M9", 186.460, 379.000], ["M9", 186.460, 383.000], ["M9", 193.460, 367.000], ["M9", 193.460, 371.000], ["M9", 193.460, 375.000], ["M9", 193.460, 379.000], ["M9", 193.460, 383.000], ["M9", 236.460, 367.000], ["M9", 236.460, 371.000], ["M9", 236.460, 375.000], ["M9", 236.460, 379.000], ["M9", 236.460, 383.000], ["M9", 243.460, 367.000], ["M9", 243.460, 371.000], ["M9", 243.460, 375.000], ["M9", 243.460, 379.000], ["M9", 243.460, 383.000], ["M9", 286.460, 367.000], ["M9", 286.460, 371.000], ["M9", 286.460, 375.000], ["M9", 286.460, 379.000], ["M9", 286.460, 383.000], ["M9", 293.460, 367.000], ["M9", 293.460, 371.000], ["M9", 293.460, 375.000], ["M9", 293.460, 379.000], ["M9", 293.460, 383.000], ["M9", 36.460, 417.000], ["M9", 36.460, 421.000], ["M9", 36.460, 425.000], ["M9", 36.460, 429.000], ["M9", 36.460, 433.000], ["M9", 43.460, 417.000], ["M9", 43.460, 421.000], ["M9", 43.460, 425.000], ["M9", 43.460, 429.000], ["M9", 43.460, 433.000], ["M9", 86.460, 417.000], ["M9", 86.460, 421.000], ["M9", 86.460, 425.000], ["M9", 86.460, 429.000], ["M9", 86.460, 433.000], ["M9", 93.460, 417.000], ["M9", 93.460, 421.000], ["M9", 93.460, 425.000], ["M9", 93.460, 429.000], ["M9", 93.460, 433.000], ["M9", 136.460, 417.000], ["M9", 136.460, 421.000], ["M9", 136.460, 425.000], ["M9", 136.460, 429.000], ["M9", 136.460, 433.000], ["M9", 143.460, 417.000], ["M9", 143.460, 421.000], ["M9", 143.460, 425.000], ["M9", 143.460, 429.000], ["M9", 143.460, 433.000], ["M9", 186.460, 417.000], ["M9", 186.460, 421.000], ["M9", 186.460, 425.000], ["M9", 186.460, 429.000], ["M9", 186.460, 433.000], ["M9", 193.460, 417.000], ["M9", 193.460, 421.000], ["M9", 193.460, 425.000], ["M9", 193.460, 429.000], ["M9", 193.460, 433.000], ["M9", 236.460, 417.000], ["M9", 236.460, 421.000], ["M9", 236.460, 425.000], ["M9", 236.460, 429.000], ["M9", 236.460, 433.000], ["M9", 243.460, 417.000], ["M9", 243.460, 421.000], ["M9", 243.460, 425.000], ["M9", 243.460, 429.000], ["M9", 243.460, 433.000], ["M9", 286.460, 417.000], ["M9", 286.460, 421.000], ["M9", 286.460, 425.000], ["M9", 286.460, 429.000], ["M9", 286.460, 433.000], ["M9", 293.460, 417.000], ["M9", 293.460, 421.000], ["M9", 293.460, 425.000], ["M9", 293.460, 429.000], ["M9", 293.460, 433.000], ["M9", 36.460, 467.000], ["M9", 36.460, 471.000], ["M9", 36.460, 475.000], ["M9", 36.460, 479.000], ["M9", 36.460, 483.000], ["M9", 43.460, 467.000], ["M9", 43.460, 471.000], ["M9", 43.460, 475.000], ["M9", 43.460, 479.000], ["M9", 43.460, 483.000], ["M9", 86.460, 467.000], ["M9", 86.460, 471.000], ["M9", 86.460, 475.000], ["M9", 86.460, 479.000], ["M9", 86.460, 483.000], ["M9", 93.460, 467.000], ["M9", 93.460, 471.000], ["M9", 93.460, 475.000], ["M9", 93.460, 479.000], ["M9", 93.460, 483.000], ["M9", 136.460, 467.000], ["M9", 136.460, 471.000], ["M9", 136.460, 475.000], ["M9", 136.460, 479.000], ["M9", 136.460, 483.000], ["M9", 143.460, 467.000], ["M9", 143.460, 471.000], ["M9", 143.460, 475.000], ["M9", 143.460, 479.000], ["M9", 143.460, 483.000], ["M9", 186.460, 467.000], ["M9", 186.460, 471.000], ["M9", 186.460, 475.000], ["M9", 186.460, 479.000], ["M9", 186.460, 483.000], ["M9", 193.460, 467.000], ["M9", 193.460, 471.000], ["M9", 193.460, 475.000], ["M9", 193.460, 479.000], ["M9", 193.460, 483.000], ["M9", 236.460, 467.000], ["M9", 236.460, 471.000], ["M9", 236.460, 475.000], ["M9", 236.460, 479.000], ["M9", 236.460, 483.000], ["M9", 243.460, 467.000], ["M9", 243.460, 471.000], ["M9", 243.460, 475.000], ["M9", 243.460, 479.000], ["M9", 243.460, 483.000], ["M9", 286.460, 467.000], ["M9", 286.460, 471.000], ["M9", 286.460, 475.000], ["M9", 286.460, 479.000], ["M9", 286.460, 483.000], ["M9", 293.460, 467.000], ["M9", 293.460, 471.000], ["M9", 293.460, 475.000], ["M9", 293.460, 479.000], ["M9", 293.460, 483.000], ["M9", 36.460, 517.000], ["M9", 36.460, 521.000], ["M9", 36.460, 525.000], ["M9", 36.460, 529.000], ["M9", 36.460, 533.000], ["M9", 43.460, 517.000], ["M9", 43.460, 521.000], ["M9", 43.460, 525.000], ["M9", 43.460, 529.000], ["M9", 43.460, 533.000], ["M9", 86.460, 517.000], ["M9", 86.460, 521.000], ["M9", 86.460, 525.000], ["M9", 86.460, 529.000], ["M9", 86.460, 533.000], ["M9", 93.460, 517.000], ["M9", 93.460, 521.000], ["M9", 93.460, 525.000], ["M9", 93.460, 529.000], ["M9", 93.460, 533.000], ["M9", 136.460, 517.000], ["M9", 136.460, 521.000], ["M9", 136.460, 525.000], ["M9", 136.460, 529.000], ["M9", 136.460, 533.000], ["M9", 143.460, 517.000], ["M9", 143.460, 521.000], ["M9", 143.460, 525.000], ["M9", 143.460, 529.000], ["M9", 143.460, 533.000], ["M9", 186.460, 517.000], ["M9", 186.460, 521.000], ["M9", 186.460, 525.000], ["M9", 186.460, 529.000], ["M9", 186.460, 533.000], ["M9", 193.460, 517.000], ["M9", 193.460, 521.000], ["M9", 193.460, 525.000], ["M9", 193.460, 529.000], ["M9", 193.460, 533.000], ["M9", 236.460, 517.000], ["M9", 236.460, 521.000], ["M9", 236.460, 525.000], ["M9", 236.460, 529.000], ["M9", 236.460, 533.000], ["M9", 243.460, 517.000], ["M9", 243.460, 521.000], ["M9", 243.460, 525.000], ["M9", 243.460, 529.000], ["M9", 243.460, 533.000], ["M9", 286.460, 517.000], ["M9", 286.460, 521.000], ["M9", 286.460, 525.000], ["M9", 286.460, 529.000], ["M9", 286.460, 533.000], ["M9", 293.460, 517.000], ["M9", 293.460, 521.000], ["M9", 293.460, 525.000], ["M9", 293.460, 529.000], ["M9", 293.460, 533.000], ["M9", 36.460, 567.000], ["M9", 36.460, 571.000], ["M9", 36.460, 575.000], ["M9", 36.460, 579.000], ["M9", 36.460, 583.000], ["M9", 43.460, 567.000], ["M9", 43.460, 571.000], ["M9", 43.460, 575.000], ["M9", 43.460, 579.000], ["M9", 43.460, 583.000], ["M9", 86.460, 567.000], ["M9", 86.460, 571.000], ["M9", 86.460, 575.000], ["M9", 86.460, 579.000], ["M9", 86.460, 583.000], ["M9", 93.460, 567.000], ["M9", 93.460, 571.000], ["M9", 93.460, 575.000], ["M9", 93.460, 579.000], ["M9", 93.460, 583.000], ["M9", 136.460, 567.000], ["M9", 136.460, 571.000], ["M9", 136.460, 575.000], ["M9", 136.460, 579.000], ["M9", 136.460, 583.000], ["M9", 143.460, 567.000], ["M9", 143.460, 571.000], ["M9", 143.460, 575.000], ["M9", 143.460, 579.000], ["M9", 143.460, 583.000], ["M9", 186.460, 567.000], ["M9", 186.460, 571.000], ["M9", 186.460, 575.000], ["M9", 186.460, 579.000], ["M9", 186.460, 583.000], ["M9", 193.460, 567.000], ["M9", 193.460, 571.000], ["M9", 193.460, 575.000], ["M9", 193.460, 579.000], ["M9", 193.460, 583.000], ["M9", 236.460, 567.000], ["M9", 236.460, 571.000], ["M9", 236.460, 575.000], ["M9", 236.460, 579.000], ["M9", 236.460, 583.000], ["M9", 243.460, 567.000], ["M9", 243.460, 571.000], ["M9", 243.460, 575.000], ["M9", 243.460, 579.000], ["M9", 243.460, 583.000], ["M9", 286.460, 567.000], ["M9", 286.460, 571.000], ["M9", 286.460, 575.000], ["M9", 286.460, 579.000], ["M9", 286.460, 583.000], ["M9", 293.460, 567.000], ["M9", 293.460, 571.000], ["M9", 293.460, 575.000], ["M9", 293.460, 579.000], ["M9", 293.460, 583.000]]
sources.VSS = [["M9", 11.460, 42.000], ["M9", 11.460, 46.000], ["M9", 11.460, 50.000], ["M9", 11.460, 54.000], ["M9", 11.460, 58.000], ["M9", 18.460, 42.000], ["M9", 18.460, 46.000], ["M9", 18.460, 50.000], ["M9", 18.460, 54.000], ["M9", 18.460, 58.000], ["M9", 61.460, 42.000], ["M9", 61.460, 46.000], ["M9", 61.460, 50.000], ["M9", 61.460, 54.000], ["M9", 61.460, 58.000], ["M9", 68.460, 42.000], ["M9", 68.460, 46.000], ["M9", 68.460, 50.000], ["M9", 68.460, 54.000], ["M9", 68.460, 58.000], ["M9", 111.460, 42.000], ["M9", 111.460, 46.000], ["M9", 111.460, 50.000], ["M9", 111.460, 54.000], ["M9", 111.460, 58.000], ["M9", 118.460, 42.000], ["M9", 118.460, 46.000], ["M9", 118.460, 50.000], ["M9", 118.460, 54.000], ["M9", 118.460, 58.000], ["M9", 161.460, 42.000], ["M9", 161.460, 46.000], ["M9", 161.460, 50.000], ["M9", 161.460, 54.000], ["M9", 161.460, 58.000], ["M9", 168.460, 42.000], ["M9", 168.460, 46.000], ["M9", 168.460, 50.000], ["M9", 168.460, 54.000], ["M9", 168.460, 58.000], ["M9", 211.460, 42.000], ["M9", 211.460, 46.000], ["M9", 211.460, 50.000], ["M9", 211.460, 54.000], ["M9", 211.460, 58.000], ["M9", 218.460, 42.000], ["M9", 218.460, 46.000], ["M9", 218.460, 50.000], ["M9", 218.460, 54.000], ["M9", 218.460, 58.000], ["M9", 261.460, 42.000], ["M9", 261.460, 46.000], ["M9", 261.460, 50.000], ["M9", 261.460, 54.000], ["M9", 261.460, 58.000], ["M9", 268.460, 42.000], ["M9", 268.460, 46.000], ["M9", 268.460, 50.000], ["M9", 268.460, 54.000], ["M9", 268.460, 58.000], ["M9", 311.460, 42.000], ["M9", 311.460, 46.000], ["M9", 311.460, 50.000], ["M9", 311.460, 54.000], ["M9", 311.460, 58.000], ["M9", 11.460, 92.000], ["M9", 11.460, 96.000], ["M9", 11.460, 100.000], ["M9", 11.460, 104.000], ["M9", 11.460, 108.000], ["M9", 18.460, 92.000], ["M9", 18.460, 96.000], ["M9", 18.460, 100.000], ["M9", 18.460, 104.000], ["M9", 18.460, 108.000], ["M9", 61.460, 92.000], ["M9", 61.460, 96.000], ["M9", 61.460, 100.000], ["M9", 61.460, 104.000], ["M9", 61.460, 108.000], ["M9", 68.460, 92.000], ["M9", 68.460, 96.000], ["M9", 68.460, 100.000], ["M9", 68.460, 104.000], ["M9", 68.460, 108.000], ["M9", 111.460, 92.000], ["M9", 111.460, 96.000], ["M9", 111.460, 100.000], ["M9", 111.460, 104.000], ["M9", 111.460, 108.000], ["M9", 118.460, 92.000], ["M9", 118.460, 96.000], ["M9", 118.460, 100.000], ["M9", 118.460, 104.000], ["M9", 118.460, 108.000], ["M9", 161.460, 92.000], ["M9", 161.460, 96.000], ["M9", 161.460, 100.000], ["M9", 161.460, 104.000], ["M9", 161.460, 108.000], ["M9", 168.460, 92.000], ["M9", 168.460, 96.000], ["M9", 168.460, 100.000], ["M9", 168.460, 104.000], ["M9", 168.460, 108.000], ["M9", 211.460, 92.000], ["M9", 211.460, 96.000], ["M9", 211.460, 100.000], ["M9", 211.460, 104.000], ["M9", 211.460, 108.000], ["M9", 218.460, 92.000], ["M9", 218.460, 96.000], ["M9", 218.460, 100.000], ["M9", 218.460, 104.000], ["M9", 218.460, 108.000], ["M9", 261.460, 92.000], ["M9", 261.460, 96.000], ["M9", 261.460, 100.000], ["M9", 261.460, 104.000], ["M9", 261.460, 108.000], ["M9", 268.460, 92.000], ["M9", 268.460, 96.000], ["M9", 268.460, 100.000], ["M9", 268.460, 104.000], ["M9", 268.460, 108.000], ["M9", 311.460, 92.000], ["M9", 311.460, 96.000], ["M9", 311.460, 100.000], ["M9", 311.460, 104.000], ["M9", 311.460, 108.000], ["M9", 11.460, 142.000], ["M9", 11.460, 146.000], ["M9", 11.460, 150.000], ["M9", 11.460, 154.000], ["M9", 11.460, 158.000], ["M9", 18.460, 142.000], ["M9", 18.460, 146.000], ["M9", 18.460, 150.000], ["M9", 18.460, 154.000], ["M9", 18.460, 158.000], ["M9", 61.460, 142.000], ["M9", 61.460, 146.000], ["M9", 61.460, 150.000], ["M9", 61.460, 154.000], ["M9", 61.460, 158.000], ["M9", 68.460, 142.000], ["M9", 68.460, 146.000], ["M9", 68.460, 150.000], ["M9", 68.460, 154.000], ["M9", 68.460, 158.000], ["M9", 111.460, 142.000], ["M9", 111.460, 146.000], ["M9", 111.460, 150.000], ["M9", 111.460, 154.000], ["M9", 111.460, 158.000], ["M9", 118.460, 142.000], ["M9", 118.460, 146.000], ["M9", 118.460, 150.000], ["M9", 118.460, 154.000], ["M9", 118.460, 158.000], ["M9", 161.460, 142.000], ["M9", 161.460, 146.000], ["M9", 161.460, 150.000], ["M9", 161.460, 154.000], ["M9", 161.460, 158.000], ["M9", 168.460, 142.000], ["M9", 168.460, 146.000], ["M9", 168.460, 150.000], ["M9", 168.460, 154.000], ["M9", 168.460, 158.000], ["M9", 211.460, 142.000], ["M9", 211.460, 146.000], ["M9", 211.460, 150.000], ["M9", 211.460, 154.000], ["M9", 211.460, 158.000], ["M9", 218.460, 142.000], ["M9", 218.460, 146.000], ["M9", 218.460, 150.000], ["M9", 218.460, 154.000], ["M9", 218.460, 158.000], ["M9", 261.460, 142.000], ["M9", 261.460, 146.000], ["M9", 261.460, 150.000], ["M9", 261.460, 154.000], ["M9", 261.460, 158.000], ["M9", 268.460, 142.000], ["M9", 268.460, 146.000], ["M9", 268.460, 150.000], ["M9", 268.460, 154.000], ["M9", 268.460, 158.000], ["M9", 311.460, 142.000], ["M9", 311.460, 146.000], ["M9", 311.460, 150.000], ["M9", 311.460, 154.000], ["M9", 311.460, 158.000], ["M9", 11.460, 192.000], ["M9", 11.460, 196.000], ["M9", 11.460, 200.000], ["M9", 11.460, 204.000], ["M9", 11.460, 208.000], ["M9", 18.460, 192.000], ["M9", 18.460, 196.000], ["M9", 18.460, 200.000], ["M9", 18.460, 204.000], ["M9", 18.460, 208.000], ["M9", 61.460, 192.000], ["M9", 61.460, 196.000], ["M9", 61.460, 200.000], ["M9", 61.460, 204.000], ["M9", 61.460, 208.000], ["M9", 68.460, 192.000], ["M9", 68.460, 196.000], ["M9", 68.460, 200.000], ["M9", 68.460, 204.000], ["M9", 68.460, 208.000], ["M9", 111.460, 192.000], ["M9", 111.460, 196.000], ["M9", 111.460, 200.000], ["M9", 111.460, 204.000], ["M9", 111.460, 208.000], ["M9", 118.460, 192.000], ["M9", 118.460, 196.000], ["M9", 118.460, 200.000], ["M9", 118.460, 204.000], ["M9", 118.460, 208.000], ["M9", 161.460, 192.000], ["M9", 161.460, 196.000], ["M9", 161.460, 200.000], ["M9", 161.460, 204.000], ["M9", 161.460, 208.000], ["M9", 168.460, 192.000], ["M9", 168.460, 196.000], ["M9", 168.460, 200.000], ["M9", 168.460, 204.000], ["M9", 168.460, 208.000], ["M9", 211.460, 192.000], ["M9", 211.460, 196.000], ["M9", 211.460, 200.000], ["M9", 211.460, 204.000], ["M9", 211.460, 208.000], ["M9", 218.460, 192.000], ["M9", 218.460, 196.000], ["M9", 218.460, 200.000], ["M9", 218.460, 204.000], ["M9", 218.460, 208.000], ["M9", 261.460, 192.000], ["M9", 261.460, 196.000], ["M9", 261.460, 200.000], ["M9", 261.460, 204.000], ["M9", 261.460, 208.000], ["M9", 268.460, 192.000], ["M9", 268.460, 196.000], ["M9", 268.460, 200.000], ["M9", 268.460, 204.000], ["M9", 268.460, 208.000], ["M9", 311.460, 192.000], ["M9", 311.460, 196.000], ["M9", 311.460, 200.000], ["M9", 311.460, 204.000], ["M9", 311.460, 208.000], ["M9", 11.460, 242.000], ["M9", 11.460, 246.000], ["M9", 11.460, 250.000], ["M9", 11.460, 254.000], ["M9", 11.460, 258.000], ["M9", 18.460, 242.000], ["M9", 18.460, 246.000], ["M9", 18.460, 250.000], ["M9", 18.460, 254.000], ["M9", 18.460, 258.000], ["M9", 61.460, 242.000], ["M9", 61.460, 246.000], ["M9", 61.460, 250.000], ["M9", 61.460, 254.000], ["M9", 61.460, 258.000], ["M9", 68.460, 242.000], ["M9", 68.460, 246.000], ["M9", 68.460, 250.000], ["M9", 68.460, 254.000], ["M9", 68.460, 258.000], ["M9", 111.460, 242.000], ["M9", 111.460, 246.000], ["M9", 111.460, 250.000], ["M9", 111.460, 254.000], ["M9", 111.460, 258.000], ["M9", 118.460, 242.000], ["M9", 118.460, 246.000], ["M9", 118.460, 250.000], ["M9", 118.460, 254.000], ["M9", 118.460, 258.000], ["M9", 161.460, 242.000], ["M9", 161.460, 246.000], ["M9", 161.460, 250.000], ["M9", 161.460, 254.000], ["M9", 161.460, 258.000], ["M9", 168.460, 242.000], ["M9", 168.460, 246.000], ["M9", 168.460, 250.000], ["M9", 168.460, 254.000], ["M9", 168.460, 258.000], ["M9", 211.460, 242.000], ["M9", 211.460, 246.000], ["M9", 211.460, 250.000], ["M9", 211.460, 254.000], ["M9", 211.460, 258.000], ["M9", 218.460, 242.000], ["M9", 218.460, 246.000], ["M9", 218.460, 250.000], ["M9", 218.460, 254.000], ["M9", 218.460, 258.000], ["M9", 261.460, 242.000], ["M9", 261.460, 246.000], ["M9", 261.460, 250.000], ["M9", 261.460, 254.000], ["M9", 261.460, 258.000], ["M9", 268.460, 242.000], ["M9", 268.460, 246.000], ["M9", 268.460, 250.000], ["M9", 268.460, 254.000], ["M9", 268.460, 258.000], ["M9", 311.460, 242.000], ["M9", 311.460, 246.000], ["M9", 311.460, 250.000], ["M9", 311.460, 254.000], ["M9", 311.460, 258.000], ["M9", 11.460, 292.000], ["M9", 11.460, 296.000], ["M9", 11.460, 300.000], ["M9", 11.460, 304.000], ["M9", 11.460, 308.000], ["M9", 18.460, 292.000], ["M9", 18.460, 296.000], ["M9", 18.460, 300.000], ["M9", 18.460, 304.000], ["M9", 18.460, 308.000], ["M9", 61.460, 292.000], ["M9", 61.460, 296.000], ["M9", 61.460, 300.000], ["M9", 61.460, 304.000], ["M9", 61.460, 308.000], ["M9", 68.460, 292.000], ["M9", 68.460, 296.000], ["M9", 68.460, 300.000], ["M9", 68.460, 304.000], ["M9", 68.460, 308.000], ["M9", 111.460, 292.000], ["M9", 111.460, 296.000], ["M9", 111.460, 300.000], ["M9", 111.460, 304.000], ["M9", 111.460, 308.000], ["M9", 118.460, 292.000], ["M9", 118.460, 296.000], ["M9", 118.460, 300.000], ["M9", 118.460, 304.000], ["M9", 118.460, 308.000], ["M9", 161.460, 292.000], ["M9", 161.460, 296.000], ["M9", 161.460, 300.000], ["M9", 161.460, 304.000], ["M9", 161.460, 308.000], ["M9", 168.460, 292.000], ["M9", 168.460, 296.000], ["M9", 168.460, 300.000], ["M9", 168.460, 304.000], ["M9", 168.460, 308.000], ["M9", 211.460, 292.000], ["M9", 211.460, 296.000], ["M9", 211.460, 300.000], ["M9", 211.460, 304.000], ["M9", 211.460, 308.000], ["M9", 218.460, 292.000], ["M9", 218.460, 296.000], ["M9", 218.460, 300.000], ["M9", 218.460, 304.000], ["M9", 218.460, 308.000], ["M9", 261.460, 292.000], ["M9", 261.460, 296.000], ["M9", 261.460, 300.000], ["M9", 261.460, 304.000], ["M9", 261.460, 308.000], ["M9", 268.460, 292.000], ["M9", 268.460, 296.000], ["M9", 268.460, 300.000], ["M9", 268.460, 304.000], ["M9", 268.460, 308.000], ["M9", 311.460, 292.000], ["M9", 311.460, 296.000], ["M9", 311.460, 300.000], ["M9", 311.460, 304.000], ["M9", 311.460, 308.000], ["M9", 11.460, 342.000], ["M9", 11.460, 346.000], ["M9", 11.460, 350.000], ["M9", 11.460, 354.000], ["M9", 11.460, 358.000], ["M9", 18.460, 342.000], ["M9", 18.460, 346.000], ["M9", 18.460, 350.000], ["M9", 18.460, 354.000], ["M9", 18.460, 358.000], ["M9", 61.460, 342.000], ["M9", 61.460, 346.000], ["M9", 61.460, 350.000], ["M9", 61.460, 354.000], ["M9", 61.460, 358.000], ["M9", 68.460, 342.000], ["M9", 68.460, 346.000], ["M9", 68.460, 350.000], ["M9", 68.460, 354.000], ["M9", 68.460, 358.000], ["M9", 111.460, 342.000], ["M9", 111.460, 346.000], ["M9", 111.460, 350.000], ["M9", 111.460, 354.000], ["M9", 111.460, 358.000], ["M9", 118.460, 342.000], ["M9", 118.460, 346.000], ["M9", 118.460, 350.000], ["M9", 118.460, 354.000], ["M9", 118.460, 358.000], ["M9", 161.460, 342.000], ["M9", 161.460, 346.000], ["M9", 161.460, 350.000], ["M9", 161.460, 354.000], ["M9", 161.460, 358.000], ["M9", 168.460, 342.000], ["M9", 168.460, 346.000], ["M9", 168.460, 350.000], ["M9", 168.460, 354.000], ["M9", 168.460, 358.000], ["M9", 211.460, 342.000], ["M9", 211.460, 346.000], ["M9", 211.460, 350.000], ["M9", 211.460, 354.000], ["M9", 211.460, 358.000], ["M9", 218.460, 342.000], ["M9", 218.460, 346.000], ["M9", 218.460, 350.000], ["M9", 218.460, 354.000], ["M9", 218.460, 358.000], ["M9", 261.460, 342.000], ["M9", 261.460, 346.000], ["M9", 261.460, 350.000], ["M9", 261.460, 354.000], ["M9", 261.460, 358.000], ["M9", 268.460, 342.000], ["M9", 268.460, 346.000], ["M9", 268.460, 350.000], ["M9", 268.460, 354.000], ["M9", 268.460, 358.000], ["M9", 311.460, 342.000], ["M9", 311.460, 346.000], ["M9", 311.460, 350.000], ["M9", 311.460, 354.000], ["M9", 311.460, 358.000], ["M9", 11.460, 392.000], ["M9", 11.460, 396.000], ["M9", 11.460, 400.000], ["M9", 11.460, 404.000], ["M9", 11.460, 408.000], ["M9", 18.460, 392.000], ["M9", 18.460, 396.000], ["M9", 18.460, 400.000], ["M9", 18.460, 404.000], ["M9", 18.460, 408.000], ["M9", 61.460, 392.000], ["M9", 61.460, 396.000], ["M9", 61.460, 400.000], ["M9", 61.460, 404.000], ["M9", 61.460, 408.000], ["M9", 68.460, 392.000], ["M9", 68.460, 396.000], ["M9", 68.460, 400.000], ["M9", 68.460, 404.000], ["M9", 68.460, 408.000], ["M9", 111.460, 392.000], ["M9", 111.460, 396.000], ["M9", 111.460, 400.000], ["M9", 111.460, 404.000], ["M9", 111.460, 408.000], ["M9", 118.460, 392.000], ["M9", 118.460, 396.000], ["M9", 118.460, 400.000], ["M9", 118.460, 404.000], ["M9", 118.460, 408.000], ["M9", 161.460, 392.000], ["M9", 161.460, 396.000], ["M9", 161.460, 400.000], ["M9", 161.460, 404.000], ["M9", 161.460, 408.000], ["M9", 168.460, 392.000], ["M9", 168.460, 396.000], ["M9", 168.460, 400.000], ["M9", 168.460, 404.000], ["M9", 168.460, 408.000], ["M9", 211.460, 392.000], ["M9", 211.460, 396.000], ["M9", 211.460, 400.000], ["M9", 211.460, 404.000], ["M9", 211.460, 408.000], ["M9", 218.460, 392.000], ["M9", 218.460, 396.000], ["M9", 218.460, 400.000], ["M9", 218.460, 404.000], ["M9", 218.460, 408.000], ["M9", 261.460, 392.000], ["M9", 261.460, 396.000], ["M9", 261.460, 400.000], ["M9", 261.460, 404.000], ["M9", 261.460, 408.000], ["M9", 268.460, 392.000], ["M9", 268.460, 396.000], ["M9", 268.460, 400.000], ["M9", 268.460, 404.000], ["M9", 268.460, 408.000], ["M9", 311.460, 392.000], ["M9", 311.460, 396.000], ["M9", 311.460, 400.000], ["M9", 311.460, 404.000], ["M9", 311.460, 408.000], ["M9", 11.460, 442.000], ["M9", 11.460, 446.000], ["M9", 11.460, 450.000], ["M9", 11.460, 454.000], ["M9", 11.460, 458.000], ["M9", 18.460, 442.000], ["M9", 18.460, 446.000], ["M9", 18.460, 450.000], ["M9", 18.460, 454.000], ["M9", 18.460, 458.000], ["M9", 61.460, 442.000], ["M9", 61.460, 446.000], ["M9", 61.460, 450.000], ["M9", 61.460, 454.000], ["M9", 61.460, 458.000], ["M9", 68.460, 442.000], ["M9", 68.460, 446.000], ["M9", 68.460, 450.000], ["M9", 68.460, 454.000], ["M9", 68.460, 458.000], ["M9", 111.460, 442.000], ["M9", 111.460, 446.000], ["M9", 111.460, 450.000], ["M9", 111.460, 454.000], ["M9", 111.460, 458.000], ["M9", 118.460, 442.000], ["M9", 118.460, 446.000], ["M9", 118.460, 450.000], ["M9", 118.460, 454.000], ["M9", 118.460, 458.000], ["M9", 161.460, 442.000], ["M9", 161.460, 446.000], ["M9", 161.460, 450.000], ["M9", 161.460, 454.000], ["M9", 161.460, 458.000], ["M9", 168.460, 442.000], ["M9", 168.460, 446.000], ["M9", 168.460, 450.000], ["M9", 168.460, 454.000], ["M9", 168.460, 458.000], ["M9", 211.460, 442.000], ["M9", 211.460, 446.000], ["M9", 211.460, 450.000], ["M9", 211.460, 454.000], ["M9", 211.460, 458.000], ["M9", 218.460, 442.000], ["M9", 218.460, 446.000], ["M9", 218.460, 450.000], ["M9", 218.460, 454.000], ["M9", 218.460, 458.000], ["M9", 261.460, 442.000], ["M9", 261.460, 446.000], ["M9", 261.460, 450.000], ["M9", 261.460, 454.000], ["M9", 261.460, 458.000], ["M9", 268.460, 442.000], ["M9", 268.460, 446.000], ["M9", 268.460, 450.000], ["M9", 268.460, 454.000], ["M9", 268.460, 458.000], ["M9", 311.460, 442.000], ["M9", 311.460, 446.000], ["M9", 311.460, 450.000], ["M9", 311.460, 454.000], ["M9", 311.460, 458.000], ["M9", 11.460, 492.000], ["M9", 11.460, 496.000], ["M9", 11.460, 500.000], ["M9", 11.460, 504.000], ["M9", 11.460, 508.000], ["M9", 18.460, 492.000], ["M9", 18.460, 496.000], ["M9", 18.460, 500.000], ["M9", 18.460, 504.000], ["M9", 18.460, 508.000], ["M9", 61.460, 492.000], ["M9", 61.460, 496.000], ["M9", 61.460, 500.000], ["M9", 61.460, 504.000], ["M9", 61.460, 508.000], ["M9", 68.460, 492.000], ["M9", 68.460, 496.000], ["M9", 68.460, 500.000], ["M9", 68.460, 504.000], ["M9", 68.460, 508.000], ["M9", 111.460, 492.000], ["M9", 111.460, 496.000], ["M9", 111.460, 500.000], ["M9", 111.460, 504.000], ["M9", 111.460, 508.000], ["M9", 118.460, 492.000], ["M9", 118.460, 496.000], ["M9", 118.460, 500.000], ["M9", 118.460, 504.000], ["M9", 118.460, 508.000], ["M9", 161.460, 492.000], ["M9", 161.460, 496.000], ["M9", 161.460, 500.000], ["M9", 161.460, 504.000], ["M9", 161.460, 508.000], ["M9", 168.460, 492.000], ["M9", 168.460, 496.000], ["M9", 168.460, 500.000], ["M9", 168.460, 504.000], ["M9", 168.460, 508.000], ["M9", 211.460, 492.000], ["M9", 211.460, 496.000], ["M9", 211.460, 500.000], ["M9", 211.460, 504.000], ["M9", 211.460, 508.000], ["M9", 218.460, 492.000], ["M9", 218.460, 496.000], ["M9", 218.460, 500.000], ["M9", 218.460, 504.000], ["M9", 218.460, 508.000], ["M9", 261.460, 492.000], ["M9", 261.460, 496.000], ["M9", 261.460, 500.000], ["M9", 261.460, 504.000], ["M9", 261.460, 508.000], ["M9", 268.460, 492.000], ["M9", 268.460, 496.000], ["M9", 268.460, 500.000], ["M9", 268.460, 504.000], ["M9", 268.460, 508.000], ["M9", 311.460, 492.000], ["M9", 311.460, 496.000], ["M9", 311.460, 500.000], ["M9", 311.460, 504.000], ["M9", 311.460, 508.000], ["M9", 11.460, 542.000], ["M9", 11.460, 546.000], ["M9", 11.460, 550.000], ["M9", 11.460, 554.000], ["M9", 11.460, 558.000], ["M9", 18.460, 542.000], ["M9", 18.460, 546.000], ["M9", 18.460, 550.000], ["M9", 18.460, 554.000], ["M9", 18.460, 558.000], ["M9", 61.460, 542.000], ["M9", 61.460, 546.000], ["M9", 61.460, 550.000], ["M9", 61.460, 554.000], ["M9", 61.460, 558.000], ["M9", 68.460, 542.000], ["M9", 68.460, 546.000], ["M9", 68.460, 550.000], ["M9", 68.460, 554.000], ["M9", 68.460, 558.000], ["M9", 111.460, 542.000], ["M9", 111.460, 546.000], ["M9", 111.460, 550.000], ["M9", 111.460, 554.000], ["M9", 111.460, 558.000], ["M9", 118.460, 542.000], ["M9", 118.460, 546.000], ["M9", 118.460, 550.000], ["M9", 118.460, 554.000], ["M9", 118.460, 558.000], ["M9", 161.460, 542.000], ["M9", 161.460, 546.000], ["M9", 161.460, 550.000], ["M9", 161.460, 554.000], ["M9", 161.460, 558.000], ["M9", 168.460, 542.000], ["M9", 168.460, 546.000], ["M9", 168.460, 550.000], ["M9", 168.460, 554.000], ["M9", 168.460, 558.000], ["M9", 211.460, 542.000], ["M9", 211.460, 546.000], ["M9", 211.460, 550.000], ["M9", 211.460, 554.000], ["M9", 211.460, 558.000], ["M9", 218.460, 542.000], ["M9", 218.460, 546.000], ["M9", 218.460, 550.000], ["M9", 218.460, 554.000], ["M9", 218.460, 558.000], ["M9", 261.460, 542.000], ["M9", 261.460, 546.000], ["M9", 261.460, 550.000], ["M9", 261.460, 554.000], ["M9", 261.460, 558.000], ["M9", 268.460, 542.000], ["M9", 268.460, 546.000], ["M9", 268.460, 550.000], ["M9", 268.460, 554.000], ["M9", 268.460, 558.000], ["M9", 311.460, 542.000], ["M9", 311.460, 546.000], ["M9", 311.460, 550.000], ["M9", 311.460, 554.000], ["M9", 311.460, 558.000], ["M9", 11.460, 592.000], ["M9", 11.460, 596.000], ["M9", 11.460, 600.000], ["M9", 11.460, 604.000], ["M9", 11.460, 608.000], ["M9", 18.460, 592.000], ["M9", 18.460, 596.000], ["M9", 18.460, 600.000], ["M9", 18.460, 604.000], ["M9", 18.460, 608.000], ["M9", 61.460, 592.000], ["M9", 61.460, 596.000], ["M9", 61.460, 600.000], ["M9", 61.460, 604.000], ["M9", 61.460, 608.000], ["M9", 68.460, 592.000], ["M9", 68.460, 596.000], ["M9", 68.460, 600.000], ["M9", 68.460, 604.000], ["M9", 68.460, 608.000], ["M9", 111.460, 592.000], ["M9", 111.460, 596.000], ["M9", 111.460, 600.000], ["M9", 111.460, 604.000], ["M9", 111.460, 608.000], ["M9", 118.460, 592.000], ["M9", 118.460, 596.000], ["M9", 118.460, 600.000], ["M9", 118.460, 604.000], ["M9", 118.460, 608.000], ["M9", 161.460, 592.000], ["M9", 161.460, 596.000], ["M9", 161.460, 600.000], ["M9", 161.460, 604.000], ["M9", 161.460, 608.000], ["M9", 168.460, 592.000], ["M9", 168.460, 596.000], ["M9", 168.460, 600.000], ["M9", 168.460, 604.000], ["M9", 168.460, 608.000], ["M9", 211.460, 592.000], ["M9", 211.460, 596.000], ["M9", 211.460, 600.000], ["M9", 211.460, 604.000], ["M9", 211.460, 608.000], ["M9", 218.460, 592.000], ["M9", 218.460, 596.000], ["M9", 218.460, 600.000], ["M9", 218.460, 604.000], ["M9", 218.460, 608.000], ["M9", 261.460, 592.000], ["M9", 261.460, 596.000], ["M9", 261.460, 600.000], ["M9", 261.460, 604.000], ["M9", 261.460, 608.000], ["M9", 268.460, 592.000], ["M9", 268.460, 596.000], ["M9", 268.460, 600.000], ["M9", 268.460, 604.000], ["M9", 268.460, 608.000], ["M9", 311.460, 592.000], ["M9", 311.460, 596.000], ["M9", 311.460, 600.000], ["M9", 311.460, 604.000], ["M9", 311.460, 608.000]]
