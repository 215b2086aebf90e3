Sign-off excerpts
=================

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
