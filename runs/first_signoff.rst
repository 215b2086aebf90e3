First whole sign-off of the block
=================================

Run r06 in the runs table: the block routed, with its GDS, through every
check of the sign-off command (26 minutes).

============ ======== =============================================================
check        verdict  figure or cause
============ ======== =============================================================
function     pass     bench, coverage (99.5% lines, 99.0% branches), mutants
                      (29 of 30, 19 of 20), gate-level simulation
logic        pass     equivalence and RTL match of the final netlist
structure    fail     29 constant outputs and 20 unread inputs that the
                      specification makes so, not yet listed
crossings    fail     2,775 core_clk to lite_clk transfers not declared related;
                      core_rst_n seen reaching the whole core domain
layout       pass     placement, macros, grid, routing (0 router violations), LVS
ir           fail     4.54% on VSS and 3.94% on VDD, against 2%
drc          fail     207 markers of M6.W.2 (M6 wider than 640 nm)
slack        fail     removal in shift mode on the reset synchronizers, -101.5 ps;
                      function mode meets: setup +33.8 ps at SS, hold +4.9 ps at FF
clocks       pass     insertion 273 ps, skew 33 ps, clock slew 29 ps
electrical   fail     34 ports meet logic with no buffer
============ ======== =============================================================

The crossing failure on core_rst_n had a design cause. The domain's
synchronizer sampled the output of the port gate, which asserts
asynchronously and also drives the output gating, so the raw reset reached
the domain through a stage that fans out. The domain synchronizer now
samples the reset input itself. The other failures are in the layout, the
constraints of shift mode and the sign-off configuration.
