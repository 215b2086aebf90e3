Sign-off excerpts
=================

Run r35
-------

Lines of the sign-off command's reports from run r35, ``make signoff`` in
the work tree on commit d5d8f4d, on the layout with the AXI4-Lite order
mended (``ninth_signoff.rst``).

Block, whole run in ``make signoff``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 743 s
    PASS  slack        42 of 42 items passed, 1246 s
    PASS  gatesim      24 of 24 items passed, 1570 s
    PASS  mutants      2 of 2 items passed, 1575 s
    PASS  drc          3 of 3 items passed, 1711 s
    PASS  power        4 of 4 items passed, 1975 s
    PASS  clocks       16 of 16 items passed, 2385 s
    PASS  ir           2 of 2 items passed, 2502 s
    PASS  routing      6 of 6 items passed, 2606 s
    PASS  rtl          7 of 7 items passed, 3235 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Block, worst slacks, IR drop and power::

    output_setup/func/SS: 0.005766 ns (at least 0), core_rst_n to m_axi_arvalid
    setup/func/SS: 0.025977 ns (at least 0), u_pairing.u_length_angle.step[3]$_DFFE_PP_/QN to u_pairing.u_length_angle.vector_x[17]$_DFF_P_/D
    hold/func/SS: 0.016001 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[4]$_DFF_P_/SI
    hold/func/FF: 0.006514 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[4]$_DFF_P_/SI
    setup/shift/SS: 5.6525 ns (at least 0), s_axil_awvalid to u_csr.u_lite_slave.awready$_DFF_P_/D
    hold/shift/FF: 0.006514 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[4]$_DFF_P_/SI
    drop/VDD: 0.55614 % (at most 2), 3.89 mV at clkbuf_leaf_116_core_clk (240.894, 143.37)
    drop/VSS: 0.70371 % (at most 2), 4.93 mV at u_warp.u_fifo_ram.u_macro (182.488, 17.664)
    total: 35.12 mW on the run test=workload, mode func, corner TT

Routed netlist against the RTL (``make equiv-final`` in ``make signoff``)::

    equivalence: pass, 2709 compare points, 16757 flip-flops paired with the register record, 4247 of them storing the complement

Pair, whole run in ``make signoff``::

    OPEN  slack        27 of 36 items passed, 55 s
    PASS  ir           2 of 2 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  lvs          7 of 7 items passed, 1328 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults

Release 1.2
-----------

Lines of the sign-off command's reports from the release run r32 (commit
6e95618, release 1.2). The block's whole run is the one of ``signoff run
signoff/hydra_sme.toml --release``; its figures and verdict are those of the
block's run in ``make signoff`` and of the work tree's run r31.

Block, whole run with ``--release``::

    PASS  bench        16 of 16 items passed, 84 s
    PASS  crossings    3 of 3 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  lvs          7 of 7 items passed, 469 s
    PASS  electrical   13 of 13 items passed, 738 s
    PASS  slack        42 of 42 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 989 s
    PASS  drc          3 of 3 items passed, 1108 s
    PASS  gatesim      24 of 24 items passed, 1142 s
    PASS  power        4 of 4 items passed, 1159 s
    PASS  clocks       16 of 16 items passed, 1455 s
    PASS  ir           2 of 2 items passed, 1468 s
    PASS  routing      6 of 6 items passed, 1596 s
    PASS  rtl          7 of 7 items passed, 2685 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Block, worst slacks, IR drop and power::

    output_setup/func/SS: 0.016059 ns (at least 0), core_rst_n to m_axi_rready
    setup/func/SS: 0.028279 ns (at least 0), u_hessian.u_full.weight[2][2]$_DFF_P_/QN to u_hessian.u_full.y_sum[16]$_DFF_P_/D
    hold/func/SS: 0.016092 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[11]$_DFF_P_/SI
    hold/func/FF: 0.005104 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[11]$_DFF_P_/SI
    setup/shift/SS: 5.6205 ns (at least 0), s_axil_awvalid to u_csr.u_lite_slave.arready$_DFF_P_/D
    hold/shift/FF: 0.005104 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[11]$_DFF_P_/SI
    drop/VDD: 0.84814 % (at most 2), 5.94 mV at clock_tap6720 (148.932, 91.53)
    drop/VSS: 0.72557 % (at most 2), 5.08 mV at u_warp.u_fifo_ram.u_macro (182.488, 17.664)
    total: 35.12 mW on the run test=workload, mode func, corner TT

Routed netlist against the RTL (``make equiv-final`` in ``make signoff``)::

    equivalence: pass, 2709 compare points, 16758 flip-flops paired with the register record, 5544 of them storing the complement

Pair, whole run in ``make signoff``::

    OPEN  slack        27 of 36 items passed, 34 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 720 s
    PASS  lvs          7 of 7 items passed, 966 s
    PASS  drc          3 of 3 items passed, 1435 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults

Pair, the items open under its two ``tool:`` rows, at SS::

    output_setup/func/SS: -0.27271 ns (at least 0), u_west/m_axi_wdata[103] to west_m_axi_wdata[103]; 472 of 554 endpoints miss, by 95.95 ns in all
    hold/func/SS: -0.28948 ns (at least 0), west_scan_in[7] to u_west/scan_in[7]; 466 of 550 endpoints miss, by 108 ns in all
    hold/shift/SS: -0.28948 ns (at least 0), west_scan_in[7] to u_west/scan_in[7]; 466 of 550 endpoints miss, by 108 ns in all

Release 1.2 in the work tree
----------------------------

Lines of the sign-off command's reports from run r31 (commit 2f7785a),
release 1.2's layout in the work tree, before its release run r32.

Block, whole run with ``--record``::

    PASS  bench        16 of 16 items passed, 107 s
    PASS  crossings    3 of 3 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  lvs          7 of 7 items passed, 654 s
    PASS  electrical   13 of 13 items passed, 1016 s
    PASS  slack        42 of 42 items passed, 1020 s
    PASS  power        4 of 4 items passed, 1096 s
    PASS  mutants      2 of 2 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1334 s
    PASS  gatesim      24 of 24 items passed, 1404 s
    PASS  ir           2 of 2 items passed, 1544 s
    PASS  routing      6 of 6 items passed, 1778 s
    PASS  clocks       16 of 16 items passed, 1823 s
    PASS  rtl          7 of 7 items passed, 3025 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hydra_sme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Block, worst slacks, IR drop and power::

    output_setup/func/SS: 0.016059 ns (at least 0), core_rst_n to m_axi_rready
    setup/func/SS: 0.028279 ns (at least 0), u_hessian.u_full.weight[2][2]$_DFF_P_/QN to u_hessian.u_full.y_sum[16]$_DFF_P_/D
    hold/func/SS: 0.016092 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[11]$_DFF_P_/SI
    hold/func/FF: 0.005104 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[11]$_DFF_P_/SI
    setup/shift/SS: 5.6205 ns (at least 0), s_axil_awvalid to u_csr.u_lite_slave.arready$_DFF_P_/D
    hold/shift/FF: 0.005104 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.req_wdata[11]$_DFF_P_/SI
    drop/VDD: 0.84814 % (at most 2), 5.94 mV at clock_tap6720 (148.932, 91.53)
    drop/VSS: 0.72557 % (at most 2), 5.08 mV at u_warp.u_fifo_ram.u_macro (182.488, 17.664)
    total: 35.12 mW on the run test=workload, mode func, corner TT

Routed netlist against the RTL (``make equiv-final``)::

    equivalence: pass, 2709 compare points, 16758 flip-flops paired with the register record, 5544 of them storing the complement

Release 1.1
-----------

Lines of the sign-off command's reports from the release run r26 (commit
c5a22d5, release 1.1). The block's whole run is the one of ``signoff run
signoff/hydra_sme.toml --release``; its figures and verdict are those of the
block's run in ``make signoff``.

Block, whole run with ``--release``::

    PASS  bench        16 of 16 items passed, 83 s
    PASS  crossings    3 of 3 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 207 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 470 s
    PASS  electrical   13 of 13 items passed, 857 s
    PASS  slack        42 of 42 items passed, 864 s
    PASS  mutants      2 of 2 items passed, 936 s
    PASS  power        4 of 4 items passed, 1078 s
    PASS  gatesim      24 of 24 items passed, 1179 s
    PASS  drc          3 of 3 items passed, 1182 s
    PASS  ir           2 of 2 items passed, 1450 s
    PASS  routing      6 of 6 items passed, 1610 s
    PASS  clocks       16 of 16 items passed, 1656 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Block, worst slacks, IR drop and power::

    output_setup/func/SS: 0.017043 ns (at least 0), core_rst_n to m_axi_arvalid
    setup/func/SS: 0.032143 ns (at least 0), u_hessian.u_half.sum_t[0]$_DFFE_PP_/QN to u_hessian.u_half.d_xx[18]$_DFFE_PP_/D
    hold/func/SS: 0.025368 ns (at least 0), u_axi_port.ar_out_addr[15]$_DFFE_PP_/QN to u_axi_port.ar_out_addr[25]$_DFFE_PP_/SI
    hold/func/FF: 0.008737 ns (at least 0), u_axi_port.ar_out_addr[5]$_DFFE_PP_/QN to u_axi_port.ar_out_addr[11]$_DFFE_PP_/SI
    setup/shift/SS: 5.5465 ns (at least 0), s_axil_awvalid to u_csr.u_lite_slave.arready$_DFF_P_/D
    hold/shift/FF: 0.008737 ns (at least 0), u_axi_port.ar_out_addr[5]$_DFFE_PP_/QN to u_axi_port.ar_out_addr[11]$_DFFE_PP_/SI
    drop/VDD: 0.67014 % (at most 2), 4.69 mV at clkbuf_6_4__f_core_clk (32.346, 133.65)
    drop/VSS: 1.12 % (at most 2), 7.84 mV at clkbuf_6_4__f_core_clk (32.346, 133.38)
    power total: 35.96 mW on the run test=workload, mode func, corner TT

Pair, whole run in ``make signoff``::

    OPEN  slack        27 of 36 items passed, 49 s
    PASS  ir           2 of 2 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 857 s
    PASS  lvs          7 of 7 items passed, 1180 s
    PASS  drc          3 of 3 items passed, 1657 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults

Pair, the items open under its two ``tool:`` rows, at SS::

    output_setup/func/SS: -0.29323 ns (at least 0), u_west/m_axi_wlast to west_m_axi_wlast; 472 of 554 endpoints miss, by 113.1 ns in all
    hold/func/SS: -0.29337 ns (at least 0), west_s_axil_wdata[28] to u_west/s_axil_wdata[28]; 466 of 550 endpoints miss, by 117.7 ns in all
    hold/shift/SS: -0.29337 ns (at least 0), west_s_axil_wdata[28] to u_west/s_axil_wdata[28]; 466 of 550 endpoints miss, by 117.7 ns in all

Release 1.1's change, work tree
-------------------------------

Work-tree run r25 (``signoff run signoff/hydra_sme.toml --record`` on the layout of commit
ce493d4), before the release run.

Block, whole run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 78 s
    PASS  crossings    3 of 3 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  parasitics   3 of 3 items passed, 530 s
    PASS  electrical   13 of 13 items passed, 530 s
    PASS  corners      11 of 11 items passed, 532 s
    PASS  slack        42 of 42 items passed, 535 s
    PASS  placement    4 of 4 items passed, 550 s
    PASS  lvs          7 of 7 items passed, 586 s
    PASS  rtl          7 of 7 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 749 s
    PASS  grid         7 of 7 items passed, 807 s
    PASS  gatesim      24 of 24 items passed, 942 s
    PASS  macros       15 of 15 items passed, 960 s
    PASS  drc          3 of 3 items passed, 984 s
    PASS  power        4 of 4 items passed, 997 s
    PASS  ir           2 of 2 items passed, 1248 s
    PASS  exceptions   3 of 3 items passed, 1274 s
    PASS  constrained  19 of 19 items passed, 1274 s
    PASS  clocks       16 of 16 items passed, 1274 s
    PASS  sdc          21 of 21 items passed, 1275 s
    PASS  routing      6 of 6 items passed, 1411 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hydra_sme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Block, worst slacks, IR drop and power::

    output_setup/func/SS: 0.017043 ns (at least 0), core_rst_n to m_axi_arvalid
    setup/func/SS: 0.032143 ns (at least 0), u_hessian.u_half.sum_t[0]$_DFFE_PP_/QN to u_hessian.u_half.d_xx[18]$_DFFE_PP_/D
    hold/func/SS: 0.025368 ns (at least 0), u_axi_port.ar_out_addr[15]$_DFFE_PP_/QN to u_axi_port.ar_out_addr[25]$_DFFE_PP_/SI
    hold/func/FF: 0.008737 ns (at least 0), u_axi_port.ar_out_addr[5]$_DFFE_PP_/QN to u_axi_port.ar_out_addr[11]$_DFFE_PP_/SI
    setup/shift/SS: 5.5465 ns (at least 0), s_axil_awvalid to u_csr.u_lite_slave.arready$_DFF_P_/D
    hold/shift/FF: 0.008737 ns (at least 0), u_axi_port.ar_out_addr[5]$_DFFE_PP_/QN to u_axi_port.ar_out_addr[11]$_DFFE_PP_/SI
    drop/VDD: 0.67014 % (at most 2), 4.69 mV at clkbuf_6_4__f_core_clk (32.346, 133.65)
    drop/VSS: 1.12 % (at most 2), 7.84 mV at clkbuf_6_4__f_core_clk (32.346, 133.38)
    power total: 35.96 mW on the run test=workload, mode func, corner TT

Release 1.0.1
-------------

Lines of the sign-off command's reports from the release run r24 (``make
signoff`` on a clean checkout of commit 5faa64c, release 1.0.1).

Block, whole run::

    PASS  bench        16 of 16 items passed, 71 s
    PASS  crossings    3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 453 s
    PASS  mutants      2 of 2 items passed, 619 s
    PASS  electrical   13 of 13 items passed, 638 s
    PASS  slack        42 of 42 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 936 s
    PASS  drc          3 of 3 items passed, 962 s
    PASS  ir           2 of 2 items passed, 986 s
    PASS  routing      6 of 6 items passed, 1305 s
    PASS  clocks       16 of 16 items passed, 1325 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hydra_sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Block, worst slacks and IR drop::

    output_setup/func/SS: 0.018645 ns (at least 0), core_rst_n to m_axi_rready
    setup/func/SS: 0.025087 ns (at least 0), u_csr.back_cfg[148]$_DFF_P_/QN to u_tracker.g_lane[1].u_lane.held_disp[16]$_DFF_P_/D
    hold/func/SS: 0.024111 ns (at least 0), scan_in[7] to u_csr.u_lite_slave.s_axil_rdata[26]$_DFF_P_/SI
    hold/func/FF: 0.007854 ns (at least 0), u_peak_list.g_entry[24].peak[3]$_DFF_P_/QN to u_peak_list.g_entry[4].peak[37]$_DFF_P_/SI
    hold/shift/FF: 0.007854 ns (at least 0), u_peak_list.g_entry[24].peak[3]$_DFF_P_/QN to u_peak_list.g_entry[4].peak[37]$_DFF_P_/SI
    drop/VDD: 0.92571 % (at most 2), 6.48 mV at u_line_buffer.u_full_ram_0.u_macro (9.44, 138.768)
    drop/VSS: 1.3949 % (at most 2), 9.76 mV at u_line_buffer.u_full_ram_0.u_macro (9.44, 138.768)

Pair, whole run::

    OPEN  slack        27 of 36 items passed, 33 s
    PASS  ir           2 of 2 items passed, 178 s
    PASS  mutants      2 of 2 items passed, 718 s
    PASS  lvs          7 of 7 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1456 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults

Pair, the items open under its two ``tool:`` rows, at SS::

    output_setup/func/SS: -0.305 ns (at least 0), u_west/m_axi_wdata[8] to west_m_axi_wdata[8]; 472 of 554 endpoints miss, by 118.1 ns in all
    hold/func/SS: -0.31974 ns (at least 0), west_scan_in[7] to u_west/scan_in[7]; 466 of 550 endpoints miss, by 121.3 ns in all
    hold/shift/SS: -0.31974 ns (at least 0), west_scan_in[7] to u_west/scan_in[7]; 466 of 550 endpoints miss, by 121.3 ns in all

Pair, the worst reset assertion path at SS, with the block's Liberty view
(``timing/func/SS/setup.rpt``)::

    core_rst_n (in)                                  0.0125
    port_buffer_5/Y (BUFx12f_ASAP7_75t_SL)           0.0350
    u_east/m_axi_rready (hydra_sme)                  0.2920
    port_buffer_224/Y (BUFx6f_ASAP7_75t_SL)          0.3111
    east_m_axi_rready (out)                          0.3128
    max_delay 0.9375, output external delay -0.6094: slack 0.0153
