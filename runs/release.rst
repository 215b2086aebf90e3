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
