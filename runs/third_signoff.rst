Third whole sign-off of the block and the first of the pair
===========================================================

Runs r09 to r13 in the runs table.

Reset crossing
--------------

The second run found ``core_rst_n`` reaching 935 clock-gate enables of
the register file. The path ran through the test-mode bypass of the
domain synchronizer, which synthesis had folded into an AO222 together
with the enable logic::

    core_rst_n -> rebuffer2 -> rebuffer5046 -> _088858_ (INV)
      -> _101030_ (AO222: test_mode, domain_q[1], ~core_rst_n)
      -> ... -> u_csr.g_word[10].g_lane[0].g_bank.u_gate.u_icg/ENA

With ``test_mode`` held at 0 the term is redundant, but no case analysis
removes it. The domain reset now comes from the synchronizer in every
mode, and test mode holds the port gates open instead of bypassing the
synchronizers (RTL commit 7868a73). The raw inputs then reach only the
synchronizers' first stages and the clear pins of the port gates.

IR drop
-------

The sign-off power run gives the macros 47.7 mW of the block's 61.7 mW:
their Liberty internal power with the specification's estimates added.
The FIFO alone draws 6.9 mW in 8.4 x 33.6 um. An own static analysis of
the signed-off layout, with the same power per instance and the same
bump points, tried the grid variants one by one:

=========================================== ========= =========
grid                                        VSS drop  VDD drop
=========================================== ========= =========
as signed off (M8 every 10.8 um, M9 1.6 um) 3.39%     1.95%
macro M5 straps every 1.08 um               2.94%
M9 straps 3.2 um wide                       2.91%
M8 straps every 5.4 um                      1.94%     1.11%
M8 every 5.4 um, M9 3.2 um                  1.68%     1.01%
the same and the FIFO's straps every 1.08   1.48%     1.01%
=========================================== ========= =========

The last line was taken. The whole run of r10 read 1.40% on VSS and 0.93%
on VDD, both at the line buffer on the west edge.

Resets in scan shift
--------------------

r09 met timing after routing (+42.4 ps on the reset paths) but lost it in
the shift-mode pass of the ECO, which timed the resets as data and put
five hold buffers on the ``core_rst_n`` trunk for the removal check of the
lite_clk synchronizer (38 ps of inter-clock hold uncertainty)::

    core_rst_n -> input8215 -> hold28068 .. hold28143 -> rebuffer5, 6
      -> u_core_reset_sync.clear_q[1]/QN -> ... -> m_axi_rready
    346.3 ps arrival, 328.1 ps required, -18.2 ps

Since test mode now holds the port gates open, the resets reach only the
synchronizers in shift mode, and both modes now bound them as
asynchronous inputs. r10 kept +42.8 ps on that path.

r10 passed every check of the whole run except the three pending rows that
it showed to be mended (crossings, IR drop and the run record, which the
run wrote).

Pair
----

The block's abstract had blocked every layer over the whole die, so the
pair's router found no access to 481 of its M5 pins. The abstract now keeps
the drawn shapes within 1 um of the edges, and the block keeps M4 and M6
clear over its north and south pin rows, so that it enters those pins
along M5. The pair then routed against the block's own LEF with no
violation.

The first whole run of the pair (on r10) failed on:

====================== ==========================================================
check                  figure and cause
====================== ==========================================================
parasitics             84 abutted seam nets had no wire; a 0.12 um wire across the
                       seam, within the two pins, now gives them parasitics
routing                310 M4 end-of-line keep-out markers at the inner ends of the
                       outer stream pins, where the abstract repeats each pin as an
                       obstruction; the block now keeps M4 clear for 0.3 um past
                       0.48 um deep stream pins, which it enters by a via, and the
                       pair carries its wires 0.1 um into that space
crossings              the resets reach the instances' pins, which are no
                       flip-flops in a Liberty view; now scheme other at this level
gatesim                the RTL's assertions fired on random start states before the
                       domain reset; they now start at the first reset
slack                  port budgets counted from the clock port (design review
                       DR-13): -328 ps output setup and -308 ps input hold at SS
====================== ==========================================================

The second whole run of the pair, on r13, passes 26 checks, DRC, LVS,
routing, IR drop (0.29%) and levels among them. It fails the mutant check
(20 of 30 caught against 26, 16 of 20 in control logic), because the
pair's bench plays one case through both instances and the survivors lie
deep in the instances' tracker, pairing and line-buffer logic. Four runs
were then added to the pair's bench (upstream words, tracking, frame sizes
and thresholds, a crowded pair table) with read-back of every setting and a
lite reset behind an unanswered write; a partial run of the function
checks then caught 30 of 30 and 20 of 20, covered 99.0% of lines and 97.9%
of branches, and the gate-level runs passed from every start. The whole
run of the pair repeated with them (r15) ends in SIGNOFF OPEN: 28 checks
pass, mutants and record among them. The port
budgets stay open as above: -314 ps output setup and -297 ps input hold at
SS, counted from the clock port.

Liberty views
-------------

The comparison of the Liberty views with flat timing of the pair missed in
two ways on r10. Reset paths from ``core_rst_n`` through the west
instance's port gates into the east instance's stream valids differed by
up to 184 ps, because a ``set_max_delay -ignore_clock_latency`` ending on a
Liberty setup arc keeps the arc's credit for the clock insertion. Those
paths need no bound (the east instance is in reset too), and a false path
through the east instance's stream valids now removes them from both
views. ``s_pix_tdata[4]`` differed by 23 ps, because its only port cell
was a repair buffer 44 um from the pin. Placing the port buffers during
global placement (r11) left 201 of 630 port cells over 5 um from their
pins and 223 boundary slacks beyond 10 ps, so the buffers are now moved to
their pins after ``buffer_ports`` (r12). On r13 all 1,512 boundary slacks
agree within 8.1 ps at SS, TT and FF.

============================ ============== ============== =============
figure                       r07            r10            r13
============================ ============== ============== =============
setup, SS                    +7.3 ps        +28.1 ps       see the table
hold, FF                     +6.7 ps        +4.6 ps
IR drop VSS / VDD            3.46% / 1.96%  1.40% / 0.93%
insertion core / lite, SS    285.0 / 297.5  280.0 / 283.3  275.5 / 281.0
skew across both clocks, SS  33.6 ps        28.0 ps        27.4 ps
cells                        87,445         88,559         86,035
Liberty boundary faults      11 of 1,512    18 of 1,512    0 of 1,512
============================ ============== ============== =============
