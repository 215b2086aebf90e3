First placement
===============

Run r03 in the runs table, 16 hypotheses.

Global placement at SS reported a worst slack of -240.6 ps on the three
AXI4-Lite ready outputs::

    s_axil_awready  u_core_reset_sync.clear_q[1]/CLK  core_clk -> lite_clk  -240.6
    s_axil_arready  u_core_reset_sync.clear_q[1]/CLK  core_clk -> lite_clk  -239.3
    s_axil_wready   u_core_reset_sync.clear_q[1]/CLK  core_clk -> lite_clk  -239.3

The ready outputs were gated by the core reset synchronizer's output, a
core_clk flip-flop. Its release can come at a core_clk edge in the middle of
a lite_clk cycle, and the output delay of 50% of 1875 ps then leaves no
time at all. The next paths, at -40 ps, ran into the tracker lanes.

Fix: a third synchronizer takes core_rst_n into the lite_clk domain. It
clears at once when core_rst_n falls, as before, and releases on a
lite_clk edge, so the ready outputs are timed within lite_clk. The
testbench still passes, including the check that every ready output is low
at each edge while either reset is asserted.
