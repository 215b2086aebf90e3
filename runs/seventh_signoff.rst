Release 1.1: macro clocks gated and macro inputs held (r25)
===========================================================

Why
---

The block's sign-off power report of release 1.0.1 (run r24) gives
61.76 mW on the workload, 47.65 mW of it in the nine macros
(``macro_power_r24.rst``). Of the macros' figure, 17.80 mW is the
requirements' estimate for IR analysis, which the sign-off adds to each
macro (``power.macro_mw`` of the locked limits), and 29.85 mW is the
macros' Liberty power: 28.68 mW at the ten clock pins, which ran on every
cycle, 1.16 mW of leakage and 0.01 mW at the other inputs. A full-resolution
line buffer is selected in 2.21% of the workload's time, a half-resolution
one in 1.10%, a region macro in 2.94% and each FIFO port in 37.63%.

The change (plan, section Release 1.1): each macro clock pin behind a
clock gate of its own, enabled by that port's chip enable, and each macro's
address, write enable and write data changing only in a cycle that selects
the macro. Register banks keep their clocks.

Runs
----

Figures are the flow's after the ECO (extracted), at SS for setup and FF
for hold, unless a sign-off run is named. "Reset path" is the worst
core_rst_n assertion path to the AXI4 outputs, bounded at 258.1 ps.

================ ========================================================= ========== ======== ========
run              change                                                    reset path setup    hold
================ ========================================================= ========== ======== ========
r25-first        gated RTL (commit ade1815), release 1.0.1's flow margins  +6.7       +10.4    +4.1
r25-margins      repair margins for the targets (global route 15/7 ps,     +6.7       +15.9    +9.1
                 ECO 13/6 ps)
r25-gates        output reset gates beside the port buffers                +9.2       +15.6    +9.1
r25-port-gate    the core reset's port gate among those gates              +3.5       +15.4    +9.0
r25-sync         the synchronizer at the reset pin's buffer, 3 um from     +13.5      +13.5    +9.1
                 the edge; one delay cell on its routed clock
r25-recover      r25-sync with power recovery after the clock tree         +13.9      +21.0    +9.2
r25-gated        r25-sync with the new input registers behind gates        +21.7      +14.9    +9.1
r25              r25-gated with the synchronizer 12 um from the edge       +18.8      +18.8    +9.0
================ ========================================================= ========== ======== ========

r25-first. The macro gates came out as planned (37 to 46 ps at SS, each
macro pin 40 ps ahead of the register mean), but the reset path to the
AXI4 outputs lost 12.6 ps against release 1.0.1, and hold at FF read
+4.1 ps on the AXI4-Lite inputs, both within the flow's old ECO margins of
3 ps, so the ECO did nothing. The release's target is +10 ps setup and
+5 ps hold at sign-off, which reads setup about 2.5 ps worse than the
flow's extraction (release 1.0.1: +21.1 ps flow, +18.6 ps sign-off), so
the repair margins were raised (r25-margins). Hold went to +9.1 ps; the
reset path did not move, since no repair could mend it.

The reset path. In release 1.0.1 the synchronizer stood 82 um above the
south edge and the port gate and the output gates beside the AXI4 pins;
the long wire ran from the synchronizer's buffered output. In r25-first
the placer put the synchronizer at 117 um, the port gate at 73 um and the
output gates at 52 um, so two weak gates each drove 20 to 50 um of wire
(an output gate into 50 um of wire: the output buffer on the worst path
took 43.4 ps, against 33.3 ps in release 1.0.1). Moving the output gates to their buffers (r25-gates) and then
the port gate among them (r25-port-gate) moved the long wire but left the
weak port buffer at the reset pin driving 57 um to the synchronizer
(37.9 ps). With the synchronizer's port-gate flip-flops beside the reset
pin's buffer (r25-sync), the long wire starts at the synchronizer's
buffered output, and the path reads +13.5 ps. Its routed clock then came
out 49.5 ps ahead of the core_clk mean, over the 47 ps that a register on
a port path may stand from it, because the tap near the clock pins was
estimated 17 ps later at the tree than it routed; the ECO now puts delay
cells on such a synchronizer's clock (one cell: 25 ps ahead). At 3 um from
the edge the synchronizer's wires climbed to M6 and M7 in the band that
the abstract keeps; r25 keeps it 12 um down, below the reset pin's buffer.

The pair's router left one Rect Only marker on M7 at u_east's lite_rst_n
pin with both placements of the synchronizer (the wide branches to the
core_rst_n and lite_rst_n pins are 0.43 um apart); flow/pair_route.tcl now
routes the marked nets again, which closes.

Whole sign-off of r25-sync (``--record``): SIGNOFF PASS, 28 checks, setup
+12.9 ps, hold +9.0 ps, 36.26 mW. It was not kept, since r25-gated draws
less; its record was written over by r25's.

Power attempts
--------------

Power-only sign-off runs on the same workload, in mW:

================ ========= ======= ========= ========= ======== =========
run              macros    clock   registers logic     standard block
                                   tree                cells
================ ========= ======= ========= ========= ======== =========
r24 (1.0.1)      47.652    4.631   6.787     2.693     14.111   61.763
r25-sync         21.617    5.042   6.935     2.668     14.645   36.262
r25-recover      21.617    5.039   6.934     2.660     14.633   36.250
r25-gated        21.618    4.668   6.816     2.669     14.153   35.771
r25              21.618    4.846   6.822     2.675     14.343   35.961
================ ========= ======= ========= ========= ======== =========

- r25-sync: the gated macros draw 3.82 mW by Liberty (2.64 mW at the
  clock pins, 1.16 mW leakage), against 29.85 mW. The standard cells rose
  0.53 mW: the clock tree's full-rate buffers (BUFx12f) grew from 187 to
  225, since about 170 new registers on the free-running clock (each
  macro's address and write-enable registers, the region's and the FIFO's
  held values) stood in the macro channels, away from other registers; the
  1,296 new registers add 0.18 mW in all.
- r25-recover: ``repair_timing -recover_power`` after the tree, keeping
  20 ps of setup: 0.01 mW less. The spare slack is small and most power is
  in the clock tree and registers, which it does not touch. Not kept.
- r25-gated: the new registers load through clock gates enabled by the
  same selects (commit 1906447). The full-rate buffers fell to 191 and the
  standard cells to 14.15 mW, 0.04 mW above release 1.0.1. Kept.
- r25: r25-gated with the synchronizer 12 um from the edge. Its clock
  tree came out 0.18 mW above r25-gated's, the standard cells at 14.34 mW.
  r25 is the layout of release 1.1, since r25-gated's synchronizer placed
  M6 and M7 wires in the abstract's edge band at the reset pins; r25-gated
  stays the best standard-cell figure, 0.04 mW over the target.

Whole sign-off of r25 (``--record``, commit afa7f36 for the block):
SIGNOFF PASS with 28 checks, setup +17.0 ps at SS, hold +8.7 ps at FF (the
same in both modes; +25.4 ps at SS, +14.7 ps at TT), 35.96 mW, 85,661
placed cells, 72,623 synthesized cells with 18,287 registers, utilization
54.9%, IR drop 1.12%. The bench passes on the RTL and, in all twelve runs
from three random starts and from all ones, on the synthesized and final
netlists. Mutants: 30 of 30 and 19 of 20 caught; the survivor is release
1.0.1's (the back-end sequencer's ``warp_start`` without its reset). The
mutant check set aside 24 mutants by its rule that each changes only a
RAM's idle pins, unused reads or the order of words, or scan mode, and drew
others in their place: mutants of the new holding logic change only what a
macro sees while it is idle, which no output can show.

Targets
-------

====================================== ============ ==================== ======
target                                 limit        release 1.1 (r25)    met
====================================== ============ ==================== ======
macros (macro_power_mw)                17.8 mW      21.62 mW             no
block (power_mw)                       30.9 mW      35.96 mW             no
standard cells                         14.11 mW     14.34 mW (best       no
                                                    14.15 mW, r25-gated)
setup at SS, both modes                +10 ps       +17.0 ps             yes
hold at SS, TT and FF, both modes      +5 ps        +8.7 ps              yes
====================================== ============ ==================== ======

- Macros: 17.80 mW of the figure is the requirements' IR estimate, which
  the locked ``power.macro_mw`` adds to each macro, so no design can meet
  the target; the Liberty part fell from 29.85 to 3.82 mW, of which 1.16 mW
  is leakage and 2.16 mW the FIFO's two clock pins, selected in 37.6% of
  the time. The limit is listed in ``signoff/pending`` as misstating the
  requirements, which give the estimates for IR analysis.
- Block: with the estimate, the standard cells would have to draw 9.3 mW.
  Without it, the block draws 18.16 mW by Liberty, within the target.
- Standard cells: three attempts (r25-sync 14.65 mW, r25-recover 14.63 mW,
  r25-gated 14.15 mW) and r25 (14.34 mW). The 1,296 registers that hold the
  macros' inputs and their 15 gates draw 0.07 mW in r25, and the clock
  tree's full-rate buffers, 187 in release 1.0.1, are 204 in r25 (191 in
  r25-gated): the tree reaches gates and registers in the macro channels
  where release 1.0.1 had few. The change saves nothing in the standard
  cells to pay for them, since the macro pins' clock wires were a small
  load of the tree.
