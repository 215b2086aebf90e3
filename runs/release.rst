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
