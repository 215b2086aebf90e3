include = "signoff/hydra_sme.limits.toml"
design = "design.json"
# lite_clk is core_clk's source divided by two outside the block, with aligned rising edges, and the SDC times
# every transfer between them (implementation plan, Clocking), so the AXI4-Lite hand-over is no crossing
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/hydra_sme/synth/hydra_sme.v"
def = "build/hydra_sme/final/hydra_sme.def"
gds = "build/hydra_sme/final/hydra_sme.gds"

[power]
# the pair lands its bumps on this block's M9 straps in rows 50 um apart, VDD and VSS alternating every 25 um
# along each row, so each rail's bumps stand 50 um apart; each bump feeds its rail's nearest strap at three
# points under its 16 um pad, and the drop is that of the block's own grid below the bumps
sources.VDD = [
  ["M9", 31.48, 21.0], ["M9", 31.48, 25.0], ["M9", 31.48, 29.0],
  ["M9", 74.68, 21.0], ["M9", 74.68, 25.0], ["M9", 74.68, 29.0],
  ["M9", 117.88, 21.0], ["M9", 117.88, 25.0], ["M9", 117.88, 29.0],
  ["M9", 182.68, 21.0], ["M9", 182.68, 25.0], ["M9", 182.68, 29.0],
  ["M9", 225.88, 21.0], ["M9", 225.88, 25.0], ["M9", 225.88, 29.0],
  ["M9", 269.08, 21.0], ["M9", 269.08, 25.0], ["M9", 269.08, 29.0],
  ["M9", 31.48, 71.0], ["M9", 31.48, 75.0], ["M9", 31.48, 79.0],
  ["M9", 74.68, 71.0], ["M9", 74.68, 75.0], ["M9", 74.68, 79.0],
  ["M9", 117.88, 71.0], ["M9", 117.88, 75.0], ["M9", 117.88, 79.0],
  ["M9", 182.68, 71.0], ["M9", 182.68, 75.0], ["M9", 182.68, 79.0],
  ["M9", 225.88, 71.0], ["M9", 225.88, 75.0], ["M9", 225.88, 79.0],
  ["M9", 269.08, 71.0], ["M9", 269.08, 75.0], ["M9", 269.08, 79.0],
  ["M9", 31.48, 121.0], ["M9", 31.48, 125.0], ["M9", 31.48, 129.0],
  ["M9", 74.68, 121.0], ["M9", 74.68, 125.0], ["M9", 74.68, 129.0],
  ["M9", 117.88, 121.0], ["M9", 117.88, 125.0], ["M9", 117.88, 129.0],
  ["M9", 182.68, 121.0], ["M9", 182.68, 125.0], ["M9", 182.68, 129.0],
  ["M9", 225.88, 121.0], ["M9", 225.88, 125.0], ["M9", 225.88, 129.0],
  ["M9", 269.08, 121.0], ["M9", 269.08, 125.0], ["M9", 269.08, 129.0],
  ["M9", 31.48, 171.0], ["M9", 31.48, 175.0], ["M9", 31.48, 179.0],
  ["M9", 74.68, 171.0], ["M9", 74.68, 175.0], ["M9", 74.68, 179.0],
  ["M9", 117.88, 171.0], ["M9", 117.88, 175.0], ["M9", 117.88, 179.0],
  ["M9", 182.68, 171.0], ["M9", 182.68, 175.0], ["M9", 182.68, 179.0],
  ["M9", 225.88, 171.0], ["M9", 225.88, 175.0], ["M9", 225.88, 179.0],
  ["M9", 269.08, 171.0], ["M9", 269.08, 175.0], ["M9", 269.08, 179.0],
]
sources.VSS = [
  ["M9", 48.28, 21.0], ["M9", 48.28, 25.0], ["M9", 48.28, 29.0],
  ["M9", 91.48, 21.0], ["M9", 91.48, 25.0], ["M9", 91.48, 29.0],
  ["M9", 156.28, 21.0], ["M9", 156.28, 25.0], ["M9", 156.28, 29.0],
  ["M9", 199.48, 21.0], ["M9", 199.48, 25.0], ["M9", 199.48, 29.0],
  ["M9", 242.68, 21.0], ["M9", 242.68, 25.0], ["M9", 242.68, 29.0],
  ["M9", 48.28, 71.0], ["M9", 48.28, 75.0], ["M9", 48.28, 79.0],
  ["M9", 91.48, 71.0], ["M9", 91.48, 75.0], ["M9", 91.48, 79.0],
  ["M9", 156.28, 71.0], ["M9", 156.28, 75.0], ["M9", 156.28, 79.0],
  ["M9", 199.48, 71.0], ["M9", 199.48, 75.0], ["M9", 199.48, 79.0],
  ["M9", 242.68, 71.0], ["M9", 242.68, 75.0], ["M9", 242.68, 79.0],
  ["M9", 48.28, 121.0], ["M9", 48.28, 125.0], ["M9", 48.28, 129.0],
  ["M9", 91.48, 121.0], ["M9", 91.48, 125.0], ["M9", 91.48, 129.0],
  ["M9", 156.28, 121.0], ["M9", 156.28, 125.0], ["M9", 156.28, 129.0],
  ["M9", 199.48, 121.0], ["M9", 199.48, 125.0], ["M9", 199.48, 129.0],
  ["M9", 242.68, 121.0], ["M9", 242.68, 125.0], ["M9", 242.68, 129.0],
  ["M9", 48.28, 171.0], ["M9", 48.28, 175.0], ["M9", 48.28, 179.0],
  ["M9", 91.48, 171.0], ["M9", 91.48, 175.0], ["M9", 91.48, 179.0],
  ["M9", 156.28, 171.0], ["M9", 156.28, 175.0], ["M9", 156.28, 179.0],
  ["M9", 199.48, 171.0], ["M9", 199.48, 175.0], ["M9", 199.48, 179.0],
  ["M9", 242.68, 171.0], ["M9", 242.68, 175.0], ["M9", 242.68, 179.0],
]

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

# synthesis may store a register's complement (implementation plan, Release 1.2; register record
# build/hydra_sme/synth/registers.tsv), which the rtl check cannot pair; make signoff proves the routed netlist
# equal to the RTL for these registers (make equiv-final)
[[retimed]]
registers = ["u_peak_list.*"]
reason = "synthesis stores the complement of 2,527 of its 5,485 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_tracker.*"]
reason = "synthesis stores the complement of 629 of its 2,201 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_pairing.*"]
reason = "synthesis stores the complement of 612 of its 2,186 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_hessian.*"]
reason = "synthesis stores the complement of 579 of its 1,853 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_csr.*"]
reason = "synthesis stores the complement of 443 of its 1,136 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_warp.*"]
reason = "synthesis stores the complement of 324 of its 935 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_region.*"]
reason = "synthesis stores the complement of 225 of its 706 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_window.*"]
reason = "synthesis stores the complement of 124 of its 766 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_backend_ctrl.*"]
reason = "synthesis stores the complement of 39 of its 112 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_line_buffer.*"]
reason = "synthesis stores the complement of 23 of its 1,218 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_stream_port.*"]
reason = "synthesis stores the complement of 19 of its 188 registers, and the next states that read them differ from the RTL's"

[[retimed]]
registers = ["u_axi_port.*"]
reason = "its registers store their RTL values, but their next states read the read FIFO and the back end, whose registers synthesis may complement"

[[retimed]]
registers = ["peak_count*", "pair_count*", "frame_index*", "full_column_valid*"]
reason = "registers of the units that the rtl check names by the nets between the units; synthesis may complement them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken into its domain by its own synchronizer"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_awlen", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "reads are 16-byte beats of one or two beats and row bursts are 256-byte aligned 16-beat bursts, so these address and length bits never change; the slave answers only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[14]", "m_axi_rdata[15]", "m_axi_rdata[30]", "m_axi_rdata[31]", "m_axi_rdata[46]", "m_axi_rdata[47]", "m_axi_rdata[62]", "m_axi_rdata[63]", "m_axi_rdata[78]", "m_axi_rdata[79]", "m_axi_rdata[94]", "m_axi_rdata[95]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[126]", "m_axi_rdata[127]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the processing uses bits 13:0 of each 16-bit pixel of a read beat, and the AXI4-Lite slave ignores address bits 1:0"
