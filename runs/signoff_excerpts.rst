Sign-off excerpts
=================

Lines of the sign-off command's reports from ``make ci`` on a clean clone of
commit ca21a42 (10 min 45 s on 15 cores). Only the checks named run there;
the whole run waits for the routed block.

Block, function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  coverage     3 of 3 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 232 s
            note: survivor 22 (all): rtl/fifo_ram.sv:13: u_csr.g_word[10].g_lane[0].g_bank.u_gate.clk...
            note: survivor 103 (control): rtl/backend_ctrl.sv:137: u_tracker.g_lane[0].u_lane.rst_n s...
    figures: bench_pixel_rate_mpix_s=266.67 bench_passthrough_cycles=3 bench_writeback_cycles=18858

Pair, function checks::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        5 of 5 items passed, 21 s

Block, early run on the placed DEF (ideal clocks, no parasitics)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 12 s
    PASS  exceptions   3 of 3 items passed, 156 s
    PASS  constrained  19 of 19 items passed, 156 s
    PASS  sdc          21 of 21 items passed, 157 s
    figures: timed_endpoints=71605 exceptions=9 excepted_endpoints=2203 max_delays_ns=2.8125
    SIGNOFF PARTIAL hydra_sme (not signed off): 5 passed; not run: design, bench, coverage, mutants, ...

Pair, early run on its synthesized netlist::

    N/A   placement    a netlist has no taps to judge
    PASS  lock         2 of 2 items passed, 0 s
    PASS  exceptions   2 of 2 items passed, 10 s
    PASS  constrained  12 of 12 items passed, 10 s
    PASS  sdc          21 of 21 items passed, 10 s
    figures: exceptions=9 excepted_endpoints=8 max_delays_ns=2.8125
    SIGNOFF PARTIAL hydra_pair (not signed off): 4 passed; not applicable: placement; not run: design...
