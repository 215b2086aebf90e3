Sixth sign-off: the pair's reset branches within the block's share
=================================================================

Runs r22-retimed and r23 of ``runs.csv``. The block's layout is that of
release 1.0 throughout: none of its files changed, and ``make final``
rebuilt it with the same netlist and parasitics.

The fault
---------

The block's constraints keep 70 ps of each reset bound for the level
above (integration notes, Resets), and release 1.0's pair used 100.6 ps of
it. The tables below split the worst reset assertion path at SS, from
``core_rst_n`` to the AXI4 ready outputs, into its segments at both
levels. ``make reset-budget`` writes them (``scripts/reset_budget.py``);
``reset_budget_r22.rst`` is release 1.0's layout, ``reset_budget.rst``
the layout of release 1.0.1.

Release 1.0, timed again with the parasitics joined at the instance pins
(below), from ``reset_budget_r22.rst``:

====================================================== ======= =========
segment                                                 pair,   pair,
                                                        flat    view
====================================================== ======= =========
reset port: the chip's driver into the port's load        6.82      6.82
port buffer, BUFx12f, driving both 145 um branches       22.56     22.56
wire to the pin buffer (145 um, M6 at least width)      20.39     20.39
pin buffer, BUFx6f, on the 68 ps edge from that wire     27.46     27.48
wire to the instance pin                                  0.42      0.25
block, instance pin to its output pin                   223.81    223.82
wire to the output buffer                                 0.27      0.13
output buffer, BUFx4f                                    21.48     21.36
wire to the output port                                   1.60      1.60
arrival                                                 324.80    324.41
slack (bound 328.12)                                      3.33      3.72
====================================================== ======= =========

The pair's part is 77.5 ps to the instance pin and 23.1 ps from the
instance's output pin to the port, 100.6 ps against the share of 70 ps.
The pin buffer is the largest single cause: the 145 um branch on a
minimum-width M6 wire ends in a 68 ps edge, on which the BUFx6f takes
27.5 ps. The port buffer drives both branches, 36.9 fF.

The block's own part (block alone, under its own constraints, ps):

================================================ ======= ===============================
segment                                          delay   where
================================================ ======= ===============================
reset pin: the driving cell into the pin's load     5.39 BUFx2 (L) of the constraints
pin to synchronizer (buffers and wires)            47.46 BUFx6f beside the pin, 47 um to a
                                                         BUFx12f, 51 um to the
                                                         synchronizer at mid-height
synchronizer, clear to output                      63.57 DFFASRHQNx1, RESETN to QN
synchronizer to the gating (buffers and wires)     36.92 BUFx6f beside it (fanout 5) and
                                                         80 um to the south edge (11.6 ps)
gating (its cells and the wires between them)      34.08 AND2x4 and NOR2x2 at the south edge
gating to the output buffer (repeaters and wires)  18.90 BUFx6f and 19 um along the edge
output buffer                                      32.49 BUFx2 (L) into the external 5 fF
wire to the output pin                              0.53
arrival                                           239.34 against 258.13: slack +18.79
================================================ ======= ===============================

The block meets its part with 18.8 ps to spare, and its path shows no
fault of its own, so the block was left unchanged. In the pair its output
buffer drives only the pair's output buffer and takes 23.3 ps instead of
32.5 ps; that lighter load is what let release 1.0's flat timing meet the
bound at all.

A weakness of flat timing
-------------------------

Reading the trials below showed that flat timing of the pair had left out
the wires on both sides of every instance pin. Each instance's
parasitics were read with ``read_spef -path``, which annotates the
block's nets under the instance; but the timer looks a driver's network
up by the highest net that it drives, which for a net across an instance
pin is the pair's net, and the pair's extraction ends at the instance pin.
The load beyond the pin was then found in no network and got no wire
delay, and a driver inside the block saw only the pins of its loads. With
a pin buffer standing against each pin the loss was small, but for a
branch that runs 145 um to the pin flat timing read 0 ps of wire where the
Liberty view read 17.4 ps (trial r23-two-x16f: flat +43.5 ps, view
+17.1 ps).

``scripts/stitch_spef.py`` now joins the block's network of each port net
onto the pair's net at that instance pin, and ``make flat-pair``, ``make
flat-timing`` and ``make reset-budget`` read the joined parasitics. Timed
so, release 1.0's reset path reads +3.33 ps instead of +5.32 ps, the mean
clock arrival at the registers rises by 2.4 ps (the block's clock pin net),
and the Liberty views' worst difference from flat timing falls from
5.1 ps to 2.4 ps over the same 1,512 boundary slacks. Every flat figure of
earlier records was taken without the join.

Trials
------

Each trial changed only the pair's placement and routing scripts and ran
from the pair's floorplan on; the reset paths were timed at SS flat (with
the joined parasitics) and with the block's Liberty view. Pair sign-off
figures come from partial runs (``--only slack``).

=============== ====================================================== ====== ====== ========
run             reset branches and output buffers                      flat   view   sign-off
=============== ====================================================== ====== ====== ========
r22-retimed     BUFx12f at the port for both branches, BUFx6f before   +3.3   +3.7   -4.1
                each pin, minimum width; BUFx4f outputs
r23-two-x16f    a BUFx16f at the port for each branch, no pin buffer,  +16.6  +17.1  +13.3
                minimum width; BUFx4f outputs
r23-one-x24     one BUFx24 for both branches, minimum width; BUFx6f    +15.1  +15.7
                outputs
r23-wide-x16f   a BUFx16f for each branch on wide wires (0.16 um on    +29.0  +29.5  +15.1
                M6 and M7, 0.12 um on M4 and M5); BUFx6f outputs
r23             as r23-wide-x16f with a BUFx12f for each branch        +29.2  +29.8  +15.3
=============== ====================================================== ====== ====== ========

- Taking the pin buffers out saved 27 ps of cell delay. The branch's slow
  edge then reaches the block's first buffer, which takes 29 ps on it
  instead of 20.5 ps, and the net gain was 13 ps.
- One buffer for both branches halves the port's load (6.9 ps instead of
  12.6 ps from the chip's driver) but doubles its own, and came out
  1.4 ps slower than two, although its output buffers were the faster
  BUFx6f.
- The wide wires take the branch from 17.6 ps to 8.1 ps and its edge at the
  pin from 56 ps to 37 ps. The width table of each layer allows no width
  between the minimum and these. The routed pair has no violation, and the
  pair's drc, lvs and routing checks passed on r23-wide-x16f.
- A BUFx12f drives the 27 fF branch 1.2 ps faster than a BUFx16f, with the
  same input load on the port.
- A BUFx6f output buffer drives the external 5 fF in 18.6 ps at SS, a
  BUFx4f in 21.1 ps.

The pair's sign-off reads the wide branches as minimum-width wires: its
extraction gives each 2.01 kOhm and 17.8 fF, where the flow's gives
0.56 kOhm and 27.1 fF. Its figure for the reset paths is therefore
14 ps below the Liberty view's, and it gained 1.8 ps from the wide wires
where flat timing gained 12.6 ps. It still meets every reset item.

Run r23
-------

Commit 6c46a82 and the two after it. The pair's part of the path is now
47.4 ps to the instance pin and 20.9 ps from the output pin to the port,
68.3 ps within the share of 70 ps (``make reset-budget`` passes).

- ``make flat-pair`` passes all six sessions; the worst setup at SS is
  now +21.2 ps inside an instance, and the reset paths read +29.2 ps.
- ``make liberty-accuracy``: 0 of 1,512 boundary slacks beyond 10 ps,
  worst 2.4 ps.
- The pair's sign-off (``--only slack``) reads every reset assertion item
  at or above +15.3 ps at SS, and fails only on the output setup and input
  hold items that its port budgets count from the clock port. The single
  ``tool:`` row of ``signoff/pending`` became two rows that name those
  items: ``output_setup/func/*`` and ``hold/*``.

The release run r24 (``release.rst``) repeats r23 from a clean checkout.
