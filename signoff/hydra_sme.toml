include = "signoff/hydra_sme.limits.toml"
design = "design.json"

[files]
synth = "build/hydra_sme/synth/hydra_sme.v"
def = "build/hydra_sme/final/hydra_sme.def"
gds = "build/hydra_sme/final/hydra_sme.gds"

[[mode]]
name = "func"
sdc = ["constraints/hydra_sme.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hydra_sme.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its domain by its own synchronizer"
