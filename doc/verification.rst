HYDRA-SME verification
======================

The RTL is held to the reference model, which implements the HYDRA-SME
specification untimed and bit for bit. The block testbench ``hydra_tb``
was written from the specification alone, and compares every sideband
word, every write-back burst, the read sequence and the status registers
of each frame with the model's results, which the case generator writes to
``tests/cases``.

Testbench runs
--------------

=============== ==============================================================
run             what it checks beyond the per-frame comparison
=============== ==============================================================
workload        frames at exactly one pixel every four cycles; prints the
                pixel rate, the pass-through latency and the write-back time
reset_core      core reset in mid-stream and in mid-warp with the frame store
                reset too, swept over the cycles of an AXI4-Lite access;
                AXI4 valid and ready outputs low at every edge in reset
reset_lite      lite reset after odd and even numbers of accesses, swept over
                an access; configuration kept, no access invented or replayed
reset_both      both resets together; test-mode resets act at once
axi_errors      read and write error responses, 30% stalls, 120-cycle latency
sizes           32 x 16 and 2048 x 16 frames, a tuser in mid-frame
border          markers two pixels from each edge, sources clamped at all edges
upstream        the upstream word of the same frame, on the first frame after
                reset too; stale and missing words end in the timeout
tracking        costs that would saturate without renormalization; markers
                whose peak-list order flips; a marker that fades for one frame
                while two wire features fit the spacing
polarity        bright and dark markers on bright and dark backgrounds; blobs
                of the other polarity are not taken
misses          frames with no, one and two distant peaks; the first region
                after reset over random SRAM contents and after a load
                request; full-scale pixels; more than 32 qualifying pairs;
                thresholds at a window's exact strength
registers       reset values, strobes, W1C, SLVERR, channel orders, settings
                written in mid-frame
=============== ==============================================================

The sign-off command's function checks pass in run r35 (commit d5d8f4d)
with the same figures as in release 1.1's release run r26 (commit c5a22d5)
and the work tree's run r25: all twelve runs, 99.5% of lines and 99.0% of
branches covered, and 30 of 30 mutants caught over all modules and 19 of
20 in control logic; they passed in the release run r22 (commit
5ef143b) with 29 of 30 and 19 of 20. The control survivor cannot change an
output: the back-end sequencer's ``warp_start`` without a reset differs only
in the first cycle of reset, whose readers are reset by the same signal. In
runs r25 and r26 the mutant check set aside 24 mutants by its rule that each changes
only a RAM's idle pins, unused reads or the order of words, or scan mode,
and drew others in their place; mutants of release 1.1's holding logic,
which change only what a macro sees while it is not selected, were of that
kind, and the released testbench could not see them at any output. Release
1.2 removes that logic. The rtl check of run r35 rests on its random runs
for the modules under ``[[retimed]]`` and notes 389 outputs and macro
inputs behind them that never changed in its random cycles; the proof of
the routed netlist (section Registers that store their complement) covers
them.

Pair testbench runs
-------------------

The pair testbench ``hydra_pair_tb`` runs one plane through both instances,
whose outputs are compared with the model frame by frame. Each run reads one
case for each instance, named after the run, and checks the east instance's
sideband words, the pass-through, and for both instances the status and
result registers, the read sequence and the write-back. Every setting of
both instances is read back after each frame's register writes. In every
run a second register write is offered while the first one's response is
held back, and the run ends with a lite reset that catches a write waiting
behind an unanswered one.

=============== ==============================================================
run             what it plays through both instances
=============== ==============================================================
pair            the east instance excludes the west instance's pair on the
                same frame, and times out when the west instance is disabled
pair_upstream   the west instance is not the first of its plane and takes
                its upstream word from the pair's input, which sends it after
                and during the frame, stale, with the pair bit clear, replaced
                by a later stale word, or not at all
pair_tracking   nine frames of two stents that move and turn among decoy
                markers, with heavy length weights, and one east marker that
                fades for a frame
pair_sizes      32 x 16 and 512 x 16 frames, markers that only the
                half-resolution scale detects, and thresholds at a window's
                exact strength at both scales and at several columns
pair_crowd      more than 32 qualifying pairs in both instances, so that
                pairs replace weaker ones while each instance keeps its track
=============== ==============================================================

The five runs take 16 seconds together. A sign-off run of the pair's
whole sign-off run with these runs (run r35) covers 99.0% of lines and
97.9% of branches, and catches 30 of 30 mutants over all modules and 19
of 20 in control logic, one more of each being proved equivalent.

Checks of the project's own
---------------------------

Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - check
     - what it holds
     - failure seen on
   * - ``scripts/check_floorplan.tcl``
     - utilization, aspect, keep-outs, pin sides and mirrored offsets, macro
       places and orientation, chains, routing layers
     - a DEF with ``m_pix_tdata[3]`` moved by 0.192 um; a reset synchronizer
       swapped for a scan flip-flop
   * - ``scripts/check_placed.tcl``
     - constraints that match nothing, unconstrained endpoints, illegal
       macros, unconnected supply pins
     - an SDC naming a missing port; an SDC without the AXI4 output delays;
       two overlapping macros; a cell taken off VDD
   * - ``scripts/measure_slvt.py``
     - SLVT share at most 35%
     - the limit set to 10%
   * - ``tb/reset_xcheck_tb.sv``
     - no control output unknown in and after reset, in four-state
       simulation
     - a stream valid output left undriven in a copy of the RTL
   * - ``tb/lite_order_tb.sv`` (``make lite-order``)
     - the AXI4-Lite slave's offer of its readies at every lite_clk edge,
       no read address taken beside or inside a write, each response
       within four lite_clk cycles of the edge that registered the access,
       each read's data against the last write registered before it; a
       write and a read presented together or with the read waiting first,
       after a read and after a write, behind a stream of 60 writes, and
       with a write's data 1 to 9 cycles after its address (56 runs of the
       three cases)
     - release 1.2's slave, with 278 failures over the three cases (a
       read answered 5 lite_clk cycles after its address edge in case 1,
       185 in case 2 and 6 to 14 in case 3)
   * - ``hydra_tb``
     - every result against the model
     - one corrupted expected value for each kind of record; stub designs
       with a wrong response or latency
   * - ``scripts/pin_match.py``
     - the pin-order file against the abstract, and the east stream pins
       against their west twins
     - one pin shifted by one track in the LEF, and in the pin-order file
   * - ``scripts/liberty_accuracy.py``
     - boundary slacks of the Liberty views within 10 ps of flat timing
     - the views of run r10, 18 of 1,512 slacks beyond (up to 184 ps)
   * - ``scripts/flat_pair_timing.tcl``
     - every endpoint of the pair, flat, in both modes at SS, TT and FF
     - the pair of run r17, reset to the AXI4 valids -69.9 ps at SS
   * - ``scripts/stitch_spef.py``
     - the pair's parasitics joined with the block's at every instance pin,
       for flat timing; units, names and every line of both files read
     - a block SPEF cut off in mid-net; a block SPEF in other capacitance
       units
   * - ``scripts/reset_budget.py`` (``make reset-budget``)
     - the pair's part of the worst reset assertion path within the 70 ps
       that the block keeps for it; every reset item met flat by 10 ps and
       with the Liberty view; the segments add up to each arrival
     - release 1.0's pair (run r22): its part 100.6 ps, flat slack 3.3 ps
   * - ``scripts/clock_tree.tcl`` (``make clock-tree``)
     - insertion at most 350 ps and skew within 80 ps for both clocks, at
       SS, TT and FF, also with the macro clock pins counted; each macro
       clock pin driven directly by a clock gate of its own and not later
       than the earliest register that drives its macro's inputs
     - release 1.0.1's layout (run r24): all ten macro clock pins driven by
       tap buffers, with no gate
   * - ``scripts/macro_power.py`` (``make macro-power``)
     - power by macro and by standard-cell group from a whole sign-off
       run; the clock pins' power no more than the macro's internal power;
       every clock and enable pin with activity; the parts adding up to
       the sign-off's macro figure
     - release 1.0.1's run (r24) with the FIFO's write clock taken out of
       the activity; a report without the figure ``macro_power_mw``

   * - ``tools/equiv_result.py`` (``make equiv``, ``make equiv-final``)
     - the equivalence proof's verdict equivalent, every compare point
       compared, and every flip-flop of the proved netlist a kept bit of the
       synthesis register record and the reverse
     - a copy of the report with the verdict NO_ANSWER and exit code 2; a
       copy of the register record without one kept register
   * - ``tools/output_polarity.py`` (``make synth``)
     - every register within two gates of an output port stores its RTL
       value
     - a copy of the register record with one stream data register marked
       as complemented
   * - ``tools/macro_polarity.py`` (``make synth``)
     - every register that a macro input reads through buffers and
       inverters alone stores its RTL value
     - the netlist of run r27, built without naming them: 380 such
       registers stored the complement
   * - ``flow/cts.tcl`` (``make cts``)
     - every AXI4 output that the core reset reaches has a cell of its
       reset path moved beside its pin
     - run r28 with the output gates required as well: ``m_axi_rready``
       and ``m_axi_bready``, whose gates also feed the block's own logic
   * - ``scripts/layout_cells.py`` (``make layout-cells``)
     - cells that layout adds, by kind, stage and cause, reconciled with
       each stage's log
     - a copy of the final DEF cut to 90 MB; a clock tree log cut before
       its hold repair

Registers that store their complement
-------------------------------------

From release 1.2 synthesis may store the complement of a register's RTL
value where that saves the inverter behind the scan flip-flop's only
output, and the register record gives each register's polarity. The
sign-off's rtl check pairs registers with the RTL's by their next state,
so it cannot pair a complemented register, nor a register whose next
state reads one. Every unit but the reset synchronizers, and the four
registers that the check names by the nets between units (``peak_count``,
``pair_count``, ``frame_index``, ``full_column_valid``), are therefore
listed under ``[[retimed]]`` in ``signoff/hydra_sme.toml``, each with its
reason, and rest there on the check's random runs. For them the proof
stands: ``make equiv-final``, a step of ``make signoff``, proves the routed
netlist, ECOs included, equal to the RTL with the equivalence tool, the
synthesis stages and the register record, and fails on anything short of
a full proof (run r35: 2,709 compare points, 16,757 flip-flops, 4,247 of
them storing the complement). CI proves the placed netlist the same way
(``make equiv``). The sign-off's own equiv check compares the final
netlist with the synthesized one, whose registers have the same polarity,
register by register.

Where each check runs
---------------------

CI runs the function checks, the four-state reset simulation, the
AXI4-Lite order testbench, the checks
of the placed design and its floorplan, equivalence of the placed netlist
and the early sign-off of both levels. Equivalence of the routed netlist
with the RTL (``make equiv-final``), gate-level simulation, equivalence
of the final netlist with the synthesized one, the crossing check and every layout check run in the
whole sign-off of ``make signoff``, with the project's checks of the final
layout (``make check-final``, ``make pin-match``, ``make liberty-accuracy``,
``make flat-pair`` and ``make reset-budget``). The reset scheme's protection against a partly
seen asynchronous assertion is structural, so RTL simulation cannot show
it; the crossing check of the routed netlist holds the reset inputs to
their synchronizers.

Flat timing before release 1.0.1
--------------------------------

Until release 1.0.1, flat timing of the pair read each instance's
parasitics with ``read_spef -path`` and the pair's own on top. The timer
looks a driver's network up by the highest net that it drives, so for
every net across an instance pin it used the pair's network, which ends at
the pin: the wire beyond the pin and the wire into a load beyond it were
lost. The flat figures of releases up to 1.0, and the Liberty views'
accuracy measured against them, were taken so; release 1.0's reset path
read +5.3 ps where the joined parasitics give +3.3 ps, and the views'
worst difference was 5.1 ps where the joined parasitics gave 2.4 ps
(``runs/sixth_signoff.rst``). Flat timing now reads parasitics joined at
each pin by ``scripts/stitch_spef.py``. Coupling capacitances of a joined
block net are taken to ground, as the timer takes every coupling
capacitance by default.
