AXI4-Lite order (r33-first to r35)
==================================

Why
---

Release 1.2's AXI4-Lite slave held all three readies high while idle, so
it took a read address at the same lite_clk edge as a write's address or
data. It then performed the read only once no write channel was held or
taken, and the write readies rose again as soon as the previous access was
done. A read taken beside a write was answered five lite_clk cycles after
its address edge, one beyond the interface specification's bound; behind
a stream of writes presented as each was taken it waited for all of them
(185 lite_clk cycles for 60 writes) and returned the last one's data; and
beside a write address whose data came later it waited for that data.

Change
------

The readies stay registered and are offered to one kind of access at a
time (``rtl/lite_slave.sv``). A slave that holds part of a write offers
only the missing channel. An idle slave offers the read address channel
when a read waits and either no write waits or its last access was a
write, and the write channels otherwise. A read is handed to the core at
the edge that takes its address. The interface specification (AXI4-Lite
transfers, Where requests meet) states the order and when the slave
registers an access.

``tb/lite_order_tb.sv`` (``make lite-order``, in CI) checks the offer at
every edge, each response within four lite_clk cycles of its registering
edge, and each read's data, over the three cases in eight variants each.
On release 1.2's slave it ends in ``BENCH FAIL`` with 278 failures::

    CHECK lite readies for one kind FAIL case 1, after a read, at an idle slave, presented together: arready with awready 1 wready 1 (lite edge 20)
    CHECK lite order read latency FAIL case 2, ... read address taken at lite edge 134, rvalid 185 lite cycles later
    BENCH FAIL: 278 checks failed

On the mended slave it ends in ``BENCH PASS``. The cases were first added
to the block testbench's registers run; the sign-off's lock check failed
on that file, which is locked, so they stand in a testbench of their own.

Layout runs
-----------

The block was synthesized and laid out again from the changed RTL. The
slave's registers changed by one (``ar_held`` went), and synthesis came
out otherwise different in detail: it drives ``m_axi_bready`` from
``m_axi_rready`` through a buffer, since the two outputs have one
function.

r33-first (work tree) failed the sign-off's slack check on the core
reset's paths to the AXI4 outputs::

    FAIL  slack        41 of 42 items passed, 516 s
            fail output_setup/func/SS: -0.003067 ns (at least 0), core_rst_n to m_axi_bready; 3 of 319 endpoints miss, by 0.005721 ns in all

The path ran from the port-gate flip-flop through five repeaters, the
reset gates, the synthesis buffer above and the port buffer. The step in
``flow/cts.tcl`` that sets each AXI4 output's reset gate beside its pin
takes out only placement's buffers between the gate and the port buffer,
so this one stayed (18 ps). Its searches, eight cells deep, also found
only 2 of the 5 AXI4 outputs that the reset reaches, so its check that
each has a cell beside its pin passed without seeing the other three.
The functional ECO's repair could not mend the path (-1.8 ps in the
layout's view).

r33-buffer searched 12 cells deep and found all five outputs, but
``remove_buffers`` refused both buffers, since each drives a port buffer
(RSZ-0097); the layout's view read -4.6 ps. The step now takes such a
buffer out in the database, the port buffer keeping its place and
master. The next build stopped in the final stage, since repair had sized
an inverter on scan chain 0 into CKINVDCx14, which the chain walk did
not follow; it now follows clock inverters too. The ECO then ended with
+8.3 ps on these paths in the layout's view.

The first ``make signoff`` of this layout (r34-lock) failed the lock
check, because the order cases had been added to the locked block
testbench; it was stopped, and the cases moved to a testbench of their
own. The second (r34, commit 06074f0) passed 28 checks of the block and
failed its record check on one count::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 213, recorded as 217 (within 0.02)

``signoff run --only exceptions --record`` on the same layout wrote 213.
In the same run the pair's routing stopped with one Rect Only marker on
M7 at ``u_east``'s ``core_rst_n`` pin, where the wide reset branch looped
round the wire of the ``irq`` pin beside it; routing the marked net again
alone left it in place. ``flow/pair_route.tcl`` now also routes again the
nets of the instance pins within 1 um of a marker, up to three rounds, and
the first extra round cleared it.

An experiment on r34's routed block let the functional ECO's repair spend
far more area for each picosecond: it found no step on the reset paths,
which run 170 um on M7 through five repeaters, so the setup slack at SS
stays +5.8 ps, on ``core_rst_n`` to ``m_axi_arvalid``. Release 1.2 had +16.1 ps, with the reset paths at
+16.6 ps; releases 1.1 and 1.2 set themselves +10 ps, and the
requirements ask for a positive slack.

Before and after
----------------

Release 1.2 is run r32; the current layout is that of runs r34 and r35.
``make layout-cells`` gives the cells; the sign-off's placed cells are
the layout's cells less the floorplan's 6,390 taps and 7 cells that it
does not count.

========================== ======= ========== ======= ==========
kind                       cells,  area (um2) cells,  area (um2)
                           r32     r32        r35     r35
========================== ======= ========== ======= ==========
logic from synthesis        41,873    5,216.2  41,719    5,203.8
register output inverters    6,623      307.2   6,630      308.2
registers and clock gates   17,043    6,189.2  17,042    6,188.6
clock tree                     995      258.0   1,026      265.4
port buffers                   593       43.2     591       43.1
setup and slew repair        4,311      419.0   4,691      417.2
hold cells                   3,000      250.7   2,723      222.5
taps and ties                6,601      195.6   6,601      195.6
placed cells (sign-off)     74,651             74,635
========================== ======= ========== ======= ==========

Sign-off of run r35
-------------------

``make signoff`` on commit d5d8f4d in the work tree (run r35) rebuilt
nothing of the block, which is r34's layout, and ran every step::

    == signoff-block
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS pin match: hydra_sme 289.818 x 181.980 um, 84 pin pairs, 649 signal pins as in the pin-order file, 0 faults
    PASS liberty accuracy: 1512 boundary slacks compared, 0 faults, limit 10 ps
    PASS flat pair timing: 6 sessions, every slack at least 0
    PASS reset budget: the pair's part 68.00 ps within 70.0 ps, flat slack at least 10 ps and every reset item met with the Liberty view

The pair's sign-off ends as in release 1.2, open only on the items under
its two ``tool:`` rows, tried again with the sign-off command at version
1.6d::

    OPEN  slack        27 of 36 items passed, 55 s
            fail output_setup/func/SS: -0.2598 ns (at least 0), u_east/m_axi_wdata[44] to east_m_axi_wdata[44]; 472 of 554 endpoints miss
            fail hold/func/SS: -0.2932 ns (at least 0), east_scan_in[7] to u_east/scan_in[7]; 466 of 550 endpoints miss
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults

Its IR drop is 0.25% on VDD and 0.19% on VSS, its power 70.35 mW, and its
mutants 30 of 30 and 19 of 20, one more of each proved equivalent. The
flat pair's worst setup at SS, +1.5 ps (release 1.2: +3.7 ps), is on
``east_m_axi_arready`` into ``u_east/u_axi_port.ar_skid_valid`` through
the pair's input buffer.

The block's figures equal r34's. The rtl check rests on random runs for
the ``[[retimed]]`` modules as before and notes 389 outputs and macro
inputs behind them that never changed in its random cycles; the proof of
``make equiv-final`` covers them (2,709 compare points, 16,757
flip-flops, 4,247 of them storing the complement). ``make handoff`` on
the same layout packed 14 views (layout 2f5e18b95bb8).

======================================= ================ ================ =====================
figure                                  release 1.2, r32 r35              target
======================================= ================ ================ =====================
placed cells                            74,651           74,635           at most 75,000
standard-cell area, sign-off (um2)      12,692.9         12,658.1         at most 13,000
hold cells                              3,000            2,723            at most 3,015
utilization, final                      52.5%            52.5%            53% at sizing
block power (TT, workload)              35.12 mW         35.12 mW         at most 35.96 mW
standard cells (power less macros)      13.51 mW         13.50 mW         at most 14.11 mW
setup at SS, worst                      +16.1 ps         +5.8 ps          positive; +10 ps kept
                                                                          by releases 1.1, 1.2
hold, worst of all corners and modes    +5.1 ps (FF)     +6.5 ps (FF)     at least +5 ps
insertion, core_clk and lite_clk at SS  258.9, 255.8 ps  265.7, 256.2 ps  at most 350 ps
skew at SS, with the macro pins         29.9, 72.9 ps    22.3, 70.4 ps    within 80 ps
SLVT share                              21.7%            19.8%            at most 35%
IR drop VDD, VSS                        0.85%, 0.73%     0.56%, 0.70%     at most 2%
registers storing their complement      5,544            4,247
coverage, lines and branches            99.5%, 99.0%     99.5%, 99.0%     at least 90%
mutants, all and control                30/30, 19/20     30/30, 19/20     85% and 70%
Liberty views beyond 10 ps of flat      0 of 1,512       0 of 1,512       none
flat pair, setup SS and hold FF         +3.7, +8.5 ps    +1.5, +9.4 ps    at least 0
reset bound, the pair's part            66.96 ps         68.00 ps         at most 70 ps
======================================= ================ ================ =====================

The Liberty views' worst difference from flat timing is 1.8 ps (output
hold of ``m_side_tvalid`` at SS). The reset path's segments at SS are in ``reset_budget_r35.rst`` (generated
by ``make reset-budget``). Against release 1.2's r31 the block's own path
from the reset pin to the synchronizer takes 26.3 ps instead of 17.6, and
from the synchronizer to the gates 101.7 ps instead of 75.3, while the
gates take 22.3 ps instead of 31.6 and drive the port buffer directly
(0.05 ps instead of 18.0). The path's slack by that script is +8.1 ps
block alone, against +16.6 ps in r31, and +13.7 ps flat in the pair.

