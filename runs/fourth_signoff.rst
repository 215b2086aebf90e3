Fourth sign-off: scan order, hold cells and flat timing of the pair
===================================================================

Runs r16 and r17 of ``runs.csv``.

Hold cells at their cause (r16)
-------------------------------

Run r13 placed 7,248 hold cells. ``make layout-cells`` traced 4,992 of
them to scan inputs. Every one of those sat between two flip-flops on
different clock leaves: of the 17,014 links of the chains, 7,507 joined
flip-flops of one leaf and needed no hold cell, and 4,562 of the other
9,507 got at least one. The chains had been stitched by location before
the tree was built, so neighbours fell on leaves up to 30 ps apart.

``flow/scan_order.tcl`` now stitches the chains again in the clock tree
stage, before timing repair. The core_clk leaves are taken from west to
east and cut into seven chains of equal length, so each chain keeps a
vertical strip. Within a chain the leaves follow each other zone by zone
(45 um of height), from the latest leaf to the earliest at FF. The stage
prints, for chain 3::

    scan chain 3: 2417 flops, 130 leaf changes, 2 to a later leaf (worst 13.7 ps at the fast corner)

The first run of the new order failed sign-off on equivalence and on every
gate-level run::

    fail registers: 8 of 17032 registers' next states differ from the synthesised netlist:
      u_line_buffer.left_above[11], u_region.new_words[222], ...
    fail final/test=workload: ... CHECK pass-through data FAIL got 08fb8, expected 08fa8 (cycle 183)

Eight registers for eight chains: the end of each chain was moved back from
``scan_out`` through buffers to the old last flip-flop, and in each chain
one of those buffers also drove that flip-flop's functional loads, which
then followed the new last flip-flop. The end now moves back only through
buffers that drive the chain's end alone. The scan shift bench had passed
on the faulty netlist, since it checks only the chains.

========================================= ============ ============
figure                                    r13          r16
========================================= ============ ============
hold cells                                7,248        3,109
hold cells on scan inputs                 4,992        405
hold cells on register data inputs        1,780        2,263
hold cell area                            585.2 um2    260.4 um2
setup and slew repair cells               7,690        7,618
placed cells (sign-off)                   86,035       81,858
standard cell area (sign-off)             13,646 um2   13,269 um2
utilization, final                        54.4%        53.6%
wire length (sign-off)                    519,450 um   536,030 um
setup slack at SS (sign-off)              +37.4 ps     +20.6 ps
hold slack, worst of SS and FF            +5.0 ps      +7.5 ps
========================================= ============ ============

Layout now adds 3,109 hold cells, 405 of them on scan inputs. The longer
links between leaves add 3% of wire. Setup slack fell by 17 ps, within the
2% of the period that the record allows.

The whole sign-off run of r16 passed every check but the record, whose
cell area and wire length had moved by more than 2%. The run with
``--record`` renewed ``signoff.csv`` and ended in ``SIGNOFF PASS hydra_sme: 28 passed``, with setup +20.6 ps, hold +7.5 ps and 61.7 mW.

Flat timing of the pair (r16, r17)
----------------------------------

``make flat-pair`` reads both instances flat with the block's final netlist
and parasitics, with the pair's port budgets counted from the mean clock
arrival at the registers of both instances (342.6 ps for core_clk at SS in
func mode). Inside each instance flat timing reads as the block alone:
setup +14.2 ps at SS and hold +7.6 ps at FF, where the worst hold path
(``ar_out_addr[9]`` to ``ar_out_addr[13]/SI``) shares its tree down to one
leaf and gives the top level's clock buffers back in full. The seam holds
+452.7 ps setup and +151.6 ps hold at SS.

The port budgets pass but for one class of path, the assertion of
core_rst_n to the AXI4 and stream valid outputs::

    core_rst_n (in)                          1.89
    port_buffer_4/Y (BUFx2_ASAP7_75t_SL)    32.39
    load_slew1137/Y (BUFx2_ASAP7_75t_L)     88.93
    port_buffer_5/Y (BUFx6f_ASAP7_75t_L)   134.28
    ...
    u_west/output8967/Y                    413.31
    port_buffer_746/Y                      446.09
    west_m_axi_awvalid (out)               447.81
    max_delay 937.50, output external delay -609.38: slack -119.69

The constraints of both levels bound this path to one period less the
output's budget, 328 ps. The block uses 279 ps of it from its own pin and
meets its bound by 34.5 ps. The pair adds its reset trunk to each
instance, 145 um long, and an output buffer. Slew repair had taken the
port's buffer down to BUFx2 and split the trunk; run r17 drives it with a
BUFx12f and a BUFx6f before each instance, kept from repair, and the pair's
share falls from 168 ps to 118 ps. The path still misses by 69.9 ps at SS, and passes at TT (+34.6 ps) and FF (+95.0 ps).
The block's constraints give the level above no share of this bound, so
the cause lies in the budget split between the levels: the block's bound
must leave room for the pair's trunk and output buffer, about 120 ps, and
the block's path must then be about 50 ps faster than now. This miss is
listed as ``flat_pair`` in ``signoff/pending``.

The pair's own sign-off shows the same paths (-134 ps with the block's
Liberty view, in the partial run of the r13 pair with signoff 1.6d) inside
the items that its
``tool:`` row covers. That row stands for the port budgets that count from
the clock port. The reset paths do not depend on where the budgets count
from, because they ignore clock latency, so they are a miss of the design
and not of the command.

In scan shift the timer turns off the clock gates' CLK to GCLK arc when
their SE pin is held at 1 by case analysis, which left 25,842 of the
34,082 register clock pins without a rising edge and 42,260 endpoints
untimed. The flat sessions of scan shift therefore leave scan_en free and
time the functional paths as well at the shift period.

The command's fault, again
--------------------------

``signoff run signoff/hydra_pair.toml --only slack`` with signoff 1.6d on
the r13 pair gave the same figures as before: output setup -314 ps, input
hold -297 ps at SS, from the clock port. The ``tool:`` row stays.

Not run
-------

``make signoff`` from a clean checkout was not run on these commits, so
``make liberty-accuracy``, ``make handoff`` and the pair's whole sign-off
were not repeated on the r16 block and the r17 pair. The scan shift session
of ``make flat-pair`` at FF fails its own coverage comparison on two equal
figures; the cause is not yet found.
