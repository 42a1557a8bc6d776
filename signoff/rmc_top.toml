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

# supply bumps on M9, each rail's 50 um apart, fed at five points along the
# 16 um that each pad covers of its strap (build/flow/rmc_top/bumps.toml)
[power]
sources.VDD = [["M9", 36.460, 17.000], ["M9", 36.460, 21.000], ["M9", 36.460, 25.000], ["M9", 36.460, 29.000], ["M9", 36.460, 33.000], ["M9", 86.460, 17.000], ["M9", 86.460, 21.000], ["M9", 86.460, 25.000], ["M9", 86.460, 29.000], ["M9", 86.460, 33.000], ["M9", 136.460, 17.000], ["M9", 136.460, 21.000], ["M9", 136.460, 25.000], ["M9", 136.460, 29.000], ["M9", 136.460, 33.000], ["M9", 186.460, 17.000], ["M9", 186.460, 21.000], ["M9", 186.460, 25.000], ["M9", 186.460, 29.000], ["M9", 186.460, 33.000], ["M9", 236.460, 17.000], ["M9", 236.460, 21.000], ["M9", 236.460, 25.000], ["M9", 236.460, 29.000], ["M9", 236.460, 33.000], ["M9", 286.460, 17.000], ["M9", 286.460, 21.000], ["M9", 286.460, 25.000], ["M9", 286.460, 29.000], ["M9", 286.460, 33.000], ["M9", 36.460, 67.000], ["M9", 36.460, 71.000], ["M9", 36.460, 75.000], ["M9", 36.460, 79.000], ["M9", 36.460, 83.000], ["M9", 86.460, 67.000], ["M9", 86.460, 71.000], ["M9", 86.460, 75.000], ["M9", 86.460, 79.000], ["M9", 86.460, 83.000], ["M9", 136.460, 67.000], ["M9", 136.460, 71.000], ["M9", 136.460, 75.000], ["M9", 136.460, 79.000], ["M9", 136.460, 83.000], ["M9", 186.460, 67.000], ["M9", 186.460, 71.000], ["M9", 186.460, 75.000], ["M9", 186.460, 79.000], ["M9", 186.460, 83.000], ["M9", 236.460, 67.000], ["M9", 236.460, 71.000], ["M9", 236.460, 75.000], ["M9", 236.460, 79.000], ["M9", 236.460, 83.000], ["M9", 286.460, 67.000], ["M9", 286.460, 71.000], ["M9", 286.460, 75.000], ["M9", 286.460, 79.000], ["M9", 286.460, 83.000], ["M9", 36.460, 117.000], ["M9", 36.460, 121.000], ["M9", 36.460, 125.000], ["M9", 36.460, 129.000], ["M9", 36.460, 133.000], ["M9", 86.460, 117.000], ["M9", 86.460, 121.000], ["M9", 86.460, 125.000], ["M9", 86.460, 129.000], ["M9", 86.460, 133.000], ["M9", 136.460, 117.000], ["M9", 136.460, 121.000], ["M9", 136.460, 125.000], ["M9", 136.460, 129.000], ["M9", 136.460, 133.000], ["M9", 186.460, 117.000], ["M9", 186.460, 121.000], ["M9", 186.460, 125.000], ["M9", 186.460, 129.000], ["M9", 186.460, 133.000], ["M9", 236.460, 117.000], ["M9", 236.460, 121.000], ["M9", 236.460, 125.000], ["M9", 236.460, 129.000], ["M9", 236.460, 133.000], ["M9", 286.460, 117.000], ["M9", 286.460, 121.000], ["M9", 286.460, 125.000], ["M9", 286.460, 129.000], ["M9", 286.460, 133.000], ["M9", 36.460, 167.000], ["M9", 36.460, 171.000], ["M9", 36.460, 175.000], ["M9", 36.460, 179.000], ["M9", 36.460, 183.000], ["M9", 86.460, 167.000], ["M9", 86.460, 171.000], ["M9", 86.460, 175.000], ["M9", 86.460, 179.000], ["M9", 86.460, 183.000], ["M9", 136.460, 167.000], ["M9", 136.460, 171.000], ["M9", 136.460, 175.000], ["M9", 136.460, 179.000], ["M9", 136.460, 183.000], ["M9", 186.460, 167.000], ["M9", 186.460, 171.000], ["M9", 186.460, 175.000], ["M9", 186.460, 179.000], ["M9", 186.460, 183.000], ["M9", 236.460, 167.000], ["M9", 236.460, 171.000], ["M9", 236.460, 175.000], ["M9", 236.460, 179.000], ["M9", 236.460, 183.000], ["M9", 286.460, 167.000], ["M9", 286.460, 171.000], ["M9", 286.460, 175.000], ["M9", 286.460, 179.000], ["M9", 286.460, 183.000], ["M9", 36.460, 217.000], ["M9", 36.460, 221.000], ["M9", 36.460, 225.000], ["M9", 36.460, 229.000], ["M9", 36.460, 233.000], ["M9", 86.460, 217.000], ["M9", 86.460, 221.000], ["M9", 86.460, 225.000], ["M9", 86.460, 229.000], ["M9", 86.460, 233.000], ["M9", 136.460, 217.000], ["M9", 136.460, 221.000], ["M9", 136.460, 225.000], ["M9", 136.460, 229.000], ["M9", 136.460, 233.000], ["M9", 186.460, 217.000], ["M9", 186.460, 221.000], ["M9", 186.460, 225.000], ["M9", 186.460, 229.000], ["M9", 186.460, 233.000], ["M9", 236.460, 217.000], ["M9", 236.460, 221.000], ["M9", 236.460, 225.000], ["M9", 236.460, 229.000], ["M9", 236.460, 233.000], ["M9", 286.460, 217.000], ["M9", 286.460, 221.000], ["M9", 286.460, 225.000], ["M9", 286.460, 229.000], ["M9", 286.460, 233.000], ["M9", 36.460, 267.000], ["M9", 36.460, 271.000], ["M9", 36.460, 275.000], ["M9", 36.460, 279.000], ["M9", 36.460, 283.000], ["M9", 86.460, 267.000], ["M9", 86.460, 271.000], ["M9", 86.460, 275.000], ["M9", 86.460, 279.000], ["M9", 86.460, 283.000], ["M9", 136.460, 267.000], ["M9", 136.460, 271.000], ["M9", 136.460, 275.000], ["M9", 136.460, 279.000], ["M9", 136.460, 283.000], ["M9", 186.460, 267.000], ["M9", 186.460, 271.000], ["M9", 186.460, 275.000], ["M9", 186.460, 279.000], ["M9", 186.460, 283.000], ["M9", 236.460, 267.000], ["M9", 236.460, 271.000], ["M9", 236.460, 275.000], ["M9", 236.460, 279.000], ["M9", 236.460, 283.000], ["M9", 286.460, 267.000], ["M9", 286.460, 271.000], ["M9", 286.460, 275.000], ["M9", 286.460, 279.000], ["M9", 286.460, 283.000], ["M9", 36.460, 317.000], ["M9", 36.460, 321.000], ["M9", 36.460, 325.000], ["M9", 36.460, 329.000], ["M9", 36.460, 333.000], ["M9", 86.460, 317.000], ["M9", 86.460, 321.000], ["M9", 86.460, 325.000], ["M9", 86.460, 329.000], ["M9", 86.460, 333.000], ["M9", 136.460, 317.000], ["M9", 136.460, 321.000], ["M9", 136.460, 325.000], ["M9", 136.460, 329.000], ["M9", 136.460, 333.000], ["M9", 186.460, 317.000], ["M9", 186.460, 321.000], ["M9", 186.460, 325.000], ["M9", 186.460, 329.000], ["M9", 186.460, 333.000], ["M9", 236.460, 317.000], ["M9", 236.460, 321.000], ["M9", 236.460, 325.000], ["M9", 236.460, 329.000], ["M9", 236.460, 333.000], ["M9", 286.460, 317.000], ["M9", 286.460, 321.000], ["M9", 286.460, 325.000], ["M9", 286.460, 329.000], ["M9", 286.460, 333.000], ["M9", 36.460, 367.000], ["M9", 36.460, 371.000], ["M9", 36.460, 375.000], ["M9", 36.460, 379.000], ["M9", 36.460, 383.000], ["M9", 86.460, 367.000], ["M9", 86.460, 371.000], ["M9", 86.460, 375.000], ["M9", 86.460, 379.000], ["M9", 86.460, 383.000], ["M9", 136.460, 367.000], ["M9", 136.460, 371.000], ["M9", 136.460, 375.000], ["M9", 136.460, 379.000], ["M9", 136.460, 383.000], ["M9", 186.460, 367.000], ["M9", 186.460, 371.000], ["M9", 186.460, 375.000], ["M9", 186.460, 379.000], ["M9", 186.460, 383.000], ["M9", 236.460, 367.000], ["M9", 236.460, 371.000], ["M9", 236.460, 375.000], ["M9", 236.460, 379.000], ["M9", 236.460, 383.000], ["M9", 286.460, 367.000], ["M9", 286.460, 371.000], ["M9", 286.460, 375.000], ["M9", 286.460, 379.000], ["M9", 286.460, 383.000], ["M9", 36.460, 417.000], ["M9", 36.460, 421.000], ["M9", 36.460, 425.000], ["M9", 36.460, 429.000], ["M9", 36.460, 433.000], ["M9", 86.460, 417.000], ["M9", 86.460, 421.000], ["M9", 86.460, 425.000], ["M9", 86.460, 429.000], ["M9", 86.460, 433.000], ["M9", 136.460, 417.000], ["M9", 136.460, 421.000], ["M9", 136.460, 425.000], ["M9", 136.460, 429.000], ["M9", 136.460, 433.000], ["M9", 186.460, 417.000], ["M9", 186.460, 421.000], ["M9", 186.460, 425.000], ["M9", 186.460, 429.000], ["M9", 186.460, 433.000], ["M9", 236.460, 417.000], ["M9", 236.460, 421.000], ["M9", 236.460, 425.000], ["M9", 236.460, 429.000], ["M9", 236.460, 433.000], ["M9", 286.460, 417.000], ["M9", 286.460, 421.000], ["M9", 286.460, 425.000], ["M9", 286.460, 429.000], ["M9", 286.460, 433.000], ["M9", 36.460, 467.000], ["M9", 36.460, 471.000], ["M9", 36.460, 475.000], ["M9", 36.460, 479.000], ["M9", 36.460, 483.000], ["M9", 86.460, 467.000], ["M9", 86.460, 471.000], ["M9", 86.460, 475.000], ["M9", 86.460, 479.000], ["M9", 86.460, 483.000], ["M9", 136.460, 467.000], ["M9", 136.460, 471.000], ["M9", 136.460, 475.000], ["M9", 136.460, 479.000], ["M9", 136.460, 483.000], ["M9", 186.460, 467.000], ["M9", 186.460, 471.000], ["M9", 186.460, 475.000], ["M9", 186.460, 479.000], ["M9", 186.460, 483.000], ["M9", 236.460, 467.000], ["M9", 236.460, 471.000], ["M9", 236.460, 475.000], ["M9", 236.460, 479.000], ["M9", 236.460, 483.000], ["M9", 286.460, 467.000], ["M9", 286.460, 471.000], ["M9", 286.460, 475.000], ["M9", 286.460, 479.000], ["M9", 286.460, 483.000], ["M9", 36.460, 517.000], ["M9", 36.460, 521.000], ["M9", 36.460, 525.000], ["M9", 36.460, 529.000], ["M9", 36.460, 533.000], ["M9", 86.460, 517.000], ["M9", 86.460, 521.000], ["M9", 86.460, 525.000], ["M9", 86.460, 529.000], ["M9", 86.460, 533.000], ["M9", 136.460, 517.000], ["M9", 136.460, 521.000], ["M9", 136.460, 525.000], ["M9", 136.460, 529.000], ["M9", 136.460, 533.000], ["M9", 186.460, 517.000], ["M9", 186.460, 521.000], ["M9", 186.460, 525.000], ["M9", 186.460, 529.000], ["M9", 186.460, 533.000], ["M9", 236.460, 517.000], ["M9", 236.460, 521.000], ["M9", 236.460, 525.000], ["M9", 236.460, 529.000], ["M9", 236.460, 533.000], ["M9", 286.460, 517.000], ["M9", 286.460, 521.000], ["M9", 286.460, 525.000], ["M9", 286.460, 529.000], ["M9", 286.460, 533.000], ["M9", 36.460, 567.000], ["M9", 36.460, 571.000], ["M9", 36.460, 575.000], ["M9", 36.460, 579.000], ["M9", 36.460, 583.000], ["M9", 86.460, 567.000], ["M9", 86.460, 571.000], ["M9", 86.460, 575.000], ["M9", 86.460, 579.000], ["M9", 86.460, 583.000], ["M9", 136.460, 567.000], ["M9", 136.460, 571.000], ["M9", 136.460, 575.000], ["M9", 136.460, 579.000], ["M9", 136.460, 583.000], ["M9", 186.460, 567.000], ["M9", 186.460, 571.000], ["M9", 186.460, 575.000], ["M9", 186.460, 579.000], ["M9", 186.460, 583.000], ["M9", 236.460, 567.000], ["M9", 236.460, 571.000], ["M9", 236.460, 575.000], ["M9", 236.460, 579.000], ["M9", 236.460, 583.000], ["M9", 286.460, 567.000], ["M9", 286.460, 571.000], ["M9", 286.460, 575.000], ["M9", 286.460, 579.000], ["M9", 286.460, 583.000]]
sources.VSS = [["M9", 11.460, 42.000], ["M9", 11.460, 46.000], ["M9", 11.460, 50.000], ["M9", 11.460, 54.000], ["M9", 11.460, 58.000], ["M9", 61.460, 42.000], ["M9", 61.460, 46.000], ["M9", 61.460, 50.000], ["M9", 61.460, 54.000], ["M9", 61.460, 58.000], ["M9", 111.460, 42.000], ["M9", 111.460, 46.000], ["M9", 111.460, 50.000], ["M9", 111.460, 54.000], ["M9", 111.460, 58.000], ["M9", 161.460, 42.000], ["M9", 161.460, 46.000], ["M9", 161.460, 50.000], ["M9", 161.460, 54.000], ["M9", 161.460, 58.000], ["M9", 211.460, 42.000], ["M9", 211.460, 46.000], ["M9", 211.460, 50.000], ["M9", 211.460, 54.000], ["M9", 211.460, 58.000], ["M9", 261.460, 42.000], ["M9", 261.460, 46.000], ["M9", 261.460, 50.000], ["M9", 261.460, 54.000], ["M9", 261.460, 58.000], ["M9", 11.460, 92.000], ["M9", 11.460, 96.000], ["M9", 11.460, 100.000], ["M9", 11.460, 104.000], ["M9", 11.460, 108.000], ["M9", 61.460, 92.000], ["M9", 61.460, 96.000], ["M9", 61.460, 100.000], ["M9", 61.460, 104.000], ["M9", 61.460, 108.000], ["M9", 111.460, 92.000], ["M9", 111.460, 96.000], ["M9", 111.460, 100.000], ["M9", 111.460, 104.000], ["M9", 111.460, 108.000], ["M9", 161.460, 92.000], ["M9", 161.460, 96.000], ["M9", 161.460, 100.000], ["M9", 161.460, 104.000], ["M9", 161.460, 108.000], ["M9", 211.460, 92.000], ["M9", 211.460, 96.000], ["M9", 211.460, 100.000], ["M9", 211.460, 104.000], ["M9", 211.460, 108.000], ["M9", 261.460, 92.000], ["M9", 261.460, 96.000], ["M9", 261.460, 100.000], ["M9", 261.460, 104.000], ["M9", 261.460, 108.000], ["M9", 11.460, 142.000], ["M9", 11.460, 146.000], ["M9", 11.460, 150.000], ["M9", 11.460, 154.000], ["M9", 11.460, 158.000], ["M9", 61.460, 142.000], ["M9", 61.460, 146.000], ["M9", 61.460, 150.000], ["M9", 61.460, 154.000], ["M9", 61.460, 158.000], ["M9", 111.460, 142.000], ["M9", 111.460, 146.000], ["M9", 111.460, 150.000], ["M9", 111.460, 154.000], ["M9", 111.460, 158.000], ["M9", 161.460, 142.000], ["M9", 161.460, 146.000], ["M9", 161.460, 150.000], ["M9", 161.460, 154.000], ["M9", 161.460, 158.000], ["M9", 211.460, 142.000], ["M9", 211.460, 146.000], ["M9", 211.460, 150.000], ["M9", 211.460, 154.000], ["M9", 211.460, 158.000], ["M9", 261.460, 142.000], ["M9", 261.460, 146.000], ["M9", 261.460, 150.000], ["M9", 261.460, 154.000], ["M9", 261.460, 158.000], ["M9", 11.460, 192.000], ["M9", 11.460, 196.000], ["M9", 11.460, 200.000], ["M9", 11.460, 204.000], ["M9", 11.460, 208.000], ["M9", 61.460, 192.000], ["M9", 61.460, 196.000], ["M9", 61.460, 200.000], ["M9", 61.460, 204.000], ["M9", 61.460, 208.000], ["M9", 111.460, 192.000], ["M9", 111.460, 196.000], ["M9", 111.460, 200.000], ["M9", 111.460, 204.000], ["M9", 111.460, 208.000], ["M9", 161.460, 192.000], ["M9", 161.460, 196.000], ["M9", 161.460, 200.000], ["M9", 161.460, 204.000], ["M9", 161.460, 208.000], ["M9", 211.460, 192.000], ["M9", 211.460, 196.000], ["M9", 211.460, 200.000], ["M9", 211.460, 204.000], ["M9", 211.460, 208.000], ["M9", 261.460, 192.000], ["M9", 261.460, 196.000], ["M9", 261.460, 200.000], ["M9", 261.460, 204.000], ["M9", 261.460, 208.000], ["M9", 11.460, 242.000], ["M9", 11.460, 246.000], ["M9", 11.460, 250.000], ["M9", 11.460, 254.000], ["M9", 11.460, 258.000], ["M9", 61.460, 242.000], ["M9", 61.460, 246.000], ["M9", 61.460, 250.000], ["M9", 61.460, 254.000], ["M9", 61.460, 258.000], ["M9", 111.460, 242.000], ["M9", 111.460, 246.000], ["M9", 111.460, 250.000], ["M9", 111.460, 254.000], ["M9", 111.460, 258.000], ["M9", 161.460, 242.000], ["M9", 161.460, 246.000], ["M9", 161.460, 250.000], ["M9", 161.460, 254.000], ["M9", 161.460, 258.000], ["M9", 211.460, 242.000], ["M9", 211.460, 246.000], ["M9", 211.460, 250.000], ["M9", 211.460, 254.000], ["M9", 211.460, 258.000], ["M9", 261.460, 242.000], ["M9", 261.460, 246.000], ["M9", 261.460, 250.000], ["M9", 261.460, 254.000], ["M9", 261.460, 258.000], ["M9", 11.460, 292.000], ["M9", 11.460, 296.000], ["M9", 11.460, 300.000], ["M9", 11.460, 304.000], ["M9", 11.460, 308.000], ["M9", 61.460, 292.000], ["M9", 61.460, 296.000], ["M9", 61.460, 300.000], ["M9", 61.460, 304.000], ["M9", 61.460, 308.000], ["M9", 111.460, 292.000], ["M9", 111.460, 296.000], ["M9", 111.460, 300.000], ["M9", 111.460, 304.000], ["M9", 111.460, 308.000], ["M9", 161.460, 292.000], ["M9", 161.460, 296.000], ["M9", 161.460, 300.000], ["M9", 161.460, 304.000], ["M9", 161.460, 308.000], ["M9", 211.460, 292.000], ["M9", 211.460, 296.000], ["M9", 211.460, 300.000], ["M9", 211.460, 304.000], ["M9", 211.460, 308.000], ["M9", 261.460, 292.000], ["M9", 261.460, 296.000], ["M9", 261.460, 300.000], ["M9", 261.460, 304.000], ["M9", 261.460, 308.000], ["M9", 11.460, 342.000], ["M9", 11.460, 346.000], ["M9", 11.460, 350.000], ["M9", 11.460, 354.000], ["M9", 11.460, 358.000], ["M9", 61.460, 342.000], ["M9", 61.460, 346.000], ["M9", 61.460, 350.000], ["M9", 61.460, 354.000], ["M9", 61.460, 358.000], ["M9", 111.460, 342.000], ["M9", 111.460, 346.000], ["M9", 111.460, 350.000], ["M9", 111.460, 354.000], ["M9", 111.460, 358.000], ["M9", 161.460, 342.000], ["M9", 161.460, 346.000], ["M9", 161.460, 350.000], ["M9", 161.460, 354.000], ["M9", 161.460, 358.000], ["M9", 211.460, 342.000], ["M9", 211.460, 346.000], ["M9", 211.460, 350.000], ["M9", 211.460, 354.000], ["M9", 211.460, 358.000], ["M9", 261.460, 342.000], ["M9", 261.460, 346.000], ["M9", 261.460, 350.000], ["M9", 261.460, 354.000], ["M9", 261.460, 358.000], ["M9", 11.460, 392.000], ["M9", 11.460, 396.000], ["M9", 11.460, 400.000], ["M9", 11.460, 404.000], ["M9", 11.460, 408.000], ["M9", 61.460, 392.000], ["M9", 61.460, 396.000], ["M9", 61.460, 400.000], ["M9", 61.460, 404.000], ["M9", 61.460, 408.000], ["M9", 111.460, 392.000], ["M9", 111.460, 396.000], ["M9", 111.460, 400.000], ["M9", 111.460, 404.000], ["M9", 111.460, 408.000], ["M9", 161.460, 392.000], ["M9", 161.460, 396.000], ["M9", 161.460, 400.000], ["M9", 161.460, 404.000], ["M9", 161.460, 408.000], ["M9", 211.460, 392.000], ["M9", 211.460, 396.000], ["M9", 211.460, 400.000], ["M9", 211.460, 404.000], ["M9", 211.460, 408.000], ["M9", 261.460, 392.000], ["M9", 261.460, 396.000], ["M9", 261.460, 400.000], ["M9", 261.460, 404.000], ["M9", 261.460, 408.000], ["M9", 11.460, 442.000], ["M9", 11.460, 446.000], ["M9", 11.460, 450.000], ["M9", 11.460, 454.000], ["M9", 11.460, 458.000], ["M9", 61.460, 442.000], ["M9", 61.460, 446.000], ["M9", 61.460, 450.000], ["M9", 61.460, 454.000], ["M9", 61.460, 458.000], ["M9", 111.460, 442.000], ["M9", 111.460, 446.000], ["M9", 111.460, 450.000], ["M9", 111.460, 454.000], ["M9", 111.460, 458.000], ["M9", 161.460, 442.000], ["M9", 161.460, 446.000], ["M9", 161.460, 450.000], ["M9", 161.460, 454.000], ["M9", 161.460, 458.000], ["M9", 211.460, 442.000], ["M9", 211.460, 446.000], ["M9", 211.460, 450.000], ["M9", 211.460, 454.000], ["M9", 211.460, 458.000], ["M9", 261.460, 442.000], ["M9", 261.460, 446.000], ["M9", 261.460, 450.000], ["M9", 261.460, 454.000], ["M9", 261.460, 458.000], ["M9", 11.460, 492.000], ["M9", 11.460, 496.000], ["M9", 11.460, 500.000], ["M9", 11.460, 504.000], ["M9", 11.460, 508.000], ["M9", 61.460, 492.000], ["M9", 61.460, 496.000], ["M9", 61.460, 500.000], ["M9", 61.460, 504.000], ["M9", 61.460, 508.000], ["M9", 111.460, 492.000], ["M9", 111.460, 496.000], ["M9", 111.460, 500.000], ["M9", 111.460, 504.000], ["M9", 111.460, 508.000], ["M9", 161.460, 492.000], ["M9", 161.460, 496.000], ["M9", 161.460, 500.000], ["M9", 161.460, 504.000], ["M9", 161.460, 508.000], ["M9", 211.460, 492.000], ["M9", 211.460, 496.000], ["M9", 211.460, 500.000], ["M9", 211.460, 504.000], ["M9", 211.460, 508.000], ["M9", 261.460, 492.000], ["M9", 261.460, 496.000], ["M9", 261.460, 500.000], ["M9", 261.460, 504.000], ["M9", 261.460, 508.000], ["M9", 11.460, 542.000], ["M9", 11.460, 546.000], ["M9", 11.460, 550.000], ["M9", 11.460, 554.000], ["M9", 11.460, 558.000], ["M9", 61.460, 542.000], ["M9", 61.460, 546.000], ["M9", 61.460, 550.000], ["M9", 61.460, 554.000], ["M9", 61.460, 558.000], ["M9", 111.460, 542.000], ["M9", 111.460, 546.000], ["M9", 111.460, 550.000], ["M9", 111.460, 554.000], ["M9", 111.460, 558.000], ["M9", 161.460, 542.000], ["M9", 161.460, 546.000], ["M9", 161.460, 550.000], ["M9", 161.460, 554.000], ["M9", 161.460, 558.000], ["M9", 211.460, 542.000], ["M9", 211.460, 546.000], ["M9", 211.460, 550.000], ["M9", 211.460, 554.000], ["M9", 211.460, 558.000], ["M9", 261.460, 542.000], ["M9", 261.460, 546.000], ["M9", 261.460, 550.000], ["M9", 261.460, 554.000], ["M9", 261.460, 558.000], ["M9", 11.460, 592.000], ["M9", 11.460, 596.000], ["M9", 11.460, 600.000], ["M9", 11.460, 604.000], ["M9", 11.460, 608.000], ["M9", 61.460, 592.000], ["M9", 61.460, 596.000], ["M9", 61.460, 600.000], ["M9", 61.460, 604.000], ["M9", 61.460, 608.000], ["M9", 111.460, 592.000], ["M9", 111.460, 596.000], ["M9", 111.460, 600.000], ["M9", 111.460, 604.000], ["M9", 111.460, 608.000], ["M9", 161.460, 592.000], ["M9", 161.460, 596.000], ["M9", 161.460, 600.000], ["M9", 161.460, 604.000], ["M9", 161.460, 608.000], ["M9", 211.460, 592.000], ["M9", 211.460, 596.000], ["M9", 211.460, 600.000], ["M9", 211.460, 604.000], ["M9", 211.460, 608.000], ["M9", 261.460, 592.000], ["M9", 261.460, 596.000], ["M9", 261.460, 600.000], ["M9", 261.460, 604.000], ["M9", 261.460, 608.000]]
