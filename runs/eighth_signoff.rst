Release 1.2: area recovery (r27 to r31)
=======================================

Why
---

Release 1.1 (run r26) places 85,661 cells, 13,908.2 um2 of standard
cells by the sign-off's cell area, against the requirements' estimate of
about 50,000 cells and the plan's corrected 80,000. Its own records show
where the cells beyond the function come from. The macros' input power is
0.007 mW in release 1.0.1 and in release 1.1 (power by macro, runs r24 and
r25), so the 1,296 registers that release 1.1 put in front of the macros
save nothing, and their removal is the RTL change of this release.

Release 1.1 by kind
-------------------

``make layout-cells`` on the final layout of run r26. Registers count with
the clock gates; the sign-off's placed cells are these less the 6,390
taps of the floorplan.

========================== ======== ========== =====================================================
kind                       cells    area (um2) source
========================== ======== ========== =====================================================
logic from synthesis         44,059    5,418.7 of it the input-holding registers' muxes and 15 gates
register output inverters     8,767      390.9 synthesis keeps each register's polarity, and the
                                               scan flip-flops have only QN
registers and clock gates    18,590    6,750.1 1,296 of them hold the macros' inputs
clock tree                    1,080      281.1
port buffers                    594       43.3
setup and slew repair         7,689      642.0 3,266 of them, 276.6 um2, on the tree of ``scan_en``
hold cells                    4,515      366.0 the margin raised for every endpoint
taps and ties                 6,755      202.3
========================== ======== ========== =====================================================

Hold cells by endpoint class and by the stage that placed them, with the
margin that stage repaired to. A hold cell whose fan-in reaches an input
port counts with the port; direct means through buffers and inverters
alone.

================================= ===== ===== ========= ===== ===== ==========
class                             tree  route eco shift eco   total area (um2)
================================= ===== ===== ========= ===== ===== ==========
margin (ps)                       5     7     6         6
register data, direct             539   571   448       21    1,579 126.6
logic inputs                      585   474   18        1     1,078 89.1
input ports, direct               718   116   6         1     841   68.8
scan data (shift)                 99    268   91        6     464   35.5
register data, through logic      30    175   21        5     231   18.5
AXI4-Lite inputs, direct          111   5     23        1     140   12.8
macro inputs, direct              0     105   0         0     105   7.8
AXI4-Lite inputs, through logic   34    24    4         0     62    5.5
others                            7     8     0         0     15    1.3
total                             2,123 1,746 611       35    4,515 366.0
================================= ===== ===== ========= ===== ===== ==========

Setup and slew repair cells by cause and by the stage that added them. The
resizer names every timing repair buffer alike, so the step that added a
cell is read from its instance number against the stage's design repair
cells, whose numbers come in the order the steps ran; no cell of the
capacitance, fanout or long wire kinds was placed.

======================================== ===== ===== ===== ===== ==========
cause                                    place tree  route total area (um2)
======================================== ===== ===== ===== ===== ==========
setup (buffers)                          541   3,161 487   4,189 318.5
timing-driven placement's design repair  2,667 0     0     2,667 234.0
setup (rebuilt logic)                    0     427   373   800   86.5
slew                                     10    23    0     33    3.1
total                                    3,218 3,611 860   7,689 642.0
======================================== ===== ===== ===== ===== ==========

By the net they sit on, the 7,011 repair buffers and inverters stand on
nets driven by an input port (3,298 buffers on 15 nets, 278.9 um2), by a
logic gate (1,878), by a register (1,167) and by a register output
inverter (668); 4,278 of them sit on 158 nets with a fanout over 64. One
net, ``scan_en`` (18,580 loads: the scan flip-flops and the clock gates),
carries 3,266 of them, 2,328 from setup repair and 934 from timing-driven
placement. The layout leaves ``scan_en`` free, so that the shift paths
get hold repair, and timed it in functional mode as an input with half the
period outside; its worst paths in the tree stage's setup report ran
through twelve repair inverters to the clock gates' SE pins. Sign-off
holds ``scan_en`` in both modes, so those paths are never timed there.

Changes
-------

The plan's section Release 1.2 gives the change. The cell counts are the
sign-off's placed cells, the layout's cells less the floorplan's 6,390
taps and 7 cells that the sign-off does not count (``make layout-cells``,
checked against the sign-off's count of runs r28 and r30).

======== ============================================================= ====== ====== ====== ======
run      change                                                        placed hold   repair macro
                                                                       cells  cells  cells  hold
======== ============================================================= ====== ====== ====== ======
r26      release 1.1                                                   85,661 4,515  7,689  106
r27      holding registers removed (commit ff274e2); free polarity;    80,182 4,438  7,220  978
         release 1.0.1's hold margins, 7 and 6 ps for AXI4-Lite
r28      registers read directly by a macro input keep their           77,171 3,478  6,901  15
         polarity; the reset's AXI4 gates found by their paths
r29      r28, with the 432 registers whose direct paths took hold      78,014 3,128  5,987  0
         cells in r28 kept in their polarity as well
r30      r28, with no setup repair from ``scan_en``                    74,814 3,012  4,491  2
r30-tree r30 without hold repair at the tree stage                     74,734 3,016  4,293  0
r31      r30, with the macro clock pins settled after hanging          74,651 3,000  4,311  2
======== ============================================================= ====== ====== ====== ======

r27. Without the holding registers the macros take their inputs from the
shared registers again, and under free polarity synthesis complemented
5,544 to 6,126 registers. Of the macro input pins, 929 were then read
straight from a register's QN where the same-polarity build had an
inverter in front of each, and hold repair put 978 delay cells on them
against the macros' 50 ps hold (design review DR-20).

r28. Synthesis now names every register vector that a macro input reads
through buffers and inverters alone and builds again, up to three times,
until none stores its complement (544 names). Macro inputs took 15 hold
cells. The clock tree stage's reset placement stopped on its new check in
the first try of r28, where the output gates of ``m_axi_rready`` and
``m_axi_bready`` also feed the block's own logic and so stay where the
placer put them; the check now asks for a cell of each AXI4 reset path
beside the pins. The sign-off's partial run on r28 read setup +11.8 ps at
SS and hold +8.4 ps at FF, 77,171 placed cells and 12,867 um2.

r29. Naming also the 432 complemented registers whose direct register
paths took hold cells in r28 saved 350 hold cells (29 um2) but added
1,757 logic cells at synthesis (174 um2 in the layout), because a named
net holds its logic apart. It was not taken.

r30. The largest cause of repair buffers went with a false path for setup
from ``scan_en`` in the layout's view of the constraints: 4,491 repair
cells against 6,901, the tree of ``scan_en`` 1,685 buffers lighter, and
the routed setup slack +17.9 ps against +13.2 ps. The sign-off's partial
run read setup +16.4 ps at SS and hold +8.5 ps at FF, in both modes, and
passed its clocks check. ``make check-final`` failed on r30: the clock pin
of ``u_line_buffer.u_full_ram_0`` stood 69.9 ps ahead of its input
registers, and skew with the macro pins counted was 85.1 ps at SS against
the 80 ps limit. Each pin hung later loads the tree nets of those hung
before it, and the registers' mean moved by some 9 ps meanwhile.

r30-tree. Without hold repair at the tree stage, global route's repair
placed nearly as many hold cells (3,016). The tree stage's repair stays.

r31. After all ten pins are hung, each takes delay cells again until it is
no earlier than 12 ps below the target from the registers' mean as it then
stands. The earliest line buffer pin moved from 178.6 to 196.4 ps at SS at
the tree stage.

Synthesis trial
---------------

The same RTL and constraints, synthesized with every register storing its
RTL value (``make synth-same``) and as released (``make synth``). The slack
is synthesis's own, by ideal clocks before any repair; area includes the
macros' 14,034.6 um2.

========================= ============= ================ ===============
figure                    same polarity free, unnamed    free, released
========================= ============= ================ ===============
cells                     70,284        67,941           66,739
registers                 17,032        16,758           16,758
registers complemented    0             6,126            5,544
register output inverters 8,883         6,912            6,962
area (um2)                24,964.0      24,725.5         24,608.1
worst slack (ps)          -281.1        -145.4           -143.7
========================= ============= ================ ===============

Under free polarity constant and equal registers go as well (292 removed,
98 merged, against 116 removed in the same-polarity build), since the
option that keeps them also keeps every register's polarity. The released
build names the registers at macro inputs, which keep their polarity.

Sign-off of run r31
-------------------

The whole sign-off run of the block with ``--record`` on r31 (commit
2f7785a, work tree) ended in ``SIGNOFF PASS`` with 28 checks passed and
wrote ``runs/signoff.csv``. Its rtl check took 50 minutes, most of it in
the random runs that the ``[[retimed]]`` modules rest on, and noted 392
outputs and macro inputs behind them that never changed in its random
cycles; the proof of ``make equiv-final`` covers those (2,709 compare
points, 16,758 flip-flops, 5,544 of them storing the complement).

======================================= ================ ================ =====================
figure                                  release 1.1, r26 release 1.2, r31 target
======================================= ================ ================ =====================
placed cells                            85,661           74,651           at most 75,000
standard-cell area, sign-off (um2)      13,908.2         12,692.9         at most 13,000
standard-cell area with taps (um2)      14,094.5         12,879.2
hold cells                              4,515            3,000            at most 3,015
register output inverters               8,767            6,623
setup and slew repair cells             7,689            4,311
utilization, final                      54.9%            52.5%            53% at sizing
block power (TT, workload)              35.96 mW         35.12 mW         at most 35.96 mW
standard cells (power less macros)      14.34 mW         13.51 mW         at most 14.11 mW
macros, with the added estimate         21.62 mW         21.62 mW
setup at SS, both modes                 +17.0 ps         +16.1 ps         at least +10 ps
hold, worst of all corners and modes    +8.7 ps (FF)     +5.1 ps (FF)     at least +5 ps
insertion, core_clk and lite_clk at SS  274.2, 276.6 ps  258.9, 255.8 ps  at most 350 ps
skew at SS, with the macro pins         30.3, 67.6 ps    29.9, 72.9 ps    within 80 ps
SLVT share                              19.7%            21.7%            at most 35%
IR drop VDD, VSS                        0.67%, 1.12%     0.85%, 0.73%     at most 2%
coverage, lines and branches            99.5%, 99.0%     99.5%, 99.0%     at least 90%
mutants, all and control                30/30, 19/20     30/30, 19/20     85% and 70%
======================================= ================ ================ =====================

Every target of the release is met. Hold at FF is met by 0.1 ps, on the
hold margins of release 1.0.1; the flow's own extraction read +6.7 ps after
the ECO. Each macro clock pin stands 28 to 55 ps ahead of its input
registers at SS, and 2 hold cells serve macro inputs. The survivor among
the control mutants is release 1.0.1's ``warp_start``, and no mutant was
drawn on changed logic.

On the same work-tree layout, ``signoff run signoff/hydra_sme.toml
--release`` ended in ``SIGNOFF PASS`` with 29 checks, the record check
among them, in 51 minutes, and ``make handoff`` packed 14 views, the
register record among them. Neither is a release run. CI (``.ci/run``)
on a clean clone of commit fb4c766 passed 11 checks, none failed. The
release run r32, from a clean checkout of commit 6e95618, rebuilt this
layout and signed it off (``release.rst``, Release 1.2).
