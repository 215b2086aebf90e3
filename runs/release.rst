Release 1.2
===========

Run r32 of ``runs.csv``: ``make signoff`` on a clean checkout of commit
6e95618, with an empty build folder, on 15 cores at 8 threads, and ``make
handoff`` in the same checkout, started once ``make signoff`` had built the
final layout. Release 1.2 is an area recovery: it removes the registers
that release 1.1 put in front of the macros, lets synthesis store a
register's complement where that saves an inverter, and places hold and
repair cells only where their cause needs them (implementation plan,
Release 1.2; ``eighth_signoff.rst``). The run rebuilt both levels from the
RTL, and every stage gave the same results as the work tree's run r31: the
block's final DEF and netlist are the same files, the merged GDS differs
only in the dates of its library and cell records, and the block's
sign-off figures agree with ``signoff.csv``, so its record check passed.

``make signoff`` took 109 minutes and passed 9 of its 10 steps::

    == equiv-final         equivalence: pass, 2709 compare points, 16758 flip-flops paired with the register record, 5544 of them storing the complement
    == check-final         clock tree check: pass; SCAN PASS: 19536 checks
    == signoff-block       SIGNOFF PASS hydra_sme: 29 passed
    == pin-match           PASS pin match: 84 pin pairs, 649 signal pins, 0 faults
    == liberty-accuracy    PASS liberty accuracy: 1512 boundary slacks compared, 0 faults
    == flat-pair           PASS flat pair timing: 6 sessions, every slack at least 0
    == reset-budget        PASS reset budget: the pair's part 66.96 ps within 70.0 ps
    == signoff-pair        SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack
    1 of 10 steps failed

The failed step is the pair's sign-off, as in releases 1.0.1 and 1.1. Its
only open check is the slack check, 27 of 36 items passed, and its failing
items are exactly those that the two ``tool:`` rows of ``signoff/pending``
name, tried again with the sign-off command at version 1.6d: output setup
in func (-273 ps at SS, -127 ps at TT, -51 ps at FF) and input hold in
func and shift (-289, -224 and -189 ps), each counted from the pair's
clock port. The pair's record check passed (15 of 15), its static IR drop
is 0.27% on VDD and 0.21% on VSS, it draws 70.36 mW on its workload, and
its mutants were all caught (30 of 30 and 20 of 20).

Flat timing of the pair, worst over every endpoint:

====== ======== ============ ==========
mode   corner   setup (ps)   hold (ps)
====== ======== ============ ==========
func   SS       +3.7         +25.0
func   TT       +91.3        +14.2
func   FF       +138.3       +8.5
shift  SS       +3,959.4     +25.0
shift  TT       +4,518.8     +14.2
shift  FF       +4,787.0     +8.5
====== ======== ============ ==========

The run's ``make reset-budget`` wrote the same table, file for file, as
run r31's, ``reset_budget_r31.rst``.

``make handoff`` took 41 minutes, beside the block's sign-off, and ended
with::

    PASS hand-off: 14 views in build/handoff/hydra_sme, commit 6e9561876931, layout 284fd9d8d9eb

``signoff run signoff/hydra_sme.toml --release`` then ran in the same
checkout on the same layout, in 44 minutes, and ended with::

    PASS  rtl          7 of 7 items passed, 2685 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report is marked as a release run, and its figures are those of the
block's run in ``make signoff``. The row of ``signoff/pending`` on the
locked macro power estimates stands for no failing item, so the release
run found nothing open.

A third whole run of the block, ``signoff run signoff/hydra_sme.toml
--record`` in the same checkout (44 minutes), renewed ``signoff.csv``: it
ended in ``SIGNOFF PASS`` with 28 checks, the record written and not
compared, and wrote the 16 figures of run r31 again, so the file did not
change.

Before and after
----------------

Release 1.1 is run r26, release 1.2 run r32. ``make layout-cells`` gives
the cells of each final layout; registers count with the clock gates, and
the sign-off's placed cells are the layout's cells less the floorplan's
6,390 taps and 7 cells that it does not count.

========================== ======= ========== ======= ========== =====================================
kind                       cells,  area (um2) cells,  area (um2) cause of the change
                           1.1     1.1        1.2     1.2
========================== ======= ========== ======= ========== =====================================
logic from synthesis        44,059    5,418.7  41,873    5,216.2 the holding registers' muxes and
                                                                 gates removed
register output inverters    8,767      390.9   6,623      307.2 5,544 registers store their
                                                                 complement
registers and clock gates   18,590    6,750.1  17,043    6,189.2 1,296 holding registers removed;
                                                                 constant and equal registers merged
clock tree                   1,080      281.1     995      258.0 fewer registers in the macro channels
port buffers                   594       43.3     593       43.2
setup and slew repair        7,689      642.0   4,311      419.0 no setup repair from ``scan_en``
hold cells                   4,515      366.0   3,000      250.7 release 1.0.1's margins; AXI4-Lite
                                                                 inputs 7 and 6 ps
taps and ties                6,755      202.3   6,601      195.6
placed cells (sign-off)     85,661             74,651            target at most 75,000
========================== ======= ========== ======= ========== =====================================

Hold cells by endpoint class (the margins of release 1.1's stages were 5,
7, 6 and 6 ps at the tree, global route, functional ECO and shift ECO;
release 1.2's are 5, 5, 3 and 0 ps, with 7 ps at global route and 6 ps in
the functional ECO for the AXI4-Lite inputs):

================================= ========= =========
class                             1.1 (r26) 1.2 (r32)
================================= ========= =========
register data, direct             1,579     1,432
input ports, direct               841       690
scan data (shift)                 464       368
register data, through logic      231       229
AXI4-Lite inputs, direct          140       120
AXI4-Lite inputs, through logic   62        72
logic inputs                      1,078     68
macro inputs, direct              105       2
others                            15        19
total                             4,515     3,000
================================= ========= =========

Release 1.2's others are 11 cells on other input ports through logic and 8
that serve register data and scan data at once.

Setup and slew repair cells by cause:

======================================== ========= =========
cause                                    1.1 (r26) 1.2 (r32)
======================================== ========= =========
timing-driven placement's design repair  2,667     2,519
setup (buffers)                          4,189     970
setup (rebuilt logic)                    800       780
slew                                     33        42
total                                    7,689     4,311
======================================== ========= =========

The tree of ``scan_en`` carried 3,266 repair buffers in release 1.1 and
386 in release 1.2.

================================= ================= ================= =====================
figure                            1.1 (r26)         1.2 (r32)         target of 1.2
================================= ================= ================= =====================
standard-cell area, sign-off      13,908.2 um2      12,692.9 um2      at most 13,000 um2
with taps                         14,094.5 um2      12,879.2 um2
utilization, final                54.9%             52.5%             outline unchanged
block power (power_mw)            35.96 mW          35.12 mW          at most 35.96 mW
standard cells                    14.34 mW          13.51 mW          at most 14.11 mW
nine macros (macro_power_mw)      21.62 mW          21.62 mW
setup at SS, both modes           +17.0 ps          +16.1 ps          at least +10 ps
hold, worst corner and mode       +8.7 ps (FF)      +5.1 ps (FF)      at least +5 ps
static IR drop, block             VDD 0.67%,        VDD 0.85%,        2%
                                  VSS 1.12%         VSS 0.73%
static IR drop, pair              VDD 0.29%,        VDD 0.27%,        1%
                                  VSS 0.22%         VSS 0.21%
SLVT share, final                 19.7%             21.7%             at most 35%
insertion at SS, core_clk         274.2 ps          258.9 ps          at most 350 ps
and lite_clk                      276.6 ps          255.8 ps
skew at SS, both clocks           30.3 ps           29.9 ps           80 ps
skew at SS with the macro pins    67.6 ps           72.9 ps           80 ps
hold cells on macro inputs        106               2
scan shift checks                 21,288            19,536
Liberty views against flat        1.0 ps            0 of 1,512 beyond 10 ps
flat pair, setup SS / hold FF     +16.1 / +9.0 ps   +3.7 / +8.5 ps    0
reset, the pair's part at SS      66.76 ps          66.96 ps          70 ps
pair power (power_mw)             72.04 mW          70.36 mW
mutants caught, block             30 of 30,         30 of 30,         85% of 30,
                                  19 of 20          19 of 20          70% of 20
================================= ================= ================= =====================

Every target of release 1.2 is met. Hold at FF meets +5 ps by 0.1 ps, on
the path from ``scan_in[7]`` into chain 7's first scan input, and flat
setup of the pair at SS fell to +3.7 ps, on ``m_axi_arready`` into the
AXI4 read address skid register through the pair's input buffer; both
stand as noted in ``eighth_signoff.rst``.

Release 1.1
===========

Run r26 of ``runs.csv``: ``make signoff`` on a clean checkout of commit
c5a22d5, with an empty build folder, on 15 cores at 8 threads, and ``make
handoff`` in the same checkout, started while the block's sign-off ran.
Release 1.1 gates each macro clock pin and holds each macro's inputs while
it is idle (implementation plan, Release 1.1; ``seventh_signoff.rst``).
The run rebuilt both levels from the RTL, and every stage gave the same
results as the work tree's run r25: the block's final DEF is the same file,
and the block's sign-off figures agree with ``signoff.csv``, so its record
check passed.

``make signoff`` took 94 minutes and passed 8 of its 9 steps::

    == check-final         clock tree check: pass; SCAN PASS: 21288 checks
    == signoff-block       SIGNOFF PASS hydra_sme: 29 passed
    == pin-match           PASS pin match: 84 pin pairs, 649 signal pins, 0 faults
    == liberty-accuracy    PASS liberty accuracy: 1512 boundary slacks compared, 0 faults
    == flat-pair           PASS flat pair timing: 6 sessions, every slack at least 0
    == reset-budget        PASS reset budget: the pair's part 66.76 ps within 70.0 ps
    == signoff-pair        SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack
    1 of 9 steps failed

The failed step is the pair's sign-off, as in release 1.0.1. Its only open
check is the slack check, 27 of 36 items passed, and its failing items are
exactly those that the two ``tool:`` rows of ``signoff/pending`` name:
output setup in func (-293 ps at SS, -141 ps at TT, -63 ps at FF) and input
hold in func and shift (-293, -229 and -199 ps), each counted from the
pair's clock port. The pair's record check passed. Flat timing of the pair,
worst over every endpoint:

====== ======== ============ ==========
mode   corner   setup (ps)   hold (ps)
====== ======== ============ ==========
func   SS       +16.1        +25.8
func   TT       +99.1        +15.0
func   FF       +145.7       +9.0
shift  SS       +5,412.4     +25.8
shift  TT       +5,557.0     +15.0
shift  FF       +5,632.4     +9.0
====== ======== ============ ==========

The reset paths read +25.5 ps flat at SS, and ``make liberty-accuracy``
found the views' worst difference from flat timing at 0.96 ps.
``reset_budget_r26.rst`` is the table that the run's ``make reset-budget``
wrote.

``make handoff`` took 35 minutes and ended with::

    standalone constraints time the layout as the source constraints at every corner
    PASS hand-off: 13 views in build/handoff/hydra_sme, commit c5a22d55f28b, layout df46c5b718b5

``signoff run signoff/hydra_sme.toml --release`` then ran in the same
checkout on the same layout, in 28 minutes, and ended with the same 29
checks passed and its report marked as a release run::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The row of ``signoff/pending`` on the locked macro power estimates stands
for no failing item, since those estimates only add to the power figure
that the run reports, so the release run found nothing open.

A third whole run of the block, ``signoff run signoff/hydra_sme.toml
--record`` in the same checkout (29 minutes), renewed ``signoff.csv``: it
ended in ``SIGNOFF PASS`` with 28 checks, the record written and not
compared, and wrote the 16 figures of run r25 again, so the file did not
change.

Before and after
----------------

Release 1.0.1 is run r24, release 1.1 run r26. Power is the sign-off's, on
the testbench's workload at TT; the macro figures include the requirements'
IR estimate of 17.80 mW, which the sign-off adds (``signoff/pending``).

====================================== =============== =============== ==============
figure                                 1.0.1 (r24)     1.1 (r26)       target
====================================== =============== =============== ==============
block power (power_mw)                 61.76 mW        35.96 mW        30.9 mW
nine macros (macro_power_mw)           47.65 mW        21.62 mW        17.8 mW
macros, Liberty part                   29.85 mW        3.82 mW
standard cells                         14.11 mW        14.34 mW        14.11 mW
setup at SS, both modes                +18.6 ps        +17.0 ps        +10 ps
hold, worst corner and mode            +7.9 ps         +8.7 ps (FF)    +5 ps
static IR drop, block                  VSS 1.39%,      VSS 1.12%,      2%
                                       VDD 0.93%       VDD 0.67%
static IR drop, pair                   VDD 0.29%,      VDD 0.29%,      1%
                                       VSS 0.22%       VSS 0.22%
placed cells                           79,743          85,661
utilization, final                     53.4%           54.9%
SLVT share, final                      19.5%           19.7%           35%
insertion delay at SS, core_clk        276.6 ps        274.2 ps        350 ps
and lite_clk                           284.8 ps        276.6 ps
skew at SS, both clocks                33.5 ps         30.3 ps         80 ps
skew at SS with the macro clock pins                   67.6 ps         80 ps
hold cells, all                        3,015           4,515
hold cells on macro inputs             184             106
scan shift checks                      19,856          21,288
Liberty views against flat, worst      2.4 ps          1.0 ps          10 ps
flat pair, setup SS / hold FF          +21.2 / +8.0 ps +16.1 / +9.0 ps 0
reset, the pair's part at SS           68.32 ps        66.76 ps        70 ps
pair power (power_mw)                  123.64 mW       72.04 mW
mutants caught, block                  29 of 30,       30 of 30,       85% of 30,
                                       19 of 20        19 of 20        70% of 20
====================================== =============== =============== ==============

The targets of release 1.1 on the macros, the block and the standard
cells are missed. The macros' and the block's cannot be met while the
sign-off adds the requirements' estimate, 17.80 mW, to the macros' Liberty
power: without it the block draws 18.16 mW. The standard cells stay
0.23 mW above release 1.0.1's after three attempts (r25-sync 14.65 mW,
r25-recover 14.63 mW, r25-gated 14.15 mW), because the 1,296 registers that
hold the macros' inputs and the clock tree that reaches them in the macro
channels cost more than the macro pins' clock wires saved
(``seventh_signoff.rst``, Power attempts). Setup and hold keep the
release's margins of +10 ps and +5 ps in both modes at every corner.


Release 1.0.1
=============

Run r24 of ``runs.csv``: ``make signoff`` on a clean checkout of commit
5faa64c, with an empty build folder, on 15 cores at 8 threads, and ``make
handoff`` in the same checkout, started once ``make signoff`` had reached
the pair's steps. Every stage gave the same results as run r23 of the
work tree, and the block's layout is that of release 1.0 (run r22): its
netlist, parasitics and sign-off figures are unchanged. Since the block's
layout did not change, ``signoff run signoff/hydra_sme.toml --release``
was not run again; release 1.0's run of it stands for this layout.

``make signoff`` took 81 minutes and passed 8 of its 9 steps::

    == check-final         clock tree check: pass; SCAN PASS: 19856 checks
    == signoff-block       SIGNOFF PASS hydra_sme: 29 passed
    == pin-match           PASS pin match: 84 pin pairs, 649 signal pins, 0 faults
    == liberty-accuracy    PASS liberty accuracy: 1512 boundary slacks compared, 0 faults
    == flat-pair           PASS flat pair timing: 6 sessions, every slack at least 0
    == reset-budget        PASS reset budget: the pair's part 68.32 ps within 70.0 ps
    == signoff-pair        SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack
    1 of 9 steps failed

The failed step is the pair's sign-off, which ``make signoff`` passes only
on ``SIGNOFF PASS``. Its only open check is the slack check, and its
failing items are exactly those that the two ``tool:`` rows of
``signoff/pending`` name: output setup in func and input hold in func and
shift, at SS, TT and FF. The reset assertion items meet their bounds, the
worst by +15.3 ps at SS (core_rst_n to east_m_axi_rready).

Pair sign-off::

    OPEN  slack        27 of 36 items passed, 33 s
    PASS  ir           2 of 2 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  lvs          7 of 7 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack

Flat timing of the pair, on the parasitics joined at the instance pins,
worst setup and hold over every endpoint:

====== ======== ============ ==========
mode   corner   setup (ps)   hold (ps)
====== ======== ============ ==========
func   SS       +21.2        +25.8
func   TT       +104.4       +14.7
func   FF       +146.0       +8.0
shift  SS       +5,412.0     +25.8
shift  TT       +5,564.9     +14.7
shift  FF       +5,646.5     +8.0
====== ======== ============ ==========

The reset paths read +29.2 ps flat at SS, and ``make liberty-accuracy``
found the views' worst difference from flat timing at 2.4 ps.
``reset_budget.rst`` is the table that the run's ``make reset-budget``
wrote.

``make handoff`` took 30 minutes, alongside the pair's steps, and ended
with::

    standalone constraints time the layout as the source constraints at every corner
    PASS hand-off: 13 views in build/handoff/hydra_sme, commit 5faa64cb2f71, layout 1d02d3aaf45f

Release 1.0
===========

Run r22 of ``runs.csv``: ``make signoff`` and then ``make handoff`` on a
clean checkout of commit 5ef143b, with an empty build folder, on 15
cores at 8 threads. The run rebuilt both levels from the RTL, and every
stage gave the same results as run r21 of the work tree (same sign-off
figures, clock tree and cell counts), because the flow repeats exactly at
a fixed thread count.

``make signoff``
----------------

The run took 90 minutes and passed 7 of its 8 steps::

    == check-final         clock tree check: pass; SCAN PASS: 19856 checks
    == signoff-block       SIGNOFF PASS hydra_sme: 29 passed
    == pin-match           PASS pin match: 84 pin pairs, 649 signal pins, 0 faults
    == liberty-accuracy    PASS liberty accuracy: 1512 boundary slacks compared, 0 faults
    == flat-pair           PASS flat pair timing: 6 sessions, every slack at least 0
    == signoff-pair        SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack
    1 of 8 steps failed

The one failed step is the pair's sign-off, which ``make signoff`` passes
only on ``SIGNOFF PASS``. Its only open check is the slack check, whose
items the ``tool:`` row in ``signoff/pending`` covers.

Block sign-off::

    PASS  slack        42 of 42 items passed, 933 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1253 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Pair sign-off::

    OPEN  slack        27 of 36 items passed, 44 s
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack

Flat timing of the pair, worst setup and hold over every endpoint:

====== ======== ============ ==========
mode   corner   setup (ps)   hold (ps)
====== ======== ============ ==========
func   SS       +5.3         +25.8
func   TT       +83.3        +14.7
func   FF       +126.5       +8.0
shift  SS       +5,409.2     +25.8
shift  TT       +5,562.4     +14.7
shift  FF       +5,644.4     +8.0
====== ======== ============ ==========

``make handoff``
----------------

``make handoff`` took 34 minutes and ended with::

    PASS hand-off: 13 views in build/handoff/hydra_sme, commit 5ef143b4483c, layout 1d02d3aaf45f

Its constraint check gave the same worst and total slacks from the written
files as from the project's constraints at SS, TT and FF in both modes.

``signoff --release``
---------------------

``signoff run signoff/hydra_sme.toml --release`` in the same checkout,
after ``make signoff``, took 26 minutes and ended with::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run
-------

The pair cannot pass ``signoff run signoff/hydra_pair.toml --release``
while its ``tool:`` row is open, so that run was not made.
