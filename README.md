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

*hydra_sme after routing (run r13, `make picture-final`; not redrawn for r16): six line-buffer
SRAMs and the two region SRAMs along the north edge, the read FIFO on the
south edge beside the AXI4 pins, stream pins mirrored on the west and east
edges, AXI4-Lite, clocks and scan on the north edge.*

## Status

`hydra_sme` is **signed off**: the whole run of `signoff run
signoff/hydra_sme.toml --record` on run r16 (commit 5e7948f) ends in
`SIGNOFF PASS` (28 checks passed, none open), with the outline goals of
the locked limits, and the project's own checks of the final layout pass
(`make check-final`: clock trees, scan shift through all eight chains,
four-state reset, utilization and SLVT share). The scan chains are ordered
by clock leaf once the tree is built, which took the hold cells from 7,248
to 3,109 (`runs/fourth_signoff.rst`). `make handoff` builds the hand-off
views listed in the integration notes.

`hydra_pair` (596.916 x 199.260 um) is **not signed off**. Its last whole
sign-off run (r15, commit e92199f) ended in `SIGNOFF OPEN` with 28 checks
passed and only the slack check open, listed in `signoff/pending` as a
fault of the command (the port budgets count from the clock port, design
review DR-13). Flat timing of both instances (`make flat-pair`, run r17)
stands in for it and shows a miss of the design inside the same check:
the assertion of core_rst_n reaches the AXI4 and stream valid outputs
69.9 ps late at SS, because the block's constraints leave the level above
no share of that bound for the pair's reset trunks. It is listed as
`flat_pair` in `signoff/pending`. Every other group of the flat run
passes in both modes at SS, TT and FF, hold inside each instance at +7.6 ps
at FF among them.

`make signoff` from a clean checkout has not been run on these commits;
its last run (r14, commit a85388a) predates the new chain order. RTL
freeze is declared at commit 1f12639, with a die of 289.818 x 181.980 um
and a core of 287.658 x 179.820 um (implementation plan, Size). The
figures below come from runs r16 and r17 of `runs/runs.csv` unless named.

| target | limit | measured | source |
|---|---|---|---|
| pixel rate | at least 266.6 Mpixel/s | 266.67 Mpixel/s | sign-off bench, workload run |
| stream pass-through | at most 4 cycles | 3 cycles | sign-off bench |
| region write-back after last pixel | at most 40,000 cycles | 18,858 cycles | sign-off bench |
| setup at SS, 937.5 ps, 28 ps uncertainty, 5% OCV | slack at least 0 | +20.6 ps | sign-off, r16 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +7.5 ps, worst of both corners and modes | sign-off, r16 |
| SLVT share | at most 35% of cells | 20.5% final | `make check-final`, r16 |
| starting utilization | 53% | 53.6% final | `make check-final`, r16 |
| placed cells | about 50,000 (plan corrected to about 82,000, implementation plan, Size) | 81,858 final (N_HYP = 8) | sign-off, r16 |
| insertion delay, both clocks | at most 350 ps | 274.6 ps core_clk, 280.9 ps lite_clk at SS | `make clock-tree`, r16 |
| clock skew | within 80 ps | 29.7 ps across both clocks at SS | `make clock-tree`, r16 |
| static IR drop in the block | at most 2% per rail | VSS 1.40%, VDD 0.93% | sign-off, r13 (r16 passes the same check) |
| DRC and LVS | no marker beyond a stock block's | 0 markers, LVS clean | sign-off, r16 |
| Liberty boundary timing against extracted | within 10 ps | 0 of 1,512 boundary paths beyond, worst 8.1 ps | `make liberty-accuracy`, r13 (not rerun on r16) |
| east pins mirror west pins, pin-order file | same offset, layer, order | 84 of 84 pairs, 649 pins as in the pin-order file | `make pin-match`, r16 |
| coverage of lines and branches | at least 90% | 99.5% and 99.0% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| pair port budgets | from the block's register clock arrival | sign-off: -314 ps output setup, -297 ps input hold at SS from the clock port (tool fault, r15); flat: all pass but core_rst_n to the valid outputs, -69.9 ps at SS | pair sign-off r15, `make flat-pair` r17 |
| pair mutants caught | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 (20 of 30 before the pair bench's new runs) | pair sign-off, r15 |

The IR figure rests on an assumed bump map (integration notes, Power), and
every figure that involves the SRAMs is an estimate, since their timing
views are typical only and their layout is a black box. The cell count
exceeds the plan's estimate; `runs/hypothesis_count.rst` explains why and
how the hypothesis count was chosen.

## Building and testing

The test command is

    make ci

which runs the reference model's unit tests, the sign-off command's
design, bench, coverage and mutant checks of both levels, a four-state
reset simulation, synthesis, floorplan and global placement of
`hydra_sme`, the checks of the placed design and its floorplan,
equivalence of the placed netlist with the RTL, and the early sign-off of
both levels. It ends with a line `N passed, N failed` and takes about
fifteen minutes on 15 cores from a clean clone. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final` (GDS and views), `make check-final`
(clock tree, scan shift and reset simulations of the final netlist,
utilization and SLVT share), `make equiv`, `make measure` (utilization and
SLVT share of the placed block), `make picture-final` (the picture above),
the pair's `make pair-final`, `make pin-match` and `make liberty-accuracy`
(flat timing of both instances against the Liberty views), and

    make signoff

which rebuilds both levels from a clean checkout to GDS, runs the sign-off
command on each and the project's own checks, and fails unless every level
gives `SIGNOFF PASS` and every check passes. A whole run took 75 minutes
on 15 cores (run r14). Each stage saves its database under `build/` and is
redone only when the content of its inputs changes.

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
| `macros/`, `sim/` | simulation models of the three SRAM macros and of the clock-gate cell |
| `model/` | the bit-exact reference model, its scene builder and its unit tests |
| `tb/`, `tests/` | the testbenches, the frame-store model, and the case generator with its generated cases |
| `constraints/` | SDC for both levels, modes func and shift |
| `flow/`, `scripts/` | floorplan, grid, scan and placement scripts; checks and measurements of the placed design |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence programs |
| `signoff/` | the locked limits, the sign-off configuration of each level and the open items |
| `runs/` | the table of runs and the records of the runs that decided something |
