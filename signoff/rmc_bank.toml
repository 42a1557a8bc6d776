include = "signoff/rmc_bank.limits.toml"
design = "designs/rmc_bank.json"

[files]
synth = "build/flow/rmc_bank/synth.v"
def = "build/flow/rmc_bank/final.def"
gds = "build/flow/rmc_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/rmc_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmc_bank.sdc"]

# port budgets in the frame of the port registers (see doc/budgets.rst)
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.02, 0.38]
output_ns = [0.0, 0.72]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the chain is stitched by location after the first global placement"
