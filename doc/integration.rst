HYDRA-SME integration notes
===========================

The chip carries four ``hydra_sme`` instances, two for each plane of the
biplane C-arm. The two instances of a plane are abutted east to west as in
``hydra_pair``. The plane's pixel stream enters the west instance, passes
through it into the east instance and leaves the east instance unchanged,
and the west instance tells the east one which stent it has taken. The
block measures 289.818 x 181.980 um. These notes describe the design at
commit d5d8f4d as signed off by run r35, and name figures of earlier
releases as such. The current release is release 1.2 (commit 6e95618, run
r32), which differs from this design in the AXI4-Lite slave. This document
gives what the chip must provide and what it may rely on. Ports
and registers are defined in the HYDRA-SME interface specification, and
the function in the HYDRA-SME specification.

Every figure names the run of the runs table or the make target that
prints it.

Hand-off views
--------------

``make handoff`` brings the final layout up to date (``make final``),
copies its views, writes the constraints of each mode from those copies and
adds a manifest. The result is the folder ``build/handoff/hydra_sme``, which
is rebuilt whole each time. The target fails if any view is missing or
empty, or if the final layout changes while its views are copied. Nothing
in the folder is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - file
     - content
     - made by
     - checked by
   * - ``hydra_sme.gds``
     - layout merged with the kit's cells, with empty SRAM cells
     - ``make final``
     - block and pair sign-off, run r35
   * - ``hydra_sme.lef``
     - abstract with outline, pins, M9 supply straps and obstructions
     - ``make final``
     - ``make pin-match`` and the pair's routing, run r35
   * - ``hydra_sme_slow.lib``, ``hydra_sme_typical.lib``,
       ``hydra_sme_fast.lib``
     - timing models at SS, TT and FF, functional mode
     - ``make final``
     - ``make liberty-accuracy``, run r35
   * - ``hydra_sme.v``
     - final netlist
     - ``make final``
     - ``make check-final`` (scan shift, reset from an unknown state),
       run r35
   * - ``hydra_sme.slow.spef``, ``hydra_sme.typical.spef``,
       ``hydra_sme.fast.spef``
     - extracted parasitics
     - ``make final``
     - flat timing in ``make liberty-accuracy`` and ``make flat-pair``,
       run r35
   * - ``hydra_sme_func.sdc``, ``hydra_sme_shift.sdc``
     - standalone constraints, one file for each mode
     - ``make handoff``
     - ``make handoff``
   * - ``hydra_sme.pins``
     - pin-order file
     - ``make final``
     - ``make pin-match``
   * - ``hydra_sme.scan_chains``
     - scan chain order
     - ``make final``
     - ``make check-final`` (scan shift), run r35
   * - ``hydra_sme.registers.tsv``
     - register record: the fate of every register bit of the RTL and the
       polarity that its flip-flop stores (section Registers)
     - ``make synth``
     - ``make equiv-final``, run r35
   * - ``MANIFEST``
     - size, SHA-256 and origin of every file above
     - ``make handoff``
     -

The back end writes the netlist, the parasitics, the abstract, the
pin-order file and the scan chains in one session after the repair on
extracted wires. The kit has one set of extraction rules, so the three
SPEF files hold the same parasitics under each corner's name. The GDS is
merged from the final DEF with the kit's cell layouts. The kit has no
layout for the SRAM macros, so their cells stay empty. The abstract shows
the drawn shapes within 1.0 um of the outline, repeats each pin as an
obstruction on its layer and blocks every layer further in.

Each Liberty view is written in a session of its own, because with several
corners loaded every view would take the slow corner's clock-to-output
times. The views are written from the functional constraints without
``set_driving_cell``, which the model writer would otherwise count into
every arc. The SRAM macros have typical timing views only, and these serve
every corner. The clock pins of the views carry ``min_clock_tree_path`` and
``max_clock_tree_path``, so a clock tree builder of the chip can read the
block's insertion from them.

The MANIFEST starts with the design name, the commit of the work tree
(marked ``-dirty`` when tracked files differ from it) and the content stamp
of the final layout. A tab-separated table follows, with one row for each
file:

=========== ==============================================================
column      content
=========== ==============================================================
file        name in the hand-off folder
bytes       size
sha256      SHA-256 of the copy
target      make target that made the file
made_by     script, with the corner or mode where it has one
source      build file that was copied
=========== ==============================================================

Constraints for each mode
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's constraints take the mode from ``SIGNOFF_MODE`` (``func`` or
``shift``), hold ``scan_en`` by case analysis when ``SDC_TEST_PINS`` is
``held``, and count the port budgets from the mean clock arrival at the
registers through a procedure of the sign-off command. The hand-off files
need none of these. ``make handoff`` reads the constraints on the final
netlist with its parasitics at SS, TT and FF, with the mode set and the
test pins held as in sign-off, and writes them out as the timer holds them.
Every command then carries its values, port by port, and each port budget
counts from the clock pin of one register (``-reference_pin``), the one
nearest the mean arrival at every corner. A second session reads each
written file without the environment variables and without the
procedure. It must give the same worst and total slacks at every corner,
over all paths, from the inputs and to the outputs, or ``make handoff``
fails.

Written-out values were chosen over the sign-off procedure, because any
timer can read them and the chip team needs no part of the sign-off
command. The reference register belongs to this layout, and the files are
made again whenever the final DEF or SPEF changes. Note that sign-off reads
the constraints once for each corner and picks the register nearest the
mean at that corner, while a hand-off file names one register for all
three.

.. list-table::
   :header-rows: 1
   :widths: 10 14 56 20

   * - mode
     - clock
     - reference register (clock pin)
     - off the mean
   * - func
     - core_clk
     - ``u_peak_list.g_entry[2].peak[12]$_DFF_P_/CLK``
     - under 0.1 ps
   * - func
     - lite_clk
     - ``u_csr.u_lite_slave.s_axil_rdata[24]$_DFF_P_/CLK``
     - at most 1.5 ps
   * - shift
     - core_clk
     - ``u_peak_list.valid[2]$_DFF_P_/CLK``
     - at most 0.1 ps
   * - shift
     - lite_clk
     - ``u_lite_reset_sync.domain_q[1]$_DFF_P_/CLK``
     - at most 3.8 ps

``make handoff`` prints each register with its arrival and the mean at every
corner (on the layout of run r35).

The files belong with the final netlist and its parasitics. They set
propagated clocks, the driving cell ``BUFx2_ASAP7_75t_L`` on every input
and a load of 5 fF on every output (2 fF on the stream and sideband outputs
in ``func``), which stand for the block's surroundings when it is timed on
its own. They also set the OpenSTA variable
``sta_preset_clear_arcs_enabled``, which times the asynchronous clear to
output paths that hold valid and ready low during reset. Another timer
needs its own setting for those arcs. In chip-level timing with the
Liberty views these files are not needed.

Checks of the views
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - check
     - what it holds
     - result
   * - ``make liberty-accuracy``
     - every boundary slack of two abutted instances with the Liberty
       views within 10 ps of flat timing with the final netlist and SPEF,
       at SS, TT and FF
     - 0 of 1,512 boundary slacks beyond, worst 1.8 ps (run r35)
   * - ``make pin-match``
     - the pin-order file against the abstract, and every east stream and
       sideband pin against its west twin
     - 649 signal pins and 84 pin pairs, no fault (``make pin-match``)
   * - block sign-off
     - the whole sign-off run of ``hydra_sme``
     - ``SIGNOFF PASS``, 29 checks with the record compared, in ``make
       signoff`` (run r35)
   * - pair sign-off
     - the whole sign-off run of ``hydra_pair`` on the block's abstract,
       Liberty views and GDS
     - ``SIGNOFF OPEN`` (run r35). The pair's port budgets are open
       (design review, DR-13), and flat timing stands in (``make
       flat-pair``, every endpoint passes, run r35)
   * - ``make check-final``
     - clock trees, scan shift through all eight chains and reset from an
       unknown state on the final netlist
     - pass (run r35)

Each result names the run on which the check passed, or the target that
prints it for the views in the folder. A rebuilt layout must pass the
checks again before its views are handed off, and the layout stamp in the
MANIFEST tells which layout a folder holds. The hand-off constraints were
checked only by the comparison in ``make handoff``. Sign-off reads the
block's own constraints, not these files.

Pin-order file
--------------

``hydra_sme.pins`` is a tab-separated text file with a header line
``pin edge layer offset_um`` and one line for each pin shape:

=========== =================================================================
column      content
=========== =================================================================
pin         port name, with the bit in brackets (``m_axi_araddr[0]``)
edge        ``north``, ``south``, ``east`` or ``west``
layer       metal layer of the shape (``M4``, ``M5``, ``M9``)
offset_um   distance in um, three decimals, from the lower left corner of
            the outline to the centre of the shape, along x on the north
            and south edges and along y on the west and east edges
=========== =================================================================

Each signal pin has exactly one line. The supply pins ``VDD`` and ``VSS``
have one line for each M9 strap, with the edge nearest the strap's centre.
These lines are there for reference, since the straps run the whole height
of the block (Power). ``make pin-match`` requires every signal pin of the
file to exist in the abstract on the same edge and layer at the same offset
within 1 nm, and every signal pin of the abstract to be in the file.

Clocks
------

============ ========= ===========================================
clock        period    drives
============ ========= ===========================================
core_clk     937.5 ps  processing, streams, AXI4 manager, registers
lite_clk     1875 ps   AXI4-Lite slave, ``irq``
============ ========= ===========================================

lite_clk is divided by two outside the block from core_clk's source. Every
rising edge of lite_clk must reach the block's pin within 30 ps of the
coinciding rising edge of core_clk, at every corner. The constraints add
these 30 ps to the uncertainty of every path between the two clocks (58 ps
for setup, 38 ps for hold), and no larger offset is covered. The clock
pins of both instances of a plane must come from one point of the
distribution and be balanced, because the seam between the instances is
timed with their skew.

The chip's tree must balance each clock pin of the block against the chip's
own registers with the block's insertion delay. The port budgets count from
the mean arrival at the block's registers, so the mean is the figure to
balance. The figures below are printed by ``make clock-tree`` for the final
layout whose views ``make handoff`` packs.

======= ======== ========== =========== ========= =================
corner  clock    mean (ps)  insertion   skew (ps) registers
                            (ps)
======= ======== ========== =========== ========= =================
SS      core_clk 232.3      265.7       22.3      16,648
SS      lite_clk 236.5      256.2       3.5       103
TT      core_clk 180.0      206.2       18.9      16,648
TT      lite_clk 182.9      196.9       2.2       103
FF      core_clk 152.5      175.0       18.0      16,648
FF      lite_clk 154.8      167.7       4.0       103
======= ======== ========== =========== ========= =================

The skew across both clocks is 22.3 ps at SS, 18.9 ps at TT and 18.0 ps at
FF, and lite_clk's mean lies 4.3, 2.9 and 2.3 ps after core_clk's (``make
clock-tree``, run r35). The limits are 350 ps of insertion and 80 ps of
skew.

Each SRAM macro clock pin is driven by a clock gate of its own
(``ICGx8DC_ASAP7_75t_L``), which the select of that macro port enables. On
purpose, each pin is clocked ahead of the registers that drive the macro's
inputs. At SS the gates take 36.2 to 37.5 ps, and each pin arrives 22.7 to
51.5 ps before the earliest of its input registers. With the macro pins
counted, the insertion of both clocks is 265.7, 206.2 and 175.0 ps and
their skew 70.4, 61.5 and 58.2 ps at SS, TT and FF (``make clock-tree``, run
r35). The six flip-flops of the reset synchronizers that clear at once are
also clocked ahead on purpose. They lie 34.0 to 34.7 ps (core_clk) and 47.8
to 48.2 ps (lite_clk) before the mean at SS and are not in the table.

Port budgets
~~~~~~~~~~~~

Each budget is a share of the period of the port's clock, counted from the
mean clock arrival at the block's registers (HYDRA-SME implementation plan,
Timing budgets).

=========================== ========= ============= =============
ports                       mode      outside       inside
=========================== ========= ============= =============
stream and sideband         func      60%, 562.5 ps 40%, 375 ps
AXI4 manager                func      65%, 609 ps   35%, 328 ps
AXI4-Lite and ``irq``       func      50%, 937.5 ps 50%, 937.5 ps
scan and test ports         func      50%           50%
every port                  shift     40%, 4,000 ps 60%, 6,000 ps
=========================== ========= ============= =============

Between two abutted instances the sending side's 40% and the receiving
side's 40% leave 20% of the period, 187.5 ps, for the skew between the
instances and the seam.

Abutment
--------

The pins lie on the outline, with their offsets given by the pin-order
file.

====== ====== ===== ================== ========= ====================
edge   layer  pins  offsets (um)       pitch     width x depth (um)
====== ====== ===== ================== ========= ====================
west   M4     84    73.356 to 89.292   0.192 um  0.024 x 0.480
east   M4     84    73.356 to 89.292   0.192 um  0.024 x 0.480
south  M5     352   119.580 to 170.124 0.144 um  0.024 x 0.240
north  M5     129   168.684 to 187.116 0.144 um  0.024 x 0.240
====== ====== ===== ================== ========= ====================

The west edge holds the inputs ``s_pix_tdata[0]`` to ``[15]``,
``s_pix_tvalid``, ``s_pix_tuser``, ``s_pix_tlast``, ``s_side_tdata[0]`` to
``[63]`` and ``s_side_tvalid``, from north to south. The east edge holds the
outputs ``m_pix_*`` and ``m_side_*`` in the same order at the same offsets,
so two instances abut with each output on its input. The south edge holds
the AXI4 manager, and the north edge the AXI4-Lite slave, ``irq``, clocks,
resets, ``test_mode``, ``scan_en`` and the scan ports.

The block's own routing keeps these regions clear, so that the level above
can reach its pins:

============== ======== ================================ ======================================
edges          layers   clear region                     reason
============== ======== ================================ ======================================
west, east     V3, V4   0 to 0.30 um from the edge       the level above ends its M4 wires on the
                                                         outer part of the stream pins, and the
                                                         block enters them by a via on the inner
                                                         part
west, east     M4       0.48 to 0.78 um from the edge    no M4 end of the block's own lies near
                                                         the inner end of a stream pin
north, south   M4, M6   0 to 0.30 um from the edge       the level above enters the M5 pins by a
                                                         via from M4 or M6
============== ======== ================================ ======================================

At the seam between two instances the touching pins form each net. The pair
draws a 0.12 um M4 wire across the seam within the two pins of each of its
84 seam nets, so that extraction gives them parasitics. On its outer edges
the pair carries its M4 wire over the whole stream pin and 0.1 um past its
inner end into the clear M4 region. It must do so because the abstract
repeats each pin as an obstruction, and a wire ending on the pin would
leave obstruction corners inside the M4 end-of-line keep-out.

The outline is a whole number of sites (0.054 um) and rows (0.270 um). The
pair places the west instance 8.64 um from its lower left corner, the least
common multiple of the site, the row and every routing pitch, and the east
instance against it, both in orientation R0. ``hydra_pair`` measures
596.916 x 199.260 um with its margins.

Power
-----

The supply pins are the block's M9 straps, 3.2 um wide and 21.6 um apart
for each rail, from 1.071 to 180.909 um above the south edge. The VDD
straps are centred at 9.88 um from the west edge and every 21.6 um up to
269.08 um (13 straps), the VSS straps at 5.08 um and every 21.6 um up to
285.88 um (14 straps). M8 and M9 carry power only. The pair carries every
strap across its north and south margins to its own edge and uses the
straps themselves as its supply pins, so that the chip feeds each instance
where it draws.

The static IR-drop limit of 3% per rail is shared out between the levels:

====================== ======= =============================================
grid                   limit   measured
====================== ======= =============================================
block, below the bumps 2%      VDD 0.56% (3.89 mV), VSS 0.70% (4.93 mV), run r35
level above            1%      VDD 0.25% (1.77 mV), VSS 0.19%, ``hydra_pair``, run r35
====================== ======= =============================================

The block's drop was computed with the supply fed at bumps on its M9
straps, in rows at 25, 75, 125 and 175 um above its south edge, with VDD
and VSS alternating every 25 um along each row. Each bump is taken as three
points 4 um apart along its strap, under a 16 um pad. The worst drop of VDD
lies at a leaf buffer of core_clk's tree at (240.9, 143.4) um, and that of
VSS at the read FIFO at (182.5, 17.7) um (run r35).

====== ======================================================
rail   strap centres with bumps (um from the west edge)
====== ======================================================
VDD    31.48, 74.68, 117.88, 182.68, 225.88, 269.08
VSS    48.28, 91.48, 156.28, 199.48, 242.68
====== ======================================================

This bump map is an assumption of the block. A chip that feeds the block at
other places must analyse the drop again.

On the testbench's workload at TT the block draws 35.12 mW (run r35), as
does release 1.2 (run r32), against 35.96 mW in release 1.1 (run r26) and
61.76 mW in release 1.0.1 (run r24). Since release 1.1 each macro clock pin
toggles only in the cycles that select its port; release 1.2 drops the
registers that held the macros' inputs while idle, which saved nothing, and
has fewer cells:

============================== ============ ============ ============ ============
part                           1.0.1 (r24)  1.1 (r26)    1.2 (r32)    r35
============================== ============ ============ ============ ============
macros, Liberty                29.85 mW     3.82 mW      3.82 mW      3.82 mW
macros, requirements' estimate 17.80 mW     17.80 mW     17.80 mW     17.80 mW
clock tree                     4.63 mW      4.85 mW      4.51 mW      4.58 mW
registers                      6.79 mW      6.82 mW      6.53 mW      6.53 mW
logic                          2.69 mW      2.67 mW      2.47 mW      2.39 mW
block                          61.76 mW     35.96 mW     35.12 mW     35.12 mW
============================== ============ ============ ============ ============

The sign-off adds the requirements' estimates for IR analysis (1.8 mW a
line buffer, 3.0 mW a region macro, 1.0 mW the FIFO) to each macro's
Liberty power, so the figures above count the macros' current twice, and
the IR drop is computed at that power. The macros' power depends on how
often they are selected: on the workload a full-resolution line buffer is
selected in 2.2% of the time, a half-resolution one in 1.1%, a region macro
in 2.9% and each FIFO port in 37.6%; the FIFO's two clock pins draw
2.16 mW of the macros' 3.82 mW (run r26). ``make macro-power`` prints each
macro's figures, and ``runs/macro_power_r25.rst`` records them for run r25,
whose layout release 1.1 keeps. All macro figures are estimates: the views
are typical only.

Registers
---------

From release 1.2 a flip-flop may store the complement of its register's
RTL value, where that saves the inverter behind the scan flip-flop's only
output. 4,247 of the 16,757 flip-flops do so, and synthesis removed 292
constant or unused registers and merged 98 with their equals (register
record, run r35). The register record ``hydra_sme.registers.tsv`` gives,
for every register bit of the RTL, its
fate (``kept``, ``merged`` or ``removed``, with the constant or the twin),
the flip-flop instance, the pin that the netlist reads (QN), and the
polarity at that pin: ``inverted`` where the flip-flop stores the RTL value,
``same`` where it stores the complement.

An equivalence run that pairs registers by name must take the record's
polarity, or it will find those flip-flops inverted. A scan pattern that
loads or reads a state of the RTL, such as a configuration register, must
go through the record, since a chain shifts what the flip-flops store. The
registers within two gates of an output port, and those that a macro input
reads directly, store their RTL values, so clock-to-output, the Liberty
views and the hold paths across the pair's seam are as in release 1.1.

Resets
------

============ ====== =================== ==========================================
reset        active minimum length      clears
============ ====== =================== ==========================================
core_rst_n   low    16 core_clk cycles  every core_clk flip-flop, the registers,
                                        hypotheses and peak list among them, and
                                        sets the load flag
lite_rst_n   low    8 lite_clk cycles   the AXI4-Lite slave and ``irq``
============ ====== =================== ==========================================

Both resets are asynchronous and must be held for their minimum length with
both clocks running. At power-up both are asserted, and they may be
released in either order. An access held on the AXI4-Lite port from the
first cycle after a reset is accepted once both domains are out of reset,
so software programs the block after both have been released. A reset
reaches the domain's flip-flops at the second rising edge of its clock
after it falls, and the domain leaves reset at the second rising edge after
it rises.

core_rst_n is the AXI4 manager's ARESETn. From the moment it falls, the
stream, sideband and AXI4 valid and ready outputs are low and the AXI4-Lite
ready outputs are held low. A core reset alone abandons outstanding AXI4
transactions, so the frame-store socket must be reset with the block. An
AXI4-Lite access that the slave registered before core_rst_n falls is
performed before the reset reaches the core domain and ends with its usual
response. After a core reset the processing starts again at the next
frame's ``tuser``. Both instances of a plane must leave core reset in the
same cycle, as the pair's shared reset ensures. Otherwise the frame counts
in their sideband words differ and the east instance waits for each
upstream word until the timeout.

The assertion must reach the valid and ready outputs within one period of
their clock less the output's budget, 328 ps for the AXI4 outputs in
``func``. The reset's fall is asynchronous, so the outputs are low from
the first rising edge that comes at least this bound after it.

The block's constraints keep 70 ps of each reset bound for the level
above, and time the rest from the block's reset pin, with a
BUFx2_ASAP7_75t_L driving the pin and 5 fF on each output. The block
meets it with 8.1 ps to spare at SS (``make reset-budget``, run r35), and
the sign-off reads 5.8 ps. The share
covers the level above's part of the path: from its reset port to the
block's pin, and from the block's output pin to its own output port.

In the pair each reset port drives one BUFx12f for each instance, beside
the port, and each branch runs 145 um to the instance pin on wide wires
(0.16 um on M6 and M7, 0.12 um on M4 and M5). Every output leaves through
a BUFx6f. With the block's Liberty view at SS, the pair's part of the
worst path takes 68.00 ps of the 70 ps: 45.92 ps to the instance pin and
22.08 ps from the instance's output pin to the port (``make reset-budget``,
``runs/reset_budget_r35.rst``). Inside the pair the block's path
takes 7.3 ps more than alone up to its synchronizer, on the slower edge of
the branch, and 5.8 ps less at its output buffer, which drives the pair's
buffer instead of 5 fF. Flat timing meets the bound by 13.74 ps at SS
(run r35), and the pair's sign-off reads it at +16.6 ps with the block's
Liberty view (run r26). That sign-off figure is low, since its extraction takes the
wide branches for minimum-width wires (2.0 kOhm against 0.5 kOhm for each
branch in run r26). ``lite_rst_n`` and the AXI4-Lite ready outputs are
bounded by a lite_clk period and meet it by more than 600 ps.

The pair's constraints count the bound from the pair's reset ports and
keep no share for the chip. The chip's reset distribution must therefore
meet two conditions at each pair's ``core_rst_n`` port:

- It drives the port no slower than the constraints' driving cell, a
  BUFx2_ASAP7_75t_L into the port's 4.9 fF (a 27 ps edge at SS), since
  the port buffers were timed on that edge.
- The fall reaches the port no later than it reaches the AXI4 slaves that
  share ARESETn, the frame-store socket among them, or later by at most
  the pair's margin of 13.7 ps at SS (flat, run r35). The bound counts from the pair's
  port, while a slave holds its own interface in reset from the moment
  the fall reaches it, so every picosecond that the pair's port lags
  comes off that margin.

A chip whose distribution cannot hold that skew times the assertion from
its own reset source and leaves the pair a share of the bound, as the
block leaves one to the pair. ``lite_rst_n`` has the same two conditions
toward the AXI4-Lite masters, with a margin of more than 600 ps.

A lite reset alone leaves the configuration and the processing untouched.
The response of an access in flight is lost, although the access itself is
performed once. In test mode both resets act as in function (Scan).

Scan
----

Every flip-flop but the ten of the reset synchronizers lies on one of eight
chains. The lengths are those of ``hydra_sme.scan_chains`` as written by
``make final``. ``make check-final`` shifted through all eight chains on
run r35. The chains hold 1,530 flip-flops fewer than in release 1.1, the
input-holding registers and the constant and equal registers that
synthesis now removes among them, and were stitched again.

======== ======== ======== ==========
chain    clock    length   inversions
======== ======== ======== ==========
0        core_clk 2,378    2,378
1        core_clk 2,378    2,378
2        core_clk 2,378    2,379
3        core_clk 2,378    2,378
4        core_clk 2,378    2,378
5        core_clk 2,378    2,378
6        core_clk 2,378    2,378
7        lite_clk 101      101
======== ======== ======== ==========

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

The scan flip-flops have only an inverted output, so every flip-flop
inverts, and an inverter between two flip-flops adds one more inversion.
The value at ``scan_out`` therefore depends on the chain's length and the
inversions along it. Each chain in the file starts with a line ``chain N
length L inversions I``, followed by one line for each flip-flop from
``scan_in`` to ``scan_out``, with its instance name and the number of
inversions from ``scan_in`` up to and including it. A chain shifts what the
flip-flops store, which for some registers is the complement of their RTL
value (section Registers).

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz, the shift-mode period of the constraints (10,000 ps). Every port
then has 40% of the period outside the block. Clock gates pass the clock
while ``scan_en`` is 1, and ``test_mode`` holds the reset port gates open,
so the ports follow their registers. In function both inputs must be 0. The
constraints cover function and scan shift only.

Plane pair
----------

Both instances see the same frames, which the west instance passes to the
east one three cycles later. Software sets CTRL.FIRST_OF_PLANE in the west
instance only. The pair's own sideband input reaches the west instance,
which does not use it while FIRST_OF_PLANE is set, and the pair's sideband
output carries the east instance's word.

When its tracker ends, an instance sends one word on ``m_side_tdata`` with
``m_side_tvalid`` high for one cycle:

======= =========================================================
bits    field
======= =========================================================
14:0    marker A, x (Q11.4)
29:15   marker A, y
44:30   marker B, x
59:45   marker B, y
60      pair found
63:61   frame index modulo 8
======= =========================================================

The east instance keeps the latest word received. After its centroids it
waits for a stored word whose frame index equals that of its own frame, or
for UPSTREAM_TIMEOUT + 1 cycles of core_clk, after which it sets
STATUS.UPSTREAM_TIMEOUT. A word that arrives in the last of these cycles is
still taken. With a matching word whose pair bit is set, every peak within
RADII.EXCL pixels of either upstream marker is left out of pairing. After
a timeout, or for a word with the pair bit clear, nothing is excluded.

UPSTREAM_TIMEOUT must exceed the time the west instance needs from its last
pixel to its word, about 2,000 cycles by the estimate of the HYDRA-SME
implementation plan (Rate and latency), plus the three cycles by which the
east instance's frame ends later. Both instances must also be enabled
(CTRL.ENABLE) for the same frames, because each counts only the frames it
processes, and a difference in the frame index makes every wait end in the
timeout.

Frame-store socket
------------------

The AXI4 manager reads the tracked frame from FRAME_BASE with FRAME_STRIDE
bytes between rows and writes the region (64 rows of 256 bytes) to
REGION_BASE, which must be aligned to 256 bytes. The region must not
overlap the frame, because the order of the block's reads and writes is
free. Every transfer is 16 bytes a beat, INCR, with ID 0 and all strobes
set. Reads are one or two beats, row writes 16 beats, and no burst crosses
a 4 KB page. The manager keeps at most 128 reads outstanding and needs read
data in order. ``rready`` and ``bready`` stay high out of reset.

=============================================== ================= ======================
figure                                          value             source
=============================================== ================= ======================
socket's share of the period, each way          65%, 609 ps       constraints, func
read latency covered                            120 cycles        HYDRA-SME specification
write-back after a frame's last pixel, limit    40,000 cycles     HYDRA-SME specification
write-back after a frame's last pixel, measured 18,858 cycles     sign-off bench, run r26
=============================================== ================= ======================

The limit of 40,000 cycles holds for a socket that accepts a request and
returns a beat every cycle with at most 120 cycles of read latency.

Estimates
---------

These figures rest on estimates rather than on the kit:

- The SRAM macros have typical timing views only, which serve SS and FF as
  well, with 10% on-chip variation instead of 5%. Every timing figure that
  involves a macro, the Liberty views among them, rests on these views.
- The SRAM macros have no layout in the kit. Their cells are empty in the
  GDS, so DRC, LVS and extraction do not see inside them.
- The SRAM power is the Liberty internal power plus 1.8 mW for each line
  buffer, 3.0 mW for each region macro and 1.0 mW for the FIFO. The block's
  power and both IR-drop figures rest on it.
- The bump map is assumed (Power).
- The back end's 2,000 cycles before the sideband word are an estimate of
  the implementation plan (Plane pair).
