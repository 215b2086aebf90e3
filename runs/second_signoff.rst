Second whole sign-off of the block
==================================

Runs r07 and r08 in the runs table.

After the first run the M8 straps were narrowed to 0.544 um at a 10.8 um
pitch, which removed the 207 markers of M6.W.2; the reset synchronizers'
flip-flops were clocked ahead of the other registers and shift-mode hold
was repaired, which cleared the removal misses of shift mode; and every
port got a buffer. The domain synchronizer now samples the reset input
itself.

The second whole run passed 24 checks, DRC and LVS among them, with setup
+7.3 ps at SS and hold +6.7 ps at FF, and failed on:

========================== ===================================================
item                       figure and cause
========================== ===================================================
structure                  29 constant outputs and 20 unread inputs, by the
                           specification; now listed under ``[[allow]]``
crossings reset/core_rst_n core_rst_n seen reaching 935 clock-gate enables of
                           the register file; cause not yet found
ir drop/VSS                3.46% at the read FIFO against 2%; VDD 1.96%
electrical port_buffers    core_rst_n had lost its port buffer in setup repair
record                     no recorded figures yet
========================== ===================================================

The port buffers were then kept from repair, and a partial run of slack and
electrical on that layout (r08) passed both: setup +8.5 ps at SS, hold
+23.0 ps at SS and +8.1 ps at FF, shift-mode hold +5.6 ps. The project's
clock-tree script reads 285.0 ps of insertion on core_clk and 297.5 ps on
lite_clk at SS, and 33.6 ps of skew across both clocks. The IR-drop figure
rests on an assumed bump map (M9 bumps in rows 50 um apart, the rails
alternating every 25 um), since the plan gives none.
