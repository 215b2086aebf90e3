run,commit,stage,n_hyp,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,notes
r01-first-synthesis,bbb971d,synthesis,16,86400,27200.9,,,,,,,first synthesis of the whole RTL; 18953 registers
r02-slim-pair-table,d96fe65,synthesis,16,84813,26966.4,,-624.6,-216680.2,,,,pair table holds indices; estimate before any repair
r03-first-placement,d96fe65,global placement,16,89816,29179.2,51.5,-240.6,-1447.7,,,,core reset gate to lite readies; tracker lanes -40 ps next
r04-eight-hypotheses,48ec25e,synthesis,8,70433,24976.2,,,,,,,N_HYP set to 8
r05-placement,ca21a42,global placement,8,73742,26955.5,52.1,10.5,0.0,-8.0,,,lite-clocked core reset gate; setup repaired from -53.6 ps; hold with ideal clocks
r06-first-signoff,dda0ce6 with an earlier back end,signoff,8,85572,27866.6,54.2,33.8,0.0,4.9,0,207,whole sign-off FAIL: structure crossings ir drc slack(shift removal) electrical
r07-second-signoff,6920e51 with the back end of af971ad,signoff,8,87445,28043.8,54.6,7.3,0.0,6.7,2,0,whole sign-off FAIL: structure crossings ir(VSS 3.46%) electrical(core_rst_n buffer) record
r08-final-ports,af971ad,signoff --only slack electrical,8,87445,28043.8,54.6,8.5,0.0,8.1,2,0,port buffers kept; slack and electrical pass; clock tree 285/297.5 ps insertion 33.6 ps skew
r09-reset-and-grid,022e721,final views,8,,,,-18.2,-73.5,7.5,2,0,reset crossing and grid fixed; shift-mode removal repair put hold buffers on the core_rst_n trunk
r10-async-resets,bd26d63,signoff,8,88559,28313.9,54.7,28.1,0.0,4.6,2,0,whole sign-off passes but for three pending rows that it showed mended; IR 1.40% VSS
r11-port-buffers-placed,bd26d63 with port buffers in global placement (dropped),final views,8,,,,19.9,0.0,5.0,,0,201 of 630 port cells over 5 um from their pins; 223 Liberty boundary faults
r12-port-buffers-at-pins,6265eb9 without the stream-pin change,final views,8,,,,13.8,0.0,5.0,,0,port buffers moved to their pins after buffer_ports
r13-stream-pins,8bfe8cb,signoff,8,86035,28126.5,54.4,37.4,0.0,5.0,2,0,SIGNOFF PASS hydra_sme; Liberty views within 8.1 ps of flat timing; pair routed clean
r13-pair,8bfe8cb,signoff (hydra_pair),8,1144,105565.8,90.1,-314.1,,-297.0,,0,pair: 26 checks pass (DRC LVS IR routing levels); mutants 20 of 30 fail; port budgets from the clock port (DR-13) open; IR 0.29%
r14-make-signoff,a85388a,signoff (make signoff from a clean checkout),8,86035,28126.5,54.4,37.4,0.0,5.0,2,0,all 7 steps but the pair's sign-off pass in 75 min; SIGNOFF PASS hydra_sme with 29 checks and the recorded figures; pair fails on mutants (old bench) and on the record it then lacked
r15-pair,e92199f,signoff (hydra_pair),8,1144,105565.8,90.1,-314.1,,-297.0,,0,SIGNOFF OPEN hydra_pair: 28 checks pass with the five-run pair bench (mutants 30 of 30 and 20 of 20); only the port budgets (DR-13 tool row) are open
r16-scan-order,5e7948f,signoff,8,81858,27749.1,53.6,20.6,0.0,7.5,1,0,SIGNOFF PASS hydra_sme with --record; chains ordered by clock leaf after the tree: hold cells 7248 -> 3109 (scan inputs 4992 -> 405); first attempt failed equivalence (chain ends moved through shared buffers) and was mended
r17-pair-reset,9c82961,flat timing (hydra_pair),8,,,,-69.9,,7.6,,0,make flat-pair: reset assertion to the AXI4 and stream valids -69.9 ps at SS (was -121.6 with the r16 pair); every other group passes in func and shift at SS TT FF; shift at FF fails the coverage comparison
r18-reset-share-130,051423c,global route,8,,,,-90.4,-5186.3,7.8,,,block keeps 130 ps of each reset bound for the level above: reset paths need 198 ps and take 286 ps; repair stops on them and leaves the tracker at -54 ps; stopped before detailed routing (share later set to 70 in the committed constraints)
r19-reset-share-70,051423c,final,8,79743,27609.5,53.4,19.3,0.0,7.4,11,0,block keeps 70 ps of each reset bound: the reset path from the pin falls from 279 ps to 223 ps; flat timing of the pair at SS func +5.3 ps
r20-reset-share-95,051423c,global route,8,,,,-26.7,,6.2,,,block keeps 95 ps: five reset paths miss at global route; stopped before detailed routing (share set back to 70)
r21-signoff,051423c,signoff,8,79743,27609.5,53.4,18.6,0.0,7.9,11,0,r19 rebuilt from the committed constraints (same netlist and parasitics); SIGNOFF PASS hydra_sme with --record; check-final pass; liberty-accuracy 0 of 1512 beyond (worst 5.1 ps); pin-match pass; flat-pair pass in all six sessions (setup +5.3 ps SS; hold in an instance +8.0 ps FF)
r21-pair,051423c,signoff (hydra_pair),8,,,90.1,-314.9,,-325.0,,0,SIGNOFF OPEN hydra_pair with --record: 27 checks pass; only the port budgets (tool row) are open; SLVT reset and output buffers; IR 0.31%
r22-release,5ef143b,signoff (make signoff from a clean checkout),8,79743,27609.5,53.4,18.6,0.0,7.9,11,0,release 1.0: 7 of 8 steps pass in 90 min; SIGNOFF PASS hydra_sme with 29 checks and the record; check-final pin-match liberty-accuracy (worst 5.1 ps) and flat-pair pass; figures equal r21
r22-pair,5ef143b,signoff (hydra_pair),8,,,90.1,-314.9,,-325.0,,0,release 1.0: SIGNOFF OPEN hydra_pair with 28 checks passed and the record; only the tool row is open; flat timing passes every endpoint (setup +5.3 ps SS; hold +8.0 ps FF)
r22-retimed,5ef143b,flat timing (hydra_pair),8,,,,,,,,,release 1.0's pair timed again with the parasitics joined at the instance pins: reset to AXI4 ready +3.3 ps flat (+5.3 ps without the join) and +3.7 ps with the Liberty view; the pair's part 100.6 ps of the block's 70 ps share
r23-two-x16f,,route (hydra_pair),8,,,,,,,,0,a BUFx16f at each reset port for each instance and no pin buffer; minimum-width branches; reset path +16.6 ps flat and +17.1 ps view; pair sign-off +13.3 ps; not committed
r23-one-x24,,route (hydra_pair),8,,,,,,,,0,one BUFx24 for both branches; BUFx6f outputs; reset path +15.1 ps flat and +15.7 ps view; not committed
r23-wide-x16f,,route (hydra_pair),8,,,,,,,,0,a BUFx16f for each branch on wide wires (non-default rule); BUFx6f outputs; reset path +29.0 ps flat and +29.5 ps view; pair sign-off +15.1 ps; pair drc lvs and routing pass; not committed
r23,6c46a82,signoff (hydra_pair),8,,,,-305.0,,-319.7,,0,a BUFx12f for each branch on wide wires; pair's part 68.3 ps of 70 ps; reset path +29.2 ps flat and +29.8 ps view and +15.3 ps in the pair's sign-off; flat-pair pass (setup +21.2 ps SS); liberty-accuracy worst 2.4 ps; whole pair run with --record SIGNOFF OPEN on the two tool rows
r24-release,5faa64c,signoff (make signoff from a clean checkout),8,79743,27609.5,53.4,18.6,0.0,7.9,11,0,release 1.0.1: 8 of 9 steps pass in 81 min; SIGNOFF PASS hydra_sme with 29 checks and the record; check-final pin-match liberty-accuracy (worst 2.4 ps) flat-pair and reset-budget (pair's part 68.3 ps) pass; make handoff passes (13 views); block figures equal r22
r24-pair,5faa64c,signoff (hydra_pair),8,,,90.2,-305.0,,-319.7,,0,release 1.0.1: SIGNOFF OPEN hydra_pair with 28 checks passed and the record; only the two tool rows are open; every reset item met (+15.3 ps SS); flat timing passes every endpoint (setup +21.2 ps SS; hold +8.0 ps FF)
r25-first,ade1815,eco (hydra_sme),8,,,,10.4,,4.1,,0,release 1.1 RTL (macro clocks gated and inputs held) with release 1.0.1's repair margins; reset path to the AXI4 outputs +6.7 ps; hold +4.1 ps on AXI4-Lite inputs at FF; ECO did nothing (margins 3 ps); not committed as a flow
r25-margins,,eco (hydra_sme),8,,,,15.9,,9.1,,0,repair margins 15/7 ps at global route and 13/6 ps in the ECO; reset path still +6.7 ps; not committed
r25-gates,,eco (hydra_sme),8,,,,15.6,,9.1,,0,output reset gates moved beside the port buffers; reset path +9.2 ps; not committed
r25-port-gate,,eco (hydra_sme),8,,,,15.4,,9.0,,0,the core reset's port gate moved among the output gates; reset path +3.5 ps (57 um from the reset pin's buffer to the synchronizer); not committed
r25-sync,57d7143,signoff (hydra_sme),8,,,,12.9,,9.0,,0,synchronizer at the reset pin's buffer and one delay cell on its routed clock; reset path +13.5 ps (flow); whole sign-off with --record SIGNOFF PASS 28 checks; 36.26 mW; standard cells 14.65 mW; record written over by r25
r25-recover,,power (hydra_sme),8,,,,13.9,,9.2,,,r25-sync with repair_timing -recover_power after the tree; standard cells 14.63 mW; power-only sign-off; not committed
r25-gated,1906447,power (hydra_sme),8,,,,14.9,,9.1,,,r25-sync with the new input registers behind clock gates; full-rate clock buffers 191 (225 in r25-sync); standard cells 14.15 mW; block 35.77 mW; power-only sign-off
r25,ce493d4,signoff (hydra_sme),8,85661,28201.9,54.9,17.0,0.0,8.7,,0,release 1.1 layout in the work tree: r25-gated with the synchronizer 12 um from the edge; whole sign-off with --record SIGNOFF PASS 28 checks; 35.96 mW (macros 21.62; standard cells 14.34); IR 1.12% VSS 0.67% VDD; check-final pass (macro pins 30 to 44 ps ahead of their input registers at SS; 106 hold cells on macro inputs); pin-match liberty-accuracy flat-pair (setup +16.1 ps SS; hold +9.0 ps FF) and reset-budget (pair's part 66.8 ps) pass
r25-pair,ce493d4,signoff (hydra_pair),8,,,,-293.2,,-293.4,,0,pair on r25's block with its router's marked net routed again: SIGNOFF OPEN 27 checks passed (record written); only the two tool rows are open; IR VDD 0.29% VSS 0.22%; mutants 29 of 30 and 20 of 20; make handoff in the work tree: 13 views
r26-release,c5a22d5,signoff (make signoff from a clean checkout),8,85661,28201.9,54.9,17.0,0.0,8.7,,0,release 1.1: 8 of 9 steps pass in 94 min; SIGNOFF PASS hydra_sme with 29 checks and the record; final DEF identical to r25; 35.96 mW (macros 21.62; standard cells 14.34); check-final pin-match liberty-accuracy (worst 0.96 ps) flat-pair (setup +16.1 ps SS; hold +9.0 ps FF) and reset-budget (pair's part 66.76 ps) pass; make handoff passes (13 views); signoff run --release on the same layout: SIGNOFF PASS 29 checks in 28 min; --record after it wrote signoff.csv unchanged
r26-pair,c5a22d5,signoff (hydra_pair),8,,,90.2,-293.2,,-293.4,,0,release 1.1: SIGNOFF OPEN hydra_pair with 28 checks passed and the record; only the two tool rows are open; IR VDD 0.29% VSS 0.22%; 72.04 mW; mutants 29 of 30 and 20 of 20
r27,-,final (hydra_sme),8,80182,,,6.8,,8.6,,,release 1.2 first layout: input-holding registers removed; free register polarity; release 1.0.1's hold margins with 7 and 6 ps for the AXI4-Lite inputs; 4438 hold cells of which 978 on macro inputs read straight from QN; 7220 repair cells; routed figures before the ECO; work tree between commits ff274e2 and 81fd762
r28,-,final (hydra_sme),8,77171,12867.3,52.9,11.8,0.0,8.4,,,registers read directly by a macro input keep their polarity (544 named); the reset's AXI4 gates found by their paths; 3478 hold cells (15 on macro inputs); 6901 repair cells; partial sign-off (placement slack electrical rtl equiv size): rtl fails on 14730 registers whose next state differs from the RTL's; work tree of commits up to f5dc87e without 6a6dd6f
r29,-,final (hydra_sme),8,78014,,,6.5,,7.4,,,r28 with the 432 complemented registers of direct paths with hold cells kept in their polarity: 3128 hold cells but 1757 more logic cells; not taken; work tree; routed figures before the ECO
r30,1c7c5b5,final (hydra_sme),8,74814,12686.3,52.5,16.4,0.0,8.5,,,r28 with no setup repair from scan_en in the layout's constraints: 4491 repair cells (6901 in r28); 3012 hold cells; partial sign-off (placement slack electrical clocks) passes; check-final fails: skew with the macro clock pins 85.1 ps at SS; a whole run with --record was stopped for r31
r30-tree,-,final (hydra_sme),8,74734,,,18.5,,6.5,,,r30 without hold repair at the tree stage: 3016 hold cells and 4293 repair cells; not taken; work tree; routed figures before the ECO
r31,2f7785a,signoff (hydra_sme),8,74651,12692.9,52.5,16.1,0.0,5.1,,0,release 1.2 layout in the work tree: r30 with the macro clock pins settled after hanging; whole sign-off with --record SIGNOFF PASS 28 checks (rtl 50 min with the retimed modules); 35.12 mW (macros 21.62; standard cells 13.51); IR 0.85% VDD 0.73% VSS; 3000 hold cells (2 on macro inputs); 4311 repair cells; equiv-final pass (2709 points; 16758 flip-flops; 5544 complemented); check-final pass (skew 72.9 ps with the macro pins; pins 28 to 55 ps ahead); pin-match liberty-accuracy flat-pair (setup +3.7 ps SS; hold +8.5 ps FF) and reset-budget (pair's part 66.96 ps) pass
r31-pair,2f7785a,signoff (hydra_pair),8,,128.6,,-272.7,,-289.5,,0,pair on r31's block: SIGNOFF OPEN 27 checks passed (record written); only the two tool rows are open; IR VDD 0.27% VSS 0.21%; 70.36 mW; mutants 30 of 30 and 20 of 20
r31-release,fb4c766,signoff --release (hydra_sme; work tree),8,74651,12692.9,52.5,16.1,0.0,5.1,,0,release 1.2 layout r31 in the work tree: signoff run --release SIGNOFF PASS 29 checks with the record in 51 min; make handoff PASS 14 views (layout c788ec72f9c9); not a release run: no clean checkout
r32-release,6e95618,signoff (make signoff from a clean checkout),8,74651,12692.9,52.5,16.1,0.0,5.1,,0,release 1.2: 9 of 10 steps pass in 109 min; SIGNOFF PASS hydra_sme with 29 checks and the record; final DEF and netlist identical to r31 (GDS differs only in its record dates); 35.12 mW (macros 21.62; standard cells 13.51); IR 0.85% VDD 0.73% VSS; 3000 hold cells; 4311 repair cells; equiv-final pass (2709 points; 16758 flip-flops; 5544 complemented); check-final pin-match liberty-accuracy (0 of 1512 beyond) flat-pair (setup +3.7 ps SS; hold +8.5 ps FF) and reset-budget (pair's part 66.96 ps) pass; make handoff PASS 14 views (layout 284fd9d8d9eb) in 41 min; signoff run --release on the same layout: SIGNOFF PASS 29 checks in 44 min; --record after it wrote signoff.csv unchanged
r32-pair,6e95618,signoff (hydra_pair),8,,128.6,,-272.7,,-289.5,,0,release 1.2: SIGNOFF OPEN hydra_pair with 28 checks passed and the record; only the two tool rows are open (signoff 1.6d); IR VDD 0.27% VSS 0.21%; 70.36 mW; mutants 30 of 30 and 20 of 20
r33-first,,signoff --only size slack clocks electrical (hydra_sme; work tree),8,74513,,,-3.1,,8.9,,,the AXI4-Lite slave's order mended in the work tree after fe184f4 (the RTL is that of 9a7cf90 but for a comment changed while synthesis ran; no commit reproduces the run); slack FAIL output_setup/func/SS -3.1 ps core_rst_n to m_axi_bready (3 of 319 output endpoints): synthesis drives m_axi_bready from m_axi_rready through a buffer that the reset-gate step left; size clocks electrical pass; cells from make layout-cells less taps
r33-buffer,,eco (hydra_sme; work tree),8,,,,-4.6,,6.3,,,work tree between 98dab1f and bd44ba1: searches 12 deep found all 5 AXI4 outputs but remove_buffers refused the two buffers before port buffers (RSZ-0097); the flow's own routed view -4.6 ps on core_rst_n to m_axi_bready; not signed off; bd44ba1 bypasses them by hand
r34-lock,bd44ba1,signoff (make signoff; hydra_sme; work tree; stopped),8,74635,,,5.8,,6.5,,,the block's whole run failed its lock check on tb/hydra_tb.sv (the order cases had been added to the locked block testbench) and was stopped with the pair steps; the layout is r34's
r34,06074f0,signoff (make signoff; work tree),8,74635,12658.1,52.5,5.8,0.0,6.5,,0,hydra_sme: 28 checks pass and the record fails on excepted_endpoints 213 against 217 (all else within 2%); SIGNOFF FAIL; final check-final equiv-final (2709 points; 16757 flip-flops; 4247 complemented) and pin-match pass; setup +5.8 ps SS on core_rst_n to m_axi_arvalid; hold +6.5 ps FF; 35.12 mW; IR VDD 0.56% VSS 0.70%; 2723 hold cells; the pair's routing stopped on one Rect Only marker on M7 at u_east core_rst_n so its later steps failed
r35,d5d8f4d,signoff (make signoff; work tree),8,74635,12658.1,52.5,5.8,0.0,6.5,,0,9 of 10 steps pass in 132 min beside make handoff; hydra_sme SIGNOFF PASS 29 checks with the record (figures equal to r34's); 35.12 mW (macros 21.62; standard cells 13.50); IR VDD 0.56% VSS 0.70%; 2723 hold cells; equiv-final pass (2709 points; 16757 flip-flops; 4247 complemented); check-final (19536 scan checks) pin-match liberty-accuracy (0 of 1512 beyond; worst 1.8 ps) flat-pair (setup +1.5 ps SS; hold +9.4 ps FF) and reset-budget (pair's part 68.00 ps; flat +13.74 ps) pass; make handoff PASS 14 views (layout 2f5e18b95bb8)
r35-pair,d5d8f4d,signoff (hydra_pair),8,,128.6,,-259.8,,-293.2,,0,SIGNOFF OPEN hydra_pair with 28 checks passed and the record; only the two tool rows are open (signoff 1.6d); pair routing 0 violations after one extra round; IR VDD 0.25% VSS 0.19%; 70.35 mW; mutants 30 of 30 and 19 of 20
