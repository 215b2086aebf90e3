include = "signoff/hydra_pair.limits.toml"
design = "designs/hydra_pair.json"

[files]
synth = "build/hydra_pair/synth/hydra_pair.v"
def = "build/hydra_pair/final/hydra_pair.def"
gds = "build/hydra_pair/final/hydra_pair.gds"

[[mode]]
name = "func"
sdc = ["constraints/hydra_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hydra_pair.sdc"]

[[macro]]
name = "hydra_sme"
lef = "build/hydra_sme/views/hydra_sme.lef"
gds = "build/hydra_sme/final/hydra_sme.gds"
lib = { slow = "build/hydra_sme/views/hydra_sme_ss.lib", typical = "build/hydra_sme/views/hydra_sme_tt.lib", fast = "build/hydra_sme/views/hydra_sme_ff.lib" }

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
ports = ["west_scan_in*", "west_scan_out*", "east_scan_in*", "east_scan_out*"]
stage = "layout"
reason = "each instance's scan chains are stitched by its own placement; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its domain by its own synchronizer in each instance"
