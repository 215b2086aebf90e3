Fifth sign-off: the reset bound shared between the levels
==========================================================

Runs r18 to r21 of ``runs.csv``.

The miss
--------

Flat timing of the pair on run r17 missed one class of path: the
assertion of core_rst_n to the AXI4 and stream valid outputs, by 69.9 ps
at SS. Both levels bound it to one period less the output's budget
(328 ps for the AXI4 outputs). The block met that bound from its own pin
by 34.5 ps, and the pair added its reset trunk to each instance (145 um,
two buffers, 85 ps) and an output buffer (33 ps). The block's constraints
gave the level above no share of the bound.

``constraints/hydra_sme.sdc`` now takes a share for the level above
(``reset_outside``) off every reset bound of the block. The share was set
three times, each run from synthesis on:

========= ===== =========================================================
run       share result
========= ===== =========================================================
r18       130   global route setup -90.4 ps: the block's reset paths need
                198 ps and take 286 ps; repair stops on them, and the
                tracker's paths are left at -54 ps. Stopped before
                detailed routing.
r20       95    global route setup -26.7 ps on five reset paths, every
                other path met. Stopped before detailed routing.
r19, r21  70    routed setup +19.3 ps and hold +7.4 ps in the flow. The
                reset paths lead the block at +19.3 ps.
========= ===== =========================================================

Run r21 repeats r19 from the committed constraints, whose comment alone
differs, and gives the same netlist and parasitics (the flat run's input
hashes match). With the tighter bound, synthesis and repair put the
synchronizer nearer the north pins and drive the gating with stronger
cells, and the block's path from its pin falls from 279 ps to 223 ps::

    u_west/load_slew8336/Y (BUFx12f_ASAP7_75t_SL)             120.52
    u_west/u_core_reset_sync.clear_q[1]$_DFF_PN0_/QN          187.51
    u_west/_100420_/Y (AND2x4_ASAP7_75t_SL)                   246.58
    u_west/output11816/Y (BUFx2_ASAP7_75t_L)                  299.88
    port_buffer_880/Y (BUFx4f_ASAP7_75t_SL)                   321.12
    west_m_axi_rready (out)                                   322.80
    max_delay 937.50, output external delay -609.38: slack 5.32

The pair's reset buffers and its output buffers are now SLVT, and an
output buffer is a BUFx4f, so the pair's share falls from 118 ps to
100 ps. The block alone is timed with its output buffer driving the
external 5 fF load (33 ps); in the pair that buffer drives only the pair's
own output buffer (23 ps), so the two shares add up within the bound.

Figures
-------

The whole sign-off run of r21 with ``--record`` ended in ``SIGNOFF PASS
hydra_sme: 28 passed`` and renewed the block's figures in ``signoff.csv``.

======================================== ============ ============
figure                                   r16          r21
======================================== ============ ============
setup slack at SS (sign-off)             +20.6 ps     +18.6 ps
hold slack, worst of SS and FF           +7.5 ps      +7.9 ps
reset to AXI4 ready, block alone, SS     +34.5 ps     +19.3 ps
  (bound less the level above's share)   (328 ps)     (258 ps)
placed cells without taps                81,858       79,743
hold cells                               3,109        3,015
standard cell area (sign-off)            13,269 um2   13,129 um2
wire length (sign-off)                   536,034 um   558,536 um
power at TT, workload                    61.7 mW      61.8 mW
flat pair, worst setup at SS (func)      -69.9 ps     +5.3 ps
flat pair, hold in an instance at FF     +7.6 ps      +8.0 ps
Liberty views against flat, worst        8.1 ps (r13) 5.1 ps
======================================== ============ ============

``make check-final`` passes (insertion 276.6 ps and 284.8 ps at SS, skew
33.5 ps across both clocks, 19,856 scan shift checks, the four-state reset
run, utilization 53.4%, SLVT 19.5%). ``make flat-pair`` passes all six
sessions, and its scan shift session at FF now passes its coverage
comparison. ``make pin-match`` and ``make liberty-accuracy`` pass.

The pair's whole run with ``--record`` ended in ``SIGNOFF OPEN`` with 27
checks passed and only the slack check open, under its ``tool:`` row
(output setup -315 ps and input hold -325 ps at SS, from the clock port).
The faster output buffers took 28 ps off the input hold figure, since
sign-off counts it from the clock port. In the same items the reset paths
read -4.1 ps with the block's Liberty view, where flat timing reads
+5.3 ps::

    port_buffer_5/Y (BUFx6f_ASAP7_75t_SL)        0.0850
    u_west/m_axi_rready (hydra_sme)              0.3091
    west_m_axi_rready (out)                      0.3322
    max_delay 0.9375, output external delay -0.6094: slack -0.0041

The Liberty arc and the pair's own extraction each read a few ps slower
than flat timing, within the views' 10 ps accuracy. Flat timing of the
pair is the check of this bound, and its margin of 5.3 ps is thin.
