HYDRA-SME implementation plan
=============================

HYDRA-SME is hardened once as the flat block ``hydra_sme`` on ASAP7, with
nine SRAM macros, and placed four times on the chip. The plane pair
``hydra_pair`` holds two hardened instances abutted east to west. This
document gives the clocking, the budgets, the floorplan and the derivation
of the main sizes and margins. The function is defined in the HYDRA-SME
specification and the ports and registers in the HYDRA-SME interface
specification.

Clocking
--------

============ ========= ========== =============================================
clock        period    source     use
============ ========= ========== =============================================
core_clk     937.5 ps  port       processing, streams, AXI4 manager, registers
lite_clk     1875 ps   port       AXI4-Lite slave, irq
============ ========= ========== =============================================

The core clock is four times the detector link's pixel rate, so one pixel
every four cycles gives 266.7 Mpixel/s, which serves a 2048 x 2048 detector
at 60 frames/s with about a million cycles of blanking a frame. lite_clk is
divided by two outside the block from core_clk's source. Both clocks are
created on their ports with aligned rising edges and timed together, so the
AXI4-Lite hand-over needs no synchronizer. The divider can place lite_clk's
edge up to 30 ps from core_clk's at the pins, so paths between the clocks
carry 30 ps more uncertainty for setup and hold. The two trees are balanced
against each other, because every transfer between them is timed with their
skew.

In scan shift both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are
1, and every port has 40% of the period outside the block.

Since release 1.1 each macro clock pin has a clock gate of its own in the
macro's wrapper (``macro_clock_gate``, an ICGx8DC), enabled by that port's
chip enable, so that a macro's clock pin toggles only in the cycles that
select it: the ten pins are the six line buffers, the two region macros and
the FIFO's write and read ports. The gates pass the clock on ``scan_en`` in
shift mode, as every other gate does; the macros' contents are not part of
the scan test. Register banks keep their clocks as released (section
Release 1.1). The registers that release 1.1 added in front of the macros,
with their 15 gates, are gone again in release 1.2.

Timing budgets
--------------

The targets apply at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% on-chip variation on cells and nets and 10% on the macros, whose
Liberty views are typical only.

=========================== ========== ========== ============= ============
interface                   outside    inside     inside (ps)   uncertainty
=========================== ========== ========== ============= ============
stream and sideband         60%        40%        375           28 / 8 ps
AXI4 manager                65%        35%        328           28 / 8 ps
AXI4-Lite and irq           50%        50%        937.5         28 / 8 ps
core_clk to lite_clk        \-         \-         \-            58 / 38 ps
scan shift, every port      40%        60%        6,000         28 / 8 ps
=========================== ========== ========== ============= ============

The requirements give the stream and sideband 40% of the period each way.
The block keeps its own side of each boundary within 40%, and the
constraints give the outside 60%. Between two abutted instances the
sending side's 40% and the receiving side's 40% leave 20% of the period,
187.5 ps, for the skew between the instances and the seam. Port budgets
count from the mean clock arrival at the registers, as the chip will time
them, so the block's insertion delay does not eat into them.

The AXI4 port has 328 ps inside the block, so every channel has a register
slice at the south pins with no logic between pin and flip-flop but the
reset gate on valid and ready outputs, and the 128-bit data reaches the
warp and the region in the next cycle. The stream and sideband registers
also sit at their pins. Every macro output is registered, and every
multiply-add is split over two stages, so that the Hessian fits the period
with SLVT cells on at most 35% of all cells.

A macro clock gate's enable must settle before the gate's own clock edge,
which comes the gate's delay (about 40 ps at SS) before the macro's clock
pin. The line buffers' chip enables are registers, decided one cycle
earlier; the region macros' and the FIFO's are decided in their cycle from
registers, and their gates' enables are timed as clock-gating checks with
the rest.

A reset's assertion must reach the valid and ready outputs within one
period of their clock less the output's budget, counted from the reset
pin. The block keeps 70 ps of that bound for the level above, whose reset
buffers, branches to the block's pin and output buffers it covers, and
meets the rest itself, 258 ps for the AXI4 outputs.

Clock trees
-----------

Both clock pins enter at the north edge, in the gap between the two macro
groups. A trunk takes both clocks to the block's centre, from which balanced
trees reach every register within 350 ps of the clock pin and within 80 ps
of skew. Every macro input needs 50 ps of hold in the kit's model, which
would take about 4,000 delay cells over the 1,504 macro inputs, so the
macros' clock pins are taken from the tree about 40 ps ahead of the
registers around them, and the macro paths' setup slack pays for it.

Since release 1.1 a macro's clock pin is driven directly by its clock gate,
which stands beside the pin and drives nothing else, so that no buffer adds
to the clock path that the macro does not share with its input registers.
The tree builder leaves the gates' clock pins off the tree; each is then
taken from the tree net that brings the macro's pin nearest 40 ps ahead of
the registers, counting the gate's delay, and the clock tree check reports
each pin against the registers that drive its macro's inputs.

Memories
--------

================== ===== ============== ===================================
macro              count size (um)      use
================== ===== ============== ===================================
fakeram_256x128    4     16.72 x 84     one full-resolution line each
fakeram_256x128    2     16.72 x 84     two half-resolution lines each
fakeram7_256x256   2     33.25 x 84     region accumulator, rows 0-31 and
                                        32-63
fakeregfile_128x64 1     8.36 x 33.6    warp read FIFO, 1R1W
================== ===== ============== ===================================

A line-buffer word holds eight 16-bit pixels, so each full-resolution
macro sees one read and one write every 32 cycles. Half-resolution lines
are at most 1,024 pixels, 128 words, so two fit in one macro. A region row
is 128 pixels of 16 bits, eight 256-bit words. The FIFO entry holds one
read's destination, fractions and beat layout. The macros' area is
14,294 um2.

Release 1.1 gave every macro input registers of its own, loaded only in a
cycle that selected the macro, so that the inputs held their last value
while it was idle. The macros' input power was 0.007 mW with and without
them (power by macro, runs r24 and r25), so release 1.2 removes them, and
the macros take their address, write enable and write data from the
shared registers of release 1.0.1 again. A macro's read data hold while it
is not selected, so its gated clock changes no value that the logic reads,
and no macro's contents, read data or timing change.

Floorplan
---------

The outline is a rectangle of 1.6:1, sized at the first synthesis so that
standard cells and macros fill 53% of the core, and fixed at RTL freeze::

    core area  = (cell area + macro area) / 0.53
    core width = sqrt(1.6 x core area)        core height = core width / 1.6

All nine macros but the FIFO lie along the north edge, in R0 or MY so that
their pins face the logic that uses them, with a channel in front of every
pin edge for that macro's registers and hold buffers. The six line buffers
stand north-west above the front end, and the two region macros north-east
above the warp and region logic. The FIFO stands on the south edge beside
the AXI4 pins. The north edge keeps a gap between the two macro groups for
the AXI4-Lite, clock, reset, scan and interrupt pins. The AXI4 pins are on
M5 along the middle of the south edge, under the warp. The stream and
sideband pins are on M4 in a band below the macro row, at the same offsets
on both edges, and the pass-through runs in that band, where no macro lies
between the west and east pins. The tracker and pairing occupy the middle
of the block. Signals route on M1 to M7; M8 and M9 carry power.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, M8 straps
every 5.4 um and M9 straps of 3.2 um every 21.6 um. M8 and M9 carry power
only, and the supply pins are the M9 straps. The macros are strapped on M5
across their M4 supply pins, every 2.16 um over the memories and every
1.08 um over the FIFO, and each macro strap is stacked up to M8 where the
two cross. The macros drew about three quarters of the block's power in
release 1.0.1, because their Liberty views' internal power is counted in
addition to the estimates below; with their clocks gated (release 1.1) they
draw 60%, nearly all of it the estimates, and the FIFO draws the most for
its area. The dense M8
straps and the FIFO's own straps carry that current up to M9 close to where
it is drawn.

The static IR-drop limit of 3% per rail is shared out between the levels:
2% for the block's own grid and 1% for the pair's, since their drops add.
For IR analysis each line buffer draws 1.8 mW, each region macro 3.0 mW and
the FIFO 1.0 mW (estimates). The block's drop is computed with the supply
fed at bumps on its M9 straps, assumed in rows 50 um apart with the two
rails alternating along each row, so that each rail's bumps stand about
50 um apart (integration notes, Power).

Size
----

The first estimate was about 55,600 placed cells with 16 hypotheses, of
which the tracker takes about 1,100 a lane. The hypothesis count is the
parameter ``N_HYP`` (8 to 24), set from the first synthesis so that placed
cells, with the buffers that layout adds, come nearest 50,000. The first
synthesis counted 84,813 cells at 16 hypotheses and 70,433 at 8, so
``N_HYP`` is 8.

The synthesized block has 66,740 cells, 16,757 registers and 24,608.3 um2
of area, of which 14,034.6 um2 are the nine macros (``make unit-size``, run
r35); the table below gives it by unit. Release 1.0.1's synthesis had
69,943 cells and 17,032 registers with every register storing its RTL
value, and release 1.1's 72,623 cells and 18,287 registers with the
input-holding registers. Each combinational cell is counted with
the unit whose register and macro inputs its cone reaches, or the unit
with the most of them where it reaches several.

===================== ========= ================ ======= ======= =========== ===========
unit                  registers output inverters other   all     cell area   macro area
                                                 cells   cells   (um2)       (um2)
===================== ========= ================ ======= ======= =========== ===========
reset synchronizers          10                9       7      26         4.5         0.0
u_stream_port               188              149     122     459        73.2         0.0
u_csr                     1,132              217     767   2,116       436.0         0.0
u_backend_ctrl              100               51      88     239        39.6         0.0
u_line_buffer             1,218              290     742   2,250       468.0     8,255.6
u_window                    747              622   1,604   2,973       467.6         0.0
u_hessian                 1,786              756   9,651  12,193     1,766.5         0.0
u_peak_list               5,411            1,297   7,913  14,621     2,599.8         0.0
u_pairing                 2,184            1,240   4,905   8,329     1,281.8         0.0
u_tracker                 2,053            1,343  13,006  16,402     2,330.3         0.0
u_warp                      899              372   2,879   4,150       626.2       275.2
u_region                    695              451   1,137   2,283       352.0     5,503.8
u_axi_port                  334              217      99     650       124.2         0.0
port logic                    0                0      49      49         3.9         0.0
total                    16,757            7,014  42,969  66,740    10,573.7    14,034.6
===================== ========= ================ ======= ======= =========== ===========

"Other cells" include the macros and the 285 clock gates. The output
inverters follow registers whose true value the logic reads: ASAP7's scan
flip-flops have only an inverted output. Synthesis stores the complement
of 4,247 registers where that saves the inverter, removes 292 constant or
unused registers and merges 98 with their equals (run r35, section
Release 1.2).

Layout adds cells at each stage (``make layout-cells``, run r35). The
final layout holds 74,635 standard cells without taps, fill and macros.

================================ ======== ============
kind                             cells    area (um2)
================================ ======== ============
logic from synthesis               41,719      5,203.8
register output inverters           6,630        308.2
registers and clock gates          17,042      6,188.6
clock tree                          1,026        265.4
port buffers                          591         43.1
setup and slew repair               4,691        417.2
hold cells                          2,723        222.5
taps and ties                       6,601        195.6
================================ ======== ============

Placement adds 4,004 repair cells and removes 828 logic cells; the clock
tree stage adds the trees, the port buffers and 1,466 hold cells; global
routing 1,183 more hold cells and 594 repair cells, and the repair on
extracted wires 74 hold cells. Of the hold cells 1,210 serve register
data inputs straight from a register, 659 come straight from input ports
other than the AXI4-Lite ones (560 of them from ``m_axi_rdata``), 352
serve scan inputs, 163 the AXI4-Lite inputs and 62 the macro inputs. The
tables of release 1.1 are in ``runs/eighth_signoff.rst``.

Most hold cells once served scan inputs. A scan input is driven by the
flip-flop before it in the chain, so its hold slack is set by the skew
between the two, not by logic. The chains were first stitched by location
after placement, so a link crossed from one clock leaf to another in 9,507
of 17,014 links, and layout added 7,248 hold cells, 4,992 of them on scan
inputs (run r13). The chains are now ordered again once the tree is built:
each core_clk chain takes a vertical strip of clock leaves, runs
through one leaf after another, and within each 45 um zone of the strip
from late leaves to early ones. A chain then changes leaf 83 to 142 times
and goes to a later leaf only where it enters the next zone, by 13.7 ps at
most at FF.

========================= ============= ============= =============
figure                    r13           r16           r21
========================= ============= ============= =============
hold cells                7,248         3,109         3,015
hold cells on scan inputs 4,992         405           368
hold cell area            585.2 um2     260.4 um2     254.4 um2
placed cells              86,035        81,858        79,743
utilization, final        54.4%         53.6%         53.4%
========================= ============= ============= =============

The function needs 66,740 cells at synthesis with eight hypotheses, of
which 7,014 are register output inverters and 16,757 are registers (run
r35), and layout adds clock trees, repair and hold cells. The planned size
is therefore about 80,000 placed cells, the figure that the README's row
reads against, beside the requirements' estimate of 50,000; run r35 places
74,635. No logic was added or removed to change the count.

The outline was sized from the first synthesis. The standard cells took
10,682 um2 then. With 0.073 um2 more for each of the 17,032 scan
flip-flops, 10% for layout buffers and the 14,294 um2 of macros, 53%
utilization gives a core of 287.658 x 179.820 um and a die of
289.818 x 181.980 um.

RTL freeze is declared at commit 1f12639, with this outline: a die of
289.818 x 181.980 um and a core of 287.658 x 179.820 um. After freeze an
RTL change needs a reason from a report, a review or a failing test.

Rate and latency
----------------

The pass-through takes three cycles (input register, one stage, output
register), within the four allowed. After a frame's last pixel the back end
needs about 2,000 cycles before the warp starts, and the second instance of
a plane waits about 2,000 more for the first one's sideband word. The warp
issues 16,384 reads of 1.125 beats on average, about 18,400 cycles at one
beat a cycle, and the last row's write-back adds about 100. The region is
therefore written back about 22,500 cycles after the last pixel, against
the limit of 40,000, for a socket that accepts a request and returns a beat
every cycle with up to 120 cycles of latency.

Release 1.1: macro clocks and inputs held when idle
---------------------------------------------------

Release 1.0.1 draws 61.76 mW on the testbench's workload (block sign-off
power report, run r24). The nine macros take 47.65 mW of it: 17.80 mW is
the requirements' estimate for IR analysis, which the sign-off adds to each
macro, and 29.85 mW is their Liberty power, 28.68 mW of which the ten macro
clock pins draw, since the macros' views charge 1.345 pJ on each edge at a
clock pin, selected or not. The standard cells draw 14.11 mW. A
full-resolution line buffer is selected in 2.21% of the workload's time, a
half-resolution one in 1.10%, a region macro in 2.94% and each FIFO port in
37.63% (``runs/macro_power_r24.rst``).

========================================= ================================ ====================================
change                                    where                            effect
========================================= ================================ ====================================
each macro clock pin behind a clock gate  the macro wrappers (lb_ram,      a macro's clock pin toggles only in
of its own, enabled by that port's chip   region_ram, fifo_ram), with the  the cycles that select it
enable                                    macro_clock_gate wrapper
address, write enable and write data      the registers that drive each    no input changes while a macro is
change only in a cycle that selects the   macro's inputs, loaded through   idle
macro, and hold their last value          clock gates enabled by the same
otherwise                                 selects
========================================= ================================ ====================================

Register banks keep their clocks as released. A new gate on a bank would
have to take its domain's synchronized reset into its enable, since every
register is cleared synchronously with the clock running (design review
DR-17); that is left for a later release. The registers added in front of
the macros hold no reset and no control state.

The contents, read data and cycle of access of every macro stay as they
are, so nothing changes at the block's ports and the testbench stays as
released. Each gate drives its macro's clock pin directly and is sized for
the pin's 25 fF (ICGx8DC, 35 to 46 ps at SS), so that the clock path that
the macro does not share with its input registers grows by the gate alone
(DR-18). Its enable settles before its own clock edge: the line buffers'
enables are registers, and the region's and the FIFO's are timed as
clock-gating checks.

The targets are the macros' power within the requirements' estimate of
17.8 mW, the block's power at most half of release 1.0.1's (30.9 mW), the
standard cells' no higher than release 1.0.1's 14.1 mW, and every other
requirement and sign-off result of release 1.0.1 kept, with +10 ps of
setup at SS and +5 ps of hold. The sign-off's macro figure cannot meet the
first target: the estimate alone is 17.80 mW, and the macros' Liberty
leakage of 1.16 mW comes on top of it. The block's target falls with it,
since the standard cells would have to draw at most 9.3 mW. The runs and
the attempts are in ``runs/seventh_signoff.rst`` and ``runs/release.rst``.

Release 1.2: area recovery
--------------------------

Release 1.1 places 85,661 cells, 13,908 um2 of standard cells with taps,
in the outline fixed at RTL freeze. Four kinds of cell serve no function
of their own, or more than their function needs: the 1,296 registers that
hold the macros' inputs while idle, which save nothing (section Memories);
8,767 register output inverters, since synthesis keeps every register's
polarity and ASAP7's scan flip-flops have only an inverted output; 4,515
hold cells, after release 1.1 raised the hold repair margin for every
endpoint to lift the AXI4-Lite inputs at FF; and 7,689 setup and slew
repair cells, 3,266 of them on the tree of ``scan_en``
(``runs/eighth_signoff.rst``).

================================== ================== ===========================================
change                             where              effect
================================== ================== ===========================================
the input-holding registers, their line_buffer,       the macros take their inputs from release
gates and muxes are removed; the   region, warp       1.0.1's shared registers; their clock pins
ten macro clock gates stay                            still toggle only when selected
a register may store the           synthesis          register output inverters fall from 8,883
complement of its RTL value                           to 6,962 at synthesis
registers read directly by a macro synthesis          no macro input loses its inverter, so the
input, and registers at the output                    macros' 50 ps hold takes no new delay cells,
ports, keep their polarity                            and the ports' timing stays as released
release 1.0.1's hold repair        flow               release 1.1's margin raise is undone; the
margins, with 7 ps at global route                    AXI4-Lite inputs get their margin alone
and 6 ps in the ECO for the
AXI4-Lite inputs
no setup repair from ``scan_en``   layout             the largest cause of repair buffers goes;
in the layout's view               constraints        sign-off holds ``scan_en`` in both modes
================================== ================== ===========================================

A register that stores its complement clears to one where its RTL value
clears to zero, so its synchronous reset takes an OR in place of an AND.
Removing an inverter between two registers, or between a register and a
macro input, shortens that path's hold slack by one inverter's delay. The
registers that a macro input reads through buffers and inverters alone are
therefore named to synthesis, vector by vector, and keep their polarity.
Naming also the registers of direct paths that took hold cells saved fewer
hold cells' area than the logic it cost, so those keep the polarity that
synthesis chose. The registers that drive output ports keep release 1.1's
polarity and inverters, so clock-to-output at every port, the Liberty views
and the hold paths across the pair's seam stay as released; synthesis keeps
them so itself, and a check after synthesis fails if one stores its
complement.

The sign-off's register-by-register comparison with the RTL cannot pair a
complemented register, nor one whose next state reads one. Every unit is
listed under ``[[retimed]]``, and ``make signoff`` proves the routed
netlist, ECOs included, equal to the RTL with the equivalence tool and the
synthesis register record (HYDRA-SME verification, section Registers that
store their complement). A scan chain shifts what the flip-flops store, so
a pattern that loads or reads a state of the RTL goes through the register
record, which is handed off with the netlist.

Nothing changes at the block's ports or in the testbench, and no macro's
contents, read data or timing change. The outline stays as fixed at RTL
freeze, so the final utilization falls with the area.
