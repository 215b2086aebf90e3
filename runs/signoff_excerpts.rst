Sign-off excerpts
=================

Lines of the sign-off command's reports from the release run r22 (``make
signoff`` on a clean checkout of commit 5ef143b).

Block, whole run::

    PASS  bench        16 of 16 items passed, 86 s
    PASS  crossings    3 of 3 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 233 s
    PASS  lvs          7 of 7 items passed, 622 s
    PASS  electrical   13 of 13 items passed, 927 s
    PASS  slack        42 of 42 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 957 s
    PASS  gatesim      24 of 24 items passed, 1020 s
    PASS  drc          3 of 3 items passed, 1130 s
    PASS  ir           2 of 2 items passed, 1253 s
    PASS  routing      6 of 6 items passed, 1580 s
    PASS  clocks       16 of 16 items passed, 1668 s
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

    OPEN  slack        27 of 36 items passed, 44 s
    PASS  ir           2 of 2 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 762 s
    PASS  lvs          7 of 7 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN hydra_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults

Pair, the items open under its ``tool:`` row::

    output_setup/func/SS: -0.31487 ns (at least 0), u_east/m_axi_wdata[8] to east_m_axi_wdata[8]; 472 of 554 endpoints miss, by 121.3 ns in all
    hold/func/SS: -0.32502 ns (at least 0), east_scan_in[7] to u_east/scan_in[7]; 466 of 550 endpoints miss, by 122.8 ns in all
    hold/shift/SS: -0.32502 ns (at least 0), east_scan_in[7] to u_east/scan_in[7]; 466 of 550 endpoints miss, by 122.8 ns in all
