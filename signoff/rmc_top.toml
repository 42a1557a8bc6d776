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
sources.VDD = [["M9", 39.660, 17.000], ["M9", 39.660, 21.000], ["M9", 39.660, 25.000], ["M9", 39.660, 29.000], ["M9", 39.660, 33.000], ["M9", 89.660, 17.000], ["M9", 89.660, 21.000], ["M9", 89.660, 25.000], ["M9", 89.660, 29.000], ["M9", 89.660, 33.000], ["M9", 139.660, 17.000], ["M9", 139.660, 21.000], ["M9", 139.660, 25.000], ["M9", 139.660, 29.000], ["M9", 139.660, 33.000], ["M9", 189.660, 17.000], ["M9", 189.660, 21.000], ["M9", 189.660, 25.000], ["M9", 189.660, 29.000], ["M9", 189.660, 33.000], ["M9", 239.660, 17.000], ["M9", 239.660, 21.000], ["M9", 239.660, 25.000], ["M9", 239.660, 29.000], ["M9", 239.660, 33.000], ["M9", 289.660, 17.000], ["M9", 289.660, 21.000], ["M9", 289.660, 25.000], ["M9", 289.660, 29.000], ["M9", 289.660, 33.000], ["M9", 39.660, 67.000], ["M9", 39.660, 71.000], ["M9", 39.660, 75.000], ["M9", 39.660, 79.000], ["M9", 39.660, 83.000], ["M9", 89.660, 67.000], ["M9", 89.660, 71.000], ["M9", 89.660, 75.000], ["M9", 89.660, 79.000], ["M9", 89.660, 83.000], ["M9", 139.660, 67.000], ["M9", 139.660, 71.000], ["M9", 139.660, 75.000], ["M9", 139.660, 79.000], ["M9", 139.660, 83.000], ["M9", 189.660, 67.000], ["M9", 189.660, 71.000], ["M9", 189.660, 75.000], ["M9", 189.660, 79.000], ["M9", 189.660, 83.000], ["M9", 239.660, 67.000], ["M9", 239.660, 71.000], ["M9", 239.660, 75.000], ["M9", 239.660, 79.000], ["M9", 239.660, 83.000], ["M9", 289.660, 67.000], ["M9", 289.660, 71.000], ["M9", 289.660, 75.000], ["M9", 289.660, 79.000], ["M9", 289.660, 83.000], ["M9", 39.660, 117.000], ["M9", 39.660, 121.000], ["M9", 39.660, 125.000], ["M9", 39.660, 129.000], ["M9", 39.660, 133.000], ["M9", 89.660, 117.000], ["M9", 89.660, 121.000], ["M9", 89.660, 125.000], ["M9", 89.660, 129.000], ["M9", 89.660, 133.000], ["M9", 139.660, 117.000], ["M9", 139.660, 121.000], ["M9", 139.660, 125.000], ["M9", 139.660, 129.000], ["M9", 139.660, 133.000], ["M9", 189.660, 117.000], ["M9", 189.660, 121.000], ["M9", 189.660, 125.000], ["M9", 189.660, 129.000], ["M9", 189.660, 133.000], ["M9", 239.660, 117.000], ["M9", 239.660, 121.000], ["M9", 239.660, 125.000], ["M9", 239.660, 129.000], ["M9", 239.660, 133.000], ["M9", 289.660, 117.000], ["M9", 289.660, 121.000], ["M9", 289.660, 125.000], ["M9", 289.660, 129.000], ["M9", 289.660, 133.000], ["M9", 39.660, 167.000], ["M9", 39.660, 171.000], ["M9", 39.660, 175.000], ["M9", 39.660, 179.000], ["M9", 39.660, 183.000], ["M9", 89.660, 167.000], ["M9", 89.660, 171.000], ["M9", 89.660, 175.000], ["M9", 89.660, 179.000], ["M9", 89.660, 183.000], ["M9", 139.660, 167.000], ["M9", 139.660, 171.000], ["M9", 139.660, 175.000], ["M9", 139.660, 179.000], ["M9", 139.660, 183.000], ["M9", 189.660, 167.000], ["M9", 189.660, 171.000], ["M9", 189.660, 175.000], ["M9", 189.660, 179.000], ["M9", 189.660, 183.000], ["M9", 239.660, 167.000], ["M9", 239.660, 171.000], ["M9", 239.660, 175.000], ["M9", 239.660, 179.000], ["M9", 239.660, 183.000], ["M9", 289.660, 167.000], ["M9", 289.660, 171.000], ["M9", 289.660, 175.000], ["M9", 289.660, 179.000], ["M9", 289.660, 183.000], ["M9", 39.660, 217.000], ["M9", 39.660, 221.000], ["M9", 39.660, 225.000], ["M9", 39.660, 229.000], ["M9", 39.660, 233.000], ["M9", 89.660, 217.000], ["M9", 89.660, 221.000], ["M9", 89.660, 225.000], ["M9", 89.660, 229.000], ["M9", 89.660, 233.000], ["M9", 139.660, 217.000], ["M9", 139.660, 221.000], ["M9", 139.660, 225.000], ["M9", 139.660, 229.000], ["M9", 139.660, 233.000], ["M9", 189.660, 217.000], ["M9", 189.660, 221.000], ["M9", 189.660, 225.000], ["M9", 189.660, 229.000], ["M9", 189.660, 233.000], ["M9", 239.660, 217.000], ["M9", 239.660, 221.000], ["M9", 239.660, 225.000], ["M9", 239.660, 229.000], ["M9", 239.660, 233.000], ["M9", 289.660, 217.000], ["M9", 289.660, 221.000], ["M9", 289.660, 225.000], ["M9", 289.660, 229.000], ["M9", 289.660, 233.000], ["M9", 39.660, 267.000], ["M9", 39.660, 271.000], ["M9", 39.660, 275.000], ["M9", 39.660, 279.000], ["M9", 39.660, 283.000], ["M9", 89.660, 267.000], ["M9", 89.660, 271.000], ["M9", 89.660, 275.000], ["M9", 89.660, 279.000], ["M9", 89.660, 283.000], ["M9", 139.660, 267.000], ["M9", 139.660, 271.000], ["M9", 139.660, 275.000], ["M9", 139.660, 279.000], ["M9", 139.660, 283.000], ["M9", 189.660, 267.000], ["M9", 189.660, 271.000], ["M9", 189.660, 275.000], ["M9", 189.660, 279.000], ["M9", 189.660, 283.000], ["M9", 239.660, 267.000], ["M9", 239.660, 271.000], ["M9", 239.660, 275.000], ["M9", 239.660, 279.000], ["M9", 239.660, 283.000], ["M9", 289.660, 267.000], ["M9", 289.660, 271.000], ["M9", 289.660, 275.000], ["M9", 289.660, 279.000], ["M9", 289.660, 283.000], ["M9", 39.660, 317.000], ["M9", 39.660, 321.000], ["M9", 39.660, 325.000], ["M9", 39.660, 329.000], ["M9", 39.660, 333.000], ["M9", 89.660, 317.000], ["M9", 89.660, 321.000], ["M9", 89.660, 325.000], ["M9", 89.660, 329.000], ["M9", 89.660, 333.000], ["M9", 139.660, 317.000], ["M9", 139.660, 321.000], ["M9", 139.660, 325.000], ["M9", 139.660, 329.000], ["M9", 139.660, 333.000], ["M9", 189.660, 317.000], ["M9", 189.660, 321.000], ["M9", 189.660, 325.000], ["M9", 189.660, 329.000], ["M9", 189.660, 333.000], ["M9", 239.660, 317.000], ["M9", 239.660, 321.000], ["M9", 239.660, 325.000], ["M9", 239.660, 329.000], ["M9", 239.660, 333.000], ["M9", 289.660, 317.000], ["M9", 289.660, 321.000], ["M9", 289.660, 325.000], ["M9", 289.660, 329.000], ["M9", 289.660, 333.000], ["M9", 39.660, 367.000], ["M9", 39.660, 371.000], ["M9", 39.660, 375.000], ["M9", 39.660, 379.000], ["M9", 39.660, 383.000], ["M9", 89.660, 367.000], ["M9", 89.660, 371.000], ["M9", 89.660, 375.000], ["M9", 89.660, 379.000], ["M9", 89.660, 383.000], ["M9", 139.660, 367.000], ["M9", 139.660, 371.000], ["M9", 139.660, 375.000], ["M9", 139.660, 379.000], ["M9", 139.660, 383.000], ["M9", 189.660, 367.000], ["M9", 189.660, 371.000], ["M9", 189.660, 375.000], ["M9", 189.660, 379.000], ["M9", 189.660, 383.000], ["M9", 239.660, 367.000], ["M9", 239.660, 371.000], ["M9", 239.660, 375.000], ["M9", 239.660, 379.000], ["M9", 239.660, 383.000], ["M9", 289.660, 367.000], ["M9", 289.660, 371.000], ["M9", 289.660, 375.000], ["M9", 289.660, 379.000], ["M9", 289.660, 383.000], ["M9", 39.660, 417.000], ["M9", 39.660, 421.000], ["M9", 39.660, 425.000], ["M9", 39.660, 429.000], ["M9", 39.660, 433.000], ["M9", 89.660, 417.000], ["M9", 89.660, 421.000], ["M9", 89.660, 425.000], ["M9", 89.660, 429.000], ["M9", 89.660, 433.000], ["M9", 139.660, 417.000], ["M9", 139.660, 421.000], ["M9", 139.660, 425.000], ["M9", 139.660, 429.000], ["M9", 139.660, 433.000], ["M9", 189.660, 417.000], ["M9", 189.660, 421.000], ["M9", 189.660, 425.000], ["M9", 189.660, 429.000], ["M9", 189.660, 433.000], ["M9", 239.660, 417.000], ["M9", 239.660, 421.000], ["M9", 239.660, 425.000], ["M9", 239.660, 429.000], ["M9", 239.660, 433.000], ["M9", 289.660, 417.000], ["M9", 289.660, 421.000], ["M9", 289.660, 425.000], ["M9", 289.660, 429.000], ["M9", 289.660, 433.000], ["M9", 39.660, 467.000], ["M9", 39.660, 471.000], ["M9", 39.660, 475.000], ["M9", 39.660, 479.000], ["M9", 39.660, 483.000], ["M9", 89.660, 467.000], ["M9", 89.660, 471.000], ["M9", 89.660, 475.000], ["M9", 89.660, 479.000], ["M9", 89.660, 483.000], ["M9", 139.660, 467.000], ["M9", 139.660, 471.000], ["M9", 139.660, 475.000], ["M9", 139.660, 479.000], ["M9", 139.660, 483.000], ["M9", 189.660, 467.000], ["M9", 189.660, 471.000], ["M9", 189.660, 475.000], ["M9", 189.660, 479.000], ["M9", 189.660, 483.000], ["M9", 239.660, 467.000], ["M9", 239.660, 471.000], ["M9", 239.660, 475.000], ["M9", 239.660, 479.000], ["M9", 239.660, 483.000], ["M9", 289.660, 467.000], ["M9", 289.660, 471.000], ["M9", 289.660, 475.000], ["M9", 289.660, 479.000], ["M9", 289.660, 483.000], ["M9", 39.660, 517.000], ["M9", 39.660, 521.000], ["M9", 39.660, 525.000], ["M9", 39.660, 529.000], ["M9", 39.660, 533.000], ["M9", 89.660, 517.000], ["M9", 89.660, 521.000], ["M9", 89.660, 525.000], ["M9", 89.660, 529.000], ["M9", 89.660, 533.000], ["M9", 139.660, 517.000], ["M9", 139.660, 521.000], ["M9", 139.660, 525.000], ["M9", 139.660, 529.000], ["M9", 139.660, 533.000], ["M9", 189.660, 517.000], ["M9", 189.660, 521.000], ["M9", 189.660, 525.000], ["M9", 189.660, 529.000], ["M9", 189.660, 533.000], ["M9", 239.660, 517.000], ["M9", 239.660, 521.000], ["M9", 239.660, 525.000], ["M9", 239.660, 529.000], ["M9", 239.660, 533.000], ["M9", 289.660, 517.000], ["M9", 289.660, 521.000], ["M9", 289.660, 525.000], ["M9", 289.660, 529.000], ["M9", 289.660, 533.000], ["M9", 39.660, 567.000], ["M9", 39.660, 571.000], ["M9", 39.660, 575.000], ["M9", 39.660, 579.000], ["M9", 39.660, 583.000], ["M9", 89.660, 567.000], ["M9", 89.660, 571.000], ["M9", 89.660, 575.000], ["M9", 89.660, 579.000], ["M9", 89.660, 583.000], ["M9", 139.660, 567.000], ["M9", 139.660, 571.000], ["M9", 139.660, 575.000], ["M9", 139.660, 579.000], ["M9", 139.660, 583.000], ["M9", 189.660, 567.000], ["M9", 189.660, 571.000], ["M9", 189.660, 575.000], ["M9", 189.660, 579.000], ["M9", 189.660, 583.000], ["M9", 239.660, 567.000], ["M9", 239.660, 571.000], ["M9", 239.660, 575.000], ["M9", 239.660, 579.000], ["M9", 239.660, 583.000], ["M9", 289.660, 567.000], ["M9", 289.660, 571.000], ["M9", 289.660, 575.000], ["M9", 289.660, 579.000], ["M9", 289.660, 583.000]]
sources.VSS = [["M9", 14.660, 42.000], ["M9", 14.660, 46.000], ["M9", 14.660, 50.000], ["M9", 14.660, 54.000], ["M9", 14.660, 58.000], ["M9", 64.660, 42.000], ["M9", 64.660, 46.000], ["M9", 64.660, 50.000], ["M9", 64.660, 54.000], ["M9", 64.660, 58.000], ["M9", 114.660, 42.000], ["M9", 114.660, 46.000], ["M9", 114.660, 50.000], ["M9", 114.660, 54.000], ["M9", 114.660, 58.000], ["M9", 164.660, 42.000], ["M9", 164.660, 46.000], ["M9", 164.660, 50.000], ["M9", 164.660, 54.000], ["M9", 164.660, 58.000], ["M9", 214.660, 42.000], ["M9", 214.660, 46.000], ["M9", 214.660, 50.000], ["M9", 214.660, 54.000], ["M9", 214.660, 58.000], ["M9", 264.660, 42.000], ["M9", 264.660, 46.000], ["M9", 264.660, 50.000], ["M9", 264.660, 54.000], ["M9", 264.660, 58.000], ["M9", 14.660, 92.000], ["M9", 14.660, 96.000], ["M9", 14.660, 100.000], ["M9", 14.660, 104.000], ["M9", 14.660, 108.000], ["M9", 64.660, 92.000], ["M9", 64.660, 96.000], ["M9", 64.660, 100.000], ["M9", 64.660, 104.000], ["M9", 64.660, 108.000], ["M9", 114.660, 92.000], ["M9", 114.660, 96.000], ["M9", 114.660, 100.000], ["M9", 114.660, 104.000], ["M9", 114.660, 108.000], ["M9", 164.660, 92.000], ["M9", 164.660, 96.000], ["M9", 164.660, 100.000], ["M9", 164.660, 104.000], ["M9", 164.660, 108.000], ["M9", 214.660, 92.000], ["M9", 214.660, 96.000], ["M9", 214.660, 100.000], ["M9", 214.660, 104.000], ["M9", 214.660, 108.000], ["M9", 264.660, 92.000], ["M9", 264.660, 96.000], ["M9", 264.660, 100.000], ["M9", 264.660, 104.000], ["M9", 264.660, 108.000], ["M9", 14.660, 142.000], ["M9", 14.660, 146.000], ["M9", 14.660, 150.000], ["M9", 14.660, 154.000], ["M9", 14.660, 158.000], ["M9", 64.660, 142.000], ["M9", 64.660, 146.000], ["M9", 64.660, 150.000], ["M9", 64.660, 154.000], ["M9", 64.660, 158.000], ["M9", 114.660, 142.000], ["M9", 114.660, 146.000], ["M9", 114.660, 150.000], ["M9", 114.660, 154.000], ["M9", 114.660, 158.000], ["M9", 164.660, 142.000], ["M9", 164.660, 146.000], ["M9", 164.660, 150.000], ["M9", 164.660, 154.000], ["M9", 164.660, 158.000], ["M9", 214.660, 142.000], ["M9", 214.660, 146.000], ["M9", 214.660, 150.000], ["M9", 214.660, 154.000], ["M9", 214.660, 158.000], ["M9", 264.660, 142.000], ["M9", 264.660, 146.000], ["M9", 264.660, 150.000], ["M9", 264.660, 154.000], ["M9", 264.660, 158.000], ["M9", 14.660, 192.000], ["M9", 14.660, 196.000], ["M9", 14.660, 200.000], ["M9", 14.660, 204.000], ["M9", 14.660, 208.000], ["M9", 64.660, 192.000], ["M9", 64.660, 196.000], ["M9", 64.660, 200.000], ["M9", 64.660, 204.000], ["M9", 64.660, 208.000], ["M9", 114.660, 192.000], ["M9", 114.660, 196.000], ["M9", 114.660, 200.000], ["M9", 114.660, 204.000], ["M9", 114.660, 208.000], ["M9", 164.660, 192.000], ["M9", 164.660, 196.000], ["M9", 164.660, 200.000], ["M9", 164.660, 204.000], ["M9", 164.660, 208.000], ["M9", 214.660, 192.000], ["M9", 214.660, 196.000], ["M9", 214.660, 200.000], ["M9", 214.660, 204.000], ["M9", 214.660, 208.000], ["M9", 264.660, 192.000], ["M9", 264.660, 196.000], ["M9", 264.660, 200.000], ["M9", 264.660, 204.000], ["M9", 264.660, 208.000], ["M9", 14.660, 242.000], ["M9", 14.660, 246.000], ["M9", 14.660, 250.000], ["M9", 14.660, 254.000], ["M9", 14.660, 258.000], ["M9", 64.660, 242.000], ["M9", 64.660, 246.000], ["M9", 64.660, 250.000], ["M9", 64.660, 254.000], ["M9", 64.660, 258.000], ["M9", 114.660, 242.000], ["M9", 114.660, 246.000], ["M9", 114.660, 250.000], ["M9", 114.660, 254.000], ["M9", 114.660, 258.000], ["M9", 164.660, 242.000], ["M9", 164.660, 246.000], ["M9", 164.660, 250.000], ["M9", 164.660, 254.000], ["M9", 164.660, 258.000], ["M9", 214.660, 242.000], ["M9", 214.660, 246.000], ["M9", 214.660, 250.000], ["M9", 214.660, 254.000], ["M9", 214.660, 258.000], ["M9", 264.660, 242.000], ["M9", 264.660, 246.000], ["M9", 264.660, 250.000], ["M9", 264.660, 254.000], ["M9", 264.660, 258.000], ["M9", 14.660, 292.000], ["M9", 14.660, 296.000], ["M9", 14.660, 300.000], ["M9", 14.660, 304.000], ["M9", 14.660, 308.000], ["M9", 64.660, 292.000], ["M9", 64.660, 296.000], ["M9", 64.660, 300.000], ["M9", 64.660, 304.000], ["M9", 64.660, 308.000], ["M9", 114.660, 292.000], ["M9", 114.660, 296.000], ["M9", 114.660, 300.000], ["M9", 114.660, 304.000], ["M9", 114.660, 308.000], ["M9", 164.660, 292.000], ["M9", 164.660, 296.000], ["M9", 164.660, 300.000], ["M9", 164.660, 304.000], ["M9", 164.660, 308.000], ["M9", 214.660, 292.000], ["M9", 214.660, 296.000], ["M9", 214.660, 300.000], ["M9", 214.660, 304.000], ["M9", 214.660, 308.000], ["M9", 264.660, 292.000], ["M9", 264.660, 296.000], ["M9", 264.660, 300.000], ["M9", 264.660, 304.000], ["M9", 264.660, 308.000], ["M9", 14.660, 342.000], ["M9", 14.660, 346.000], ["M9", 14.660, 350.000], ["M9", 14.660, 354.000], ["M9", 14.660, 358.000], ["M9", 64.660, 342.000], ["M9", 64.660, 346.000], ["M9", 64.660, 350.000], ["M9", 64.660, 354.000], ["M9", 64.660, 358.000], ["M9", 114.660, 342.000], ["M9", 114.660, 346.000], ["M9", 114.660, 350.000], ["M9", 114.660, 354.000], ["M9", 114.660, 358.000], ["M9", 164.660, 342.000], ["M9", 164.660, 346.000], ["M9", 164.660, 350.000], ["M9", 164.660, 354.000], ["M9", 164.660, 358.000], ["M9", 214.660, 342.000], ["M9", 214.660, 346.000], ["M9", 214.660, 350.000], ["M9", 214.660, 354.000], ["M9", 214.660, 358.000], ["M9", 264.660, 342.000], ["M9", 264.660, 346.000], ["M9", 264.660, 350.000], ["M9", 264.660, 354.000], ["M9", 264.660, 358.000], ["M9", 14.660, 392.000], ["M9", 14.660, 396.000], ["M9", 14.660, 400.000], ["M9", 14.660, 404.000], ["M9", 14.660, 408.000], ["M9", 64.660, 392.000], ["M9", 64.660, 396.000], ["M9", 64.660, 400.000], ["M9", 64.660, 404.000], ["M9", 64.660, 408.000], ["M9", 114.660, 392.000], ["M9", 114.660, 396.000], ["M9", 114.660, 400.000], ["M9", 114.660, 404.000], ["M9", 114.660, 408.000], ["M9", 164.660, 392.000], ["M9", 164.660, 396.000], ["M9", 164.660, 400.000], ["M9", 164.660, 404.000], ["M9", 164.660, 408.000], ["M9", 214.660, 392.000], ["M9", 214.660, 396.000], ["M9", 214.660, 400.000], ["M9", 214.660, 404.000], ["M9", 214.660, 408.000], ["M9", 264.660, 392.000], ["M9", 264.660, 396.000], ["M9", 264.660, 400.000], ["M9", 264.660, 404.000], ["M9", 264.660, 408.000], ["M9", 14.660, 442.000], ["M9", 14.660, 446.000], ["M9", 14.660, 450.000], ["M9", 14.660, 454.000], ["M9", 14.660, 458.000], ["M9", 64.660, 442.000], ["M9", 64.660, 446.000], ["M9", 64.660, 450.000], ["M9", 64.660, 454.000], ["M9", 64.660, 458.000], ["M9", 114.660, 442.000], ["M9", 114.660, 446.000], ["M9", 114.660, 450.000], ["M9", 114.660, 454.000], ["M9", 114.660, 458.000], ["M9", 164.660, 442.000], ["M9", 164.660, 446.000], ["M9", 164.660, 450.000], ["M9", 164.660, 454.000], ["M9", 164.660, 458.000], ["M9", 214.660, 442.000], ["M9", 214.660, 446.000], ["M9", 214.660, 450.000], ["M9", 214.660, 454.000], ["M9", 214.660, 458.000], ["M9", 264.660, 442.000], ["M9", 264.660, 446.000], ["M9", 264.660, 450.000], ["M9", 264.660, 454.000], ["M9", 264.660, 458.000], ["M9", 14.660, 492.000], ["M9", 14.660, 496.000], ["M9", 14.660, 500.000], ["M9", 14.660, 504.000], ["M9", 14.660, 508.000], ["M9", 64.660, 492.000], ["M9", 64.660, 496.000], ["M9", 64.660, 500.000], ["M9", 64.660, 504.000], ["M9", 64.660, 508.000], ["M9", 114.660, 492.000], ["M9", 114.660, 496.000], ["M9", 114.660, 500.000], ["M9", 114.660, 504.000], ["M9", 114.660, 508.000], ["M9", 164.660, 492.000], ["M9", 164.660, 496.000], ["M9", 164.660, 500.000], ["M9", 164.660, 504.000], ["M9", 164.660, 508.000], ["M9", 214.660, 492.000], ["M9", 214.660, 496.000], ["M9", 214.660, 500.000], ["M9", 214.660, 504.000], ["M9", 214.660, 508.000], ["M9", 264.660, 492.000], ["M9", 264.660, 496.000], ["M9", 264.660, 500.000], ["M9", 264.660, 504.000], ["M9", 264.660, 508.000], ["M9", 14.660, 542.000], ["M9", 14.660, 546.000], ["M9", 14.660, 550.000], ["M9", 14.660, 554.000], ["M9", 14.660, 558.000], ["M9", 64.660, 542.000], ["M9", 64.660, 546.000], ["M9", 64.660, 550.000], ["M9", 64.660, 554.000], ["M9", 64.660, 558.000], ["M9", 114.660, 542.000], ["M9", 114.660, 546.000], ["M9", 114.660, 550.000], ["M9", 114.660, 554.000], ["M9", 114.660, 558.000], ["M9", 164.660, 542.000], ["M9", 164.660, 546.000], ["M9", 164.660, 550.000], ["M9", 164.660, 554.000], ["M9", 164.660, 558.000], ["M9", 214.660, 542.000], ["M9", 214.660, 546.000], ["M9", 214.660, 550.000], ["M9", 214.660, 554.000], ["M9", 214.660, 558.000], ["M9", 264.660, 542.000], ["M9", 264.660, 546.000], ["M9", 264.660, 550.000], ["M9", 264.660, 554.000], ["M9", 264.660, 558.000], ["M9", 14.660, 592.000], ["M9", 14.660, 596.000], ["M9", 14.660, 600.000], ["M9", 14.660, 604.000], ["M9", 14.660, 608.000], ["M9", 64.660, 592.000], ["M9", 64.660, 596.000], ["M9", 64.660, 600.000], ["M9", 64.660, 604.000], ["M9", 64.660, 608.000], ["M9", 114.660, 592.000], ["M9", 114.660, 596.000], ["M9", 114.660, 600.000], ["M9", 114.660, 604.000], ["M9", 114.660, 608.000], ["M9", 164.660, 592.000], ["M9", 164.660, 596.000], ["M9", 164.660, 600.000], ["M9", 164.660, 604.000], ["M9", 164.660, 608.000], ["M9", 214.660, 592.000], ["M9", 214.660, 596.000], ["M9", 214.660, 600.000], ["M9", 214.660, 604.000], ["M9", 214.660, 608.000], ["M9", 264.660, 592.000], ["M9", 264.660, 596.000], ["M9", 264.660, 600.000], ["M9", 264.660, 604.000], ["M9", 264.660, 608.000]]
