# HYDRA-SME

HYDRA-SME is the stent-marker tracking and enhancement block of a cardiac
angiography image processor. It takes a live pixel stream, finds blob-like
markers with Hessian filters at two scales, pairs them, tracks the stent's
two markers from frame to frame with a saturating Viterbi cost, and
accumulates a motion-compensated 128 x 64 region of the stented segment in
a frame store over a 128-bit AXI4 manager. It is hardened on ASAP7 with a
1066.7 MHz core clock and nine SRAM macros, and the chip places it four
times: two abutted instances for each plane of a biplane C-arm.

![hydra_sme after routing](doc/images/hydra_sme_final.png)

*hydra_sme after routing (`make picture-final` on the layout of runs r34
and r35, commit d5d8f4d): six
line-buffer SRAMs and the two region SRAMs along the north edge, the read
FIFO on the south edge beside the AXI4 pins, stream pins mirrored on the
west and east edges, AXI4-Lite, clocks and scan on the north edge.*

## Status

The design on main mends the AXI4-Lite slave's order: the slave offers
its readies to one kind of access at a time, so that a read is answered
within four lite_clk cycles of the edge that takes its address, whatever
writes come beside or after it (interface specification, AXI4-Lite
transfers). It is signed off on run r35, `make signoff` in the work tree
on commit d5d8f4d, whose layout is that of run r34 (`runs/ninth_signoff.rst`).
The figures below come from run r35 unless named. The design on main is
not a release. Release 1.2, an area recovery, is commit 6e95618, released
by run r32 (`runs/release.rst`, Release 1.2), and its slave can answer a
read that it took beside a write after the bound. Release 1.1, a power
recovery, is commit c5a22d5 (release run r26); release 1.0.1 is commit
5faa64c (run r24).

| figure | release 1.1 (run r26) | release 1.2 (run r32) | main (run r35) | target of release 1.2 |
|---|---|---|---|---|
| placed cells | 85,661 | 74,651 | 74,635 | at most 75,000 |
| standard-cell area, sign-off (without taps) | 13,908.2 um2 | 12,692.9 um2 | 12,658.1 um2 | at most 13,000 um2 |
| final utilization (the outline was sized for 53%) | 54.9% | 52.5% | 52.5% | outline unchanged |
| hold cells | 4,515 | 3,000 | 2,723 | at most 3,015 |
| block power (`power_mw`) | 35.96 mW | 35.12 mW | 35.12 mW | at most 35.96 mW |
| standard cells (`power_mw` less `macro_power_mw`) | 14.34 mW | 13.51 mW | 13.50 mW | at most 14.11 mW |
| nine macros (`macro_power_mw`) | 21.62 mW | 21.62 mW | 21.62 mW | |

| power on the workload, TT | release 1.0.1 (run r24) | release 1.1 (run r26) | release 1.2 (run r32) | main (run r35) | target of release 1.1 |
|---|---|---|---|---|---|
| block (`power_mw`) | 61.76 mW | 35.96 mW | 35.12 mW | 35.12 mW | at most 30.9 mW: **missed** |
| nine macros (`macro_power_mw`) | 47.65 mW | 21.62 mW | 21.62 mW | 21.62 mW | at most 17.8 mW: **missed** |
| of which the requirements' estimate, added by the sign-off | 17.80 mW | 17.80 mW | 17.80 mW | 17.80 mW | |
| standard cells | 14.11 mW | 14.34 mW | 13.51 mW | 13.50 mW | at most 14.11 mW: met from release 1.2 |

The sign-off adds the requirements' IR estimates for the macros, 17.8 mW
in all, to their Liberty power, so release 1.1's macro target cannot be
met by any design and its block target needs standard cells of 9.3 mW;
`signoff/pending` lists the locked limit as misstating the requirements.

`hydra_sme` is **signed off** on run r35: its whole run inside `make
signoff` ends in `SIGNOFF PASS` with 29 checks, the record compared
against `runs/signoff.csv`. `make signoff`'s proof of the routed netlist
against the RTL (`make equiv-final`) passes, and `make handoff` packs 14
views of the layout. The project's own checks of that layout pass: clock
trees with each macro clock pin against its input registers, scan shift
through all eight chains, four-state reset, utilization and SLVT share,
pin match, the Liberty views' accuracy, flat timing of the pair and the
reset budget. The AXI4-Lite order testbench (`make lite-order`) passes on
the RTL. Setup at SS is met with +5.8 ps, on the core reset's paths to the
AXI4 outputs, below the +10 ps that releases 1.1 and 1.2 kept
(`runs/ninth_signoff.rst`). Release 1.2 was signed off on run r32 with the
release bars, and release 1.1 on run r26.

`hydra_pair` (596.916 x 199.260 um) is **not signed off**. Its whole
sign-off run ends in `SIGNOFF OPEN` with only the slack check open (run
r35, 28 checks passed with the record, 70.35 mW; as in runs r26 of release
1.1 and r32 of release 1.2). Its failing items are the
output setup items of mode func and the input hold items of both modes, at
every corner; two rows of `signoff/pending` list them as a fault of the
command: the pair's port budgets count from the clock port instead of the
mean register arrival (design review DR-13). Flat timing of both instances
(`make flat-pair`) stands in and passes every endpoint in func and shift at
SS, TT and FF. `signoff run signoff/hydra_pair.toml --release` cannot pass
while those rows are open.

RTL freeze is declared at commit 1f12639, with a die of 289.818 x 181.980
um and a core of 287.658 x 179.820 um (implementation plan, Size). Release
1.1 changed the RTL after freeze for the reason of the block's sign-off
power report, and release 1.2 takes that change out again for the reason of
release 1.1's power report by macro. The table gives the figures of run
r35.

| target | limit | measured | source |
|---|---|---|---|
| pixel rate | at least 266.6 Mpixel/s | 266.67 Mpixel/s | sign-off bench, workload run |
| stream pass-through | at most 4 cycles | 3 cycles | sign-off bench |
| region write-back after last pixel | at most 40,000 cycles | 18,858 cycles | sign-off bench |
| setup at SS, 937.5 ps, 28 ps uncertainty, 5% OCV | positive; releases 1.1 and 1.2 kept at least +10 ps | +5.8 ps, on core_rst_n to m_axi_arvalid (register paths +26.0 ps); the +10 ps is **missed** | sign-off |
| hold at SS, TT and FF, 8 ps uncertainty | at least +5 ps | +6.5 ps at FF, worst of all corners and both modes | sign-off |
| SLVT share | at most 35% of cells | 19.8% final | `make check-final` |
| starting utilization | 53% | 52.5% final | `make check-final` |
| placed cells | about 50,000 (plan corrected to about 80,000, implementation plan, Size); release 1.2: at most 75,000 | 74,635 final (N_HYP = 8) | sign-off placement |
| insertion delay, both clocks | at most 350 ps | 265.7 ps core_clk, 256.2 ps lite_clk at SS (265.7 ps with the macro pins counted) | `make clock-tree` |
| clock skew | within 80 ps | 22.3 ps across both clocks at SS; 70.4 ps with the macro pins, which stand 23 to 52 ps ahead of their input registers | `make clock-tree` |
| static IR drop in the block | at most 2% per rail | VDD 0.56%, VSS 0.70% | sign-off |
| static IR drop in the pair | at most 1% per rail | VDD 0.25%, VSS 0.19% | pair sign-off |
| DRC and LVS | no marker beyond a stock block's | 0 markers, LVS clean, both levels | sign-off |
| Liberty boundary timing against extracted | within 10 ps | 0 of 1,512 boundary paths beyond, worst 1.8 ps | `make liberty-accuracy` |
| east pins mirror west pins, pin-order file | same offset, layer, order | 84 of 84 pairs, 649 pins as in the pin-order file | `make pin-match` |
| pair timing, flat, every endpoint | slack at least 0 | setup +1.5 ps at SS, hold +9.4 ps at FF | `make flat-pair` |
| reset assertion, pair's part of the bound | at most the block's share, 70 ps | 68.00 ps at SS (Liberty view); flat slack +13.74 ps | `make reset-budget` |
| pair port budgets | from the block's register clock arrival | sign-off: -260 ps output setup, -293 ps input hold at SS, counted from the clock port (tool fault) | pair sign-off |
| coverage of lines and branches | at least 90% | 99.5% and 99.0% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| pair mutants caught | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 (one more of each proved equivalent) | pair sign-off |

The IR figure rests on an assumed bump map (integration notes, Power), and
every figure that involves the SRAMs is an estimate, since their timing
views are typical only and their layout is a black box. The cell count
exceeds the requirements' estimate; the implementation plan's Size section
and `runs/hypothesis_count.rst` explain why. The pair's sign-off reads
its wide reset branches as minimum-width wires, so its reset figure is
below the Liberty view's. Flat figures before release 1.0.1 left out the
wires on both sides of each instance pin (verification document, Flat
timing before release 1.0.1).

## Hand-off views

`make handoff` builds `build/handoff/hydra_sme` from the signed-off
layout: the GDS, the LEF abstract, Liberty views at SS, TT and FF, the
final netlist, SPEF for each corner, standalone constraints for modes
func and shift, the pin-order file, the scan chains, the register record
of synthesis and a manifest. The
integration notes (`doc/integration.rst`) describe each view, the run
that checked it, and what the chip must provide.

## Building and testing

The test command is

    make ci

which runs the reference model's unit tests, the sign-off command's
design, bench, coverage and mutant checks of both levels, a four-state
reset simulation, the AXI4-Lite order testbench, synthesis, floorplan and global placement of
`hydra_sme`, the checks of the placed design and its floorplan,
equivalence of the placed netlist with the RTL, and the early sign-off of
both levels. It ends with a line `N passed, N failed` and took 18 minutes on 15 cores
from a clean clone of commit f4444a0, beside a sign-off run, with 12 passed and 0 failed. `.ci/run`
installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final` (GDS and views), `make check-final`
(clock tree, scan shift and reset simulations of the final netlist,
utilization and SLVT share), `make lite-order` (the AXI4-Lite order testbench; `LITE_SLAVE=FILE` runs it
on another slave), `make equiv`, `make equiv-final` (the routed
netlist against the RTL), `make synth-same` (the RTL synthesized with every
register storing its RTL value, for comparison), `make measure` (utilization and
SLVT share of the placed block), `make picture-final` (the picture above),
the pair's `make pair-final`, `make pin-match`, `make liberty-accuracy`
(flat timing of both instances against the Liberty views), `make
flat-pair` (every endpoint of the pair, flat), `make reset-budget` (the
reset assertion bound split between the levels), `make macro-power`
(power by macro and by standard-cell group from the block's last whole
sign-off run), `make handoff` (the hand-off views), and

    make signoff

which rebuilds both levels from a clean checkout to GDS, runs the sign-off
command on each and the project's own checks, and fails unless every level
gives `SIGNOFF PASS` and every check passes. Release 1.2's release run
took 109 minutes on 15 cores (run r32) and ended with 9 of 10 steps passed,
the pair's sign-off being the one that cannot pass while its rows are open.
Synthesis, layout, GDS and views took 5 minutes of it; the block's whole
sign-off run took 47, most of them in its rtl check, which rests on random
runs for the modules under `[[retimed]]` and ends last; the pair's steps
took the rest. Run r35, on a block already built and beside `make
handoff`, took 132 minutes and likewise passed 9 of 10 steps.
Each stage saves its database under `build/` and is redone only when the
content of its inputs changes.

The project needs the installed sign-off command `signoff`, OpenROAD,
Yosys, Verilator, Python 3.11 with pytest (and Pillow for the picture),
and the synthesis, layout, simulation and equivalence programs named in
`tools/README.rst`, together with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface specification, the implementation plan, the integration notes and the design review |
| `rtl/` | the SystemVerilog RTL of `hydra_sme` and `hydra_pair`, one module per file |
| `macros/`, `sim/` | simulation models of the three SRAM macros and of the two clock-gate cells |
| `model/` | the bit-exact reference model, its scene builder and its unit tests |
| `tb/`, `tests/` | the testbenches, the frame-store model, and the case generator with its generated cases |
| `constraints/` | SDC for both levels, modes func and shift |
| `flow/`, `scripts/` | floorplan, grid, scan and placement scripts; checks and measurements of the placed design |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence programs |
| `signoff/` | the locked limits, the sign-off configuration of each level and the open items |
| `runs/` | the table of runs and the records of the runs that decided something |
