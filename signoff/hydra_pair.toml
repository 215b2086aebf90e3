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

# the block's abstract and Liberty views, which its back end writes beside its final layout;
# an early run can take those of a placed block with -D block_views=FOLDER
[vars]
block_views = "build/hydra_sme/final"

[[macro]]
name = "hydra_sme"
lef = "$block_views/hydra_sme.lef"
gds = "build/hydra_sme/final/hydra_sme.gds"
lib = { slow = "$block_views/hydra_sme_slow.lib", typical = "$block_views/hydra_sme_typical.lib", fast = "$block_views/hydra_sme_fast.lib" }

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

# the instances are Liberty views here, which show only their pins; each takes both resets into its domains
# through its own synchronizers, which the block's own crossing check verifies, and the west instance's port gates
# reach the east instance's stream valids only while both are in reset (the pair's constraints, resets)
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lite_rst_n"]
reason = "asynchronous reset inputs, taken into each domain by the synchronizers inside each instance, which the block's own sign-off checks"

# port budgets follow from the block's: they count from the mean clock arrival at hydra_sme's registers
[[timing.port]]
name = ["s_pix_*", "s_side_*", "m_pix_*", "m_side_*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = ["west_m_axi_*", "east_m_axi_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["west_s_axil_*", "east_s_axil_*", "west_irq", "east_irq"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# the pair's own cells are port buffers only until it is placed, so the drivers' library is named here
[[corner]]
name = "SS"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"]

[[corner]]
name = "TT"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz"]

[[corner]]
name = "FF"
extra_lib = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz"]
