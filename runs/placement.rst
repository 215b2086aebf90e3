Placement at eight hypotheses
=============================

Run r05 in the runs table.

The outline comes from the synthesis of r04 by the formula in the flow's
settings: cell area plus the scan flip-flops' growth, 10% more for layout
buffers, plus the macros, over 53%, at 1.6:1. This gives a core of
287.658 x 179.820 um (die 289.818 x 181.980 um). After placement the
utilization is 52.1% with 73,742 cells, 22.2% of them SLVT.

Before timing repair the worst slack was -53.6 ps (TNS -880.4 ps)::

    u_tracker.level2_q -> u_tracker.best                 -53.6   minimum tree across lanes
    u_core_reset_sync.clear_q -> m_axi_rready/arvalid    -33 to -5  220 um from the north pins
    u_tracker.bus_pair -> g_lane[*].disp                 -2      broadcast to every lane

After ``repair_timing`` the worst setup slack is +10.5 ps and the TNS is 0,
within the goal of 5% of the period. The bus_pair broadcast stays the
tightest path. Hold, with ideal clocks, is -8.0 ps on the AXI4 read data
inputs, whose outside delay is 0 at its minimum; hold is repaired after the
clock tree.

========================= ============ ============
figure                    before       after repair
========================= ============ ============
worst setup slack (ps)    -53.6        +10.5
total negative slack (ps) -880.4       0
========================= ============ ============

Not run yet: clock tree, hold repair, routing, the fast corner and every
layout check after placement.
