# HYDRA-SME

HYDRA-SME is the stent-marker tracking and enhancement block of a cardiac
angiography image processor. It takes a live pixel stream, finds blob-like
markers with Hessian filters at two scales, pairs them, tracks the stent's
two markers from frame to frame with a saturating Viterbi cost, and
accumulates a motion-compensated 128 x 64 region of the stented segment in
a frame store over a 128-bit AXI4 manager. It is hardened on ASAP7 with a
1066.7 MHz core clock and nine SRAM macros, and the chip places it four
times: two abutted instances for each plane of a biplane C-arm.

![hydra_sme after global placement](doc/images/hydra_sme_placed.png)

*hydra_sme after global placement (run r05): six line-buffer SRAMs and the
two region SRAMs along the north edge, the read FIFO on the south edge by
the AXI4 pins, stream pins mirrored on the west and east edges.*

## Status

`hydra_sme` is routed to GDS with its hand-off views (LEF abstract,
Liberty for SS, TT and FF, netlist, SPEF, SDC and pin-order file), and
has been through two whole sign-off runs. It is **not signed off**: the
last whole run (r07) failed on a reset crossing, on IR drop on VSS, on
the list of constant outputs and unread inputs (now listed, not yet
rerun), on one port buffer (fixed, checked by a partial run) and on the
missing run record. `hydra_pair` (596.916 x 199.260 um, two abutted
instances with 1,144 port buffers in an 8.64 um margin) is placed and
routed against a pin-access copy of the block's abstract; its pin-match
check passes, its Liberty comparison misses by up to 169 ps on 11 of
1,512 boundary paths, and sign-off counts its port budgets from the clock
port, not from the block's register arrival (design review DR-13), so it
is not signed off either. Open items are listed in `signoff/pending`. The
figures below come from runs r05 to r08 of `runs/runs.csv`; the layout
figures from the back end of commit af971ad.

| target | limit | measured | source |
|---|---|---|---|
| pixel rate | at least 266.6 Mpixel/s | 266.67 Mpixel/s | sign-off bench, workload run |
| stream pass-through | at most 4 cycles | 3 cycles | sign-off bench |
| region write-back after last pixel | at most 40,000 cycles | 18,858 cycles | sign-off bench |
| setup at SS, 937.5 ps, 28 ps uncertainty, 5% OCV | slack at least 0 | +8.5 ps, extracted | run r08 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +23.0 ps at SS, +8.1 ps at FF; shift +5.6 ps | run r08 |
| SLVT share | at most 35% of cells | 20.2% | run r08 |
| starting utilization | 53% | 52.1% placed, 54.6% final | runs r05, r08 |
| placed cells | about 50,000 | 87,445 final (N_HYP = 8) | run r08 |
| insertion delay, both clocks | at most 350 ps | 285.0 ps core_clk, 297.5 ps lite_clk at SS | run r08 |
| clock skew | within 80 ps | 33.6 ps across both clocks at SS | run r08 |
| static IR drop in the block | at most 2% per rail | VDD 1.96%, VSS 3.46% (fails) | run r07 |
| DRC and LVS | no marker beyond a stock block's | 0 markers, LVS clean | run r07 |
| Liberty boundary timing against extracted | within 10 ps | 11 of 1,512 boundary paths beyond, worst 169 ps (fails) | `make liberty-accuracy`, pair |
| east pins mirror west pins | same offset, layer, order | 84 of 84 pairs match in the LEF abstract | `make pin-match` |
| coverage of lines and branches | at least 90% | 99.5% and 99.0% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off mutants |

RTL freeze is not declared: the reset crossing may still need an RTL
change.

The cell count exceeds the plan's estimate; `runs/hypothesis_count.rst`
explains why and how the hypothesis count was chosen.

## Building and testing

The test command is

    make ci

which runs the reference model's unit tests, the sign-off command's
design, bench, coverage and mutant checks of both levels, a four-state
reset simulation, synthesis, floorplan and global placement of
`hydra_sme`, the checks of the placed design and its floorplan,
equivalence of the placed netlist with the RTL, and the early sign-off of
both levels. It ends with a line `N passed, N failed` and takes about
eleven minutes on 15 cores from a clean clone. `.ci/run` installs what it needs and calls it.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make eco`, `make final` (GDS and views), `make check-final`
(clock tree, scan shift and reset simulations of the final netlist), `make equiv`,
`make measure` (utilization and SLVT share), `make picture` (the layout
picture above) and `make synth-pair`. Each stage saves its database under
`build/` and is redone only when the content of its inputs changes.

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
