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
