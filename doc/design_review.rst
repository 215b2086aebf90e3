HYDRA-SME design review
=======================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked out
from the same two documents. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Test
names are runs of the block testbench (``hydra_tb``, by its ``+test=``
argument) or of the pair testbench (``hydra_pair_tb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The second instance paired before the first one's tracker had ended
       and excluded the pair of an earlier frame, or nothing in the first
       frame.
     - serious
     - The sideband word carries the frame index modulo 8 and a pair bit;
       pairing waits for the word of its own frame up to a programmed
       timeout. CTRL.FIRST_OF_PLANE skips the wait.
     - ``hydra_tb +test=upstream``, ``hydra_pair_tb +test=pair``
   * - DR-02
     - Costs only grew, so after about 171 frames every lane saturated and
       the best pair was chosen by index.
     - serious
     - After each update the cost of lane 0 is subtracted from every
       survivor, in the RTL and the model.
     - ``hydra_tb +test=tracking``
   * - DR-03
     - The first region after reset averaged undefined SRAM contents.
     - serious
     - A load flag, set by reset and by CTRL.LOAD, makes the next region
       store the samples themselves.
     - ``hydra_tb +test=misses`` (random macro contents at start)
   * - DR-04
     - The marker order followed the peak-list order, so a stent turning
       through the flip angle read a displacement of 80 px and turned the
       warp axis half a turn.
     - serious
     - Each lane scores both orders and keeps the cheaper; the hypothesis
       stores the winning order and the warp axis follows it.
     - ``hydra_tb +test=tracking``
   * - DR-05
     - Intensity-weighted centroids lost the sub-pixel offset on a bright
       background and gave the wrong sign for dark markers.
     - serious
     - Weights are contrast over the lowest (bright) or highest (dark)
       border pixel of the 5 x 5 window.
     - ``hydra_tb +test=polarity``
   * - DR-06
     - A read's round trip of about 131 cycles slightly exceeded the
       128-entry FIFO, stalling single-beat runs about 2% of the time.
     - minor
     - The 40,000-cycle write-back limit is stated for socket latency up to
       120 cycles; the FIFO stays at 128 entries.
     - ``hydra_tb +test=axi_errors`` (120-cycle latency)
   * - DR-07
     - A reset of one domain alone invented an AXI4-Lite access (write of 0
       to address 0) or replayed the last one.
     - serious
     - While either reset is asserted, each domain's copy of the other's
       toggle follows the live toggle. An access that the slave registered
       before a core reset is performed before the reset acts and ends with
       its usual response.
     - ``hydra_tb +test=reset_lite``, ``+test=reset_core``,
       ``+test=reset_both``
   * - DR-08
     - With a synchronous reset, AXI4 valid outputs stayed high for two
       cycles while the socket was already in reset.
     - serious
     - The reset synchronizer asserts at once and its output gates every
       AXI4 valid and ready output; the socket is reset with the block.
     - ``hydra_tb +test=reset_core`` (assertion at every edge in reset)
   * - DR-09
     - A frame without a pair wiped the tracker and warped with a zero axis
       length.
     - serious
     - Such a frame keeps the hypotheses with the miss cost added, sends
       its sideband word with the pair bit clear, skips the warp and sets
       STATUS.MISS.
     - ``hydra_tb +test=misses``
   * - DR-10
     - Crossings between core_clk and lite_clk were timed with no offset
       between the clock pins, hiding up to 35 ps of divider delay.
     - serious
     - Paths between the two clocks carry 30 ps of extra setup and hold
       uncertainty at both levels; the integration notes bound the offset.
     - constraints, placed timing report of the inter-clock paths
   * - DR-11
     - A region base such as 0x0F80 put a row burst across a 4 KB page.
     - minor
     - REGION_BASE is aligned to 256 bytes (bits 7:0 are not stored).
     - ``hydra_tb +test=registers`` (REGION_BASE bits 7:0 read back as 0)
   * - DR-12
     - A size or kernel written in mid-frame took effect in mid-frame.
     - minor
     - Frame settings are shadowed at tuser and back-end settings at the
       back end's start.
     - ``hydra_tb +test=registers`` (sizes written in mid-frame wait for the next tuser)
   * - DR-13
     - The pair's port budgets absorbed the block's clock insertion delay.
     - serious
     - Port budgets at both levels count from the mean clock arrival at
       hydra_sme's registers; the pair's configuration gives its budgets.
     - early run of ``hydra_pair`` passes; the whole run of the routed
       pair (r24) counts the pair's budgets from the clock port (output
       setup -305 ps, input hold -320 ps at SS), listed as open in two
       item rows; the block's own run meets the budgets from its register
       arrival, and ``make flat-pair`` meets them flat from the mean
       arrival (r24)
   * - DR-14
     - The cell setting, read as a ceiling, is 1.5 times too high.
     - serious as reported
     - No change: the setting is twice the estimate on purpose. The size
       is held by the project's own count and the frozen outline.
     - cell count in the runs table
   * - DR-15
     - Hold padding on 1,504 macro inputs was missing from the estimate.
     - minor
     - The macros' clock pins are taken about 40 ps ahead of their
       registers, and 3,000 layout buffers are counted.
     - clock tree run (next step)
   * - DR-16
     - Insertion delay and skew are not in the locked limits.
     - minor
     - No change: the project's own script measures both clocks, with
       pending keys until met.
     - clock tree run (next step)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A marker fades for one frame while two wire features fit the
       spacing; only new pairs became hypotheses, so the false pair took
       over for good.
     - serious
     - Every old hypothesis also competes unmatched at its cost plus the
       miss cost; if one wins, the frame is a miss. Costs are renormalized
       after every frame.
     - ``hydra_tb +test=tracking``
   * - R2-2
     - A bright blob passes the determinant test when dark markers are
       selected, and its centroid weights are all zero (0/0).
     - serious
     - A candidate needs a trace of the selected polarity's sign; a zero
       weight sum gives the centre pixel.
     - ``hydra_tb +test=polarity``
   * - R2-3
     - An asynchronous reset assertion reached flip-flops of running logic,
       so a register could keep a mixture of old and new bits.
     - serious
     - Only the port gating sees the asynchronous assertion; a plain
       two-stage synchronizer takes the reset input into each domain, so
       every other flip-flop sees it assert and release at a clock edge.
     - ``hydra_tb +test=reset_lite``, ``+test=reset_both``
   * - R2-4
     - Full-scale samples rounded to 4096.0 and wrapped the Q12.4
       accumulator to black.
     - serious
     - The 14-bit sample is shifted left two bits into Q12.4 exactly; the
       largest value is 65532.
     - ``hydra_tb +test=misses`` (full-scale area)
   * - R2-5
     - With more than 32 qualifying pairs, the table kept the first 32
       tested and could drop the true pair.
     - serious
     - Pairs are ranked by their weaker peak; a full table replaces its
       lowest rank, with stated tie rules.
     - ``hydra_tb +test=misses``

Release 1.1 review
------------------

The change of release 1.1 (plan, section Release 1.1) was reviewed in the
same way before it was made, from the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - New clock gates on register banks would stop the synchronous reset.
       Every register is cleared by its domain's synchronized reset with
       the clock running, and a gate enabled only by a bank's load
       condition gives the bank no edge during reset. With the AXI4 read
       address slice stalled by arready low, a 16-cycle core reset would
       leave m_axi_arvalid high, and the manager would return a beat for
       which the reset FIFO holds no entry. A lite reset alone would leave
       the core's copy of the lite toggle at 1 after an odd number of
       accesses, and the core would carry out an access that was never
       made.
     - serious
     - Release 1.1 gates only the macros' clocks, and every register bank
       keeps its clock as released. The registers added in front of the
       macros hold only addresses, write enables and write data, have no
       reset and are loaded only in a cycle that selects their macro; the
       chip enables that select a macro are reset with the clock running,
       so no macro is clocked during or after a reset until the logic
       selects it. A later gate on a bank takes its domain's reset into
       its enable.
     - ``hydra_tb +test=reset_core``, ``+test=reset_lite`` and
       ``+test=reset_both`` (each reset alone in mid-traffic, and both
       together) in the sign-off's bench, on the RTL, on the synthesized
       netlist and on the final netlist; the four-state reset simulation
       of the final netlist (``make reset-xcheck-final``); all pass in
       run r25 and in the release run r26
   * - DR-18
     - A gate followed by a buffer would cost hold slack on every macro
       input. ICGx1 cannot drive a macro's 25 fF clock pin (about a 325 ps
       edge at SS, against the macro's 227 ps limit). With a BUFx4 behind
       it, the gate and buffer add about 88 ps at SS and 47 ps at FF above
       the point where the macro's branch leaves its registers' branch, so
       about 9 ps of hold at SS and 5 ps at FF would be lost at 5% OCV on
       each of the 1,504 macro inputs.
     - minor
     - Each gate drives its macro's clock pin directly and nothing else,
       sized for the pin (ICGx8DC, about 35 ps at SS); the layout places
       it beside the pin, keeps its net free of buffers, and takes its
       clock from the tree so that the macro's pin stays about 40 ps ahead
       of the registers around it. The hold cells on macro inputs are
       counted again after the tree.
     - the clock tree check of the final layout (``make clock-tree``:
       each macro pin's gate delay and arrival against its input
       registers); the hold cell count by endpoint (``make layout-cells``)
       beside release 1.0.1's: runs r25 and r26 (release), each pin 30 to
       44 ps ahead at SS, 106 hold cells on macro inputs against 184
       (``runs/macro_clocks_r25.rst``)

Release 1.2 review
------------------

The change of release 1.2 (plan, section Release 1.2) was reviewed before
it was made, from the requirements and the plan.

Correction to the release 1.1 review: its power targets were set on the
macros' Liberty power, but the sign-off's macro figure also holds the
17.8 mW that the locked ``power.macro_mw`` adds for IR analysis, so those
targets could not be met as written. Release 1.1 measured 3.82 mW of
Liberty power in the macros and 18.16 mW in the block without the added
estimate. The same release measured the macros' input power at 0.007 mW
with and without the input-holding registers, so that half of its change
saved nothing, and release 1.2 removes it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - The sign-off's register comparison would cover almost no registers.
       With complemented registers in every unit, the sign-off's rtl check
       cannot pair them, every module goes under ``[[retimed]]``, and their
       registers rest on random runs that seldom form whole frames of the
       programmed size. A saturated tracker cost, a full peak list or a
       4 KB split in the warp would then never be compared, while CI
       proves only the netlist at global placement, before the tree, hold
       repair, routing and the ECO.
     - serious
     - ``make signoff`` proves the routed netlist, ECOs included, equal to
       the RTL with the equivalence tool, the synthesis stages and the
       register record (``make equiv-final``), and fails on any verdict but
       equivalent, a compare point left uncompared, or a flip-flop of the
       netlist that the register record does not hold. The modules listed
       under ``[[retimed]]`` are every unit but the reset synchronizers,
       and four registers that the rtl check names by the nets between the
       units (``peak_count``, ``pair_count``, ``frame_index``,
       ``full_column_valid``); the proof stands for all of them.
     - ``make equiv-final`` in ``make signoff``: passes in run r35 (2,709
       compare points, 16,757 flip-flops, 4,247 storing the complement);
       the rtl check of run r28 found 14,730 registers whose next state
       differs from the RTL's, in every unit, and that of run r35 passes
       with the modules listed
   * - DR-20
     - Complementing shortens the tightest hold paths at FF. A register
       read directly by another register or a macro input loses the
       inverter between them, so its hold slack falls by one inverter's
       delay. A hold cell (about 0.084 um2) costs more than the inverter
       it replaces (about 0.045 um2), and the 1,504 macro inputs carry a
       50 ps hold from a typical-only model.
     - minor
     - Every register that a macro input reads through buffers and
       inverters alone keeps its polarity, named to synthesis whole
       vector by vector until none stores its complement; unnamed, 929
       macro input pins were read straight from QN and 978 hold cells
       served macro inputs (run r27). Naming also the 432 registers whose
       direct register paths got hold cells in run r28 saved 350 hold
       cells but cost 1,757 logic cells (run r29), so those keep the
       polarity that synthesis chose.
     - hold cells by endpoint class, with direct register and macro
       paths apart (``make layout-cells``): 62 on macro inputs and 1,210
       on direct register paths of 2,723 in run r35, against 105 and 1,579
       of 4,515 in release 1.1 (``runs/eighth_signoff.rst``)
   * - DR-21
     - Output registers would lose their inverter and change the ports'
       timing. Each output register drives its pin through an inverter
       behind QN, so synthesis would complement exactly these registers.
       Clock-to-output would drop by an inverter on every output, the
       Liberty views would change, and the hold path across the pair's
       seam would shorten.
     - minor
     - The registers within two gates of an output port keep release
       1.1's polarity and inverters, and synthesis fails if one stores its
       complement. Naming them to synthesis kept their polarity too, but
       put a buffer between each kept inverter and its port, so they are
       left unnamed, and synthesis keeps their polarity itself.
     - the polarity check after synthesis (310 registers at 348 output
       ports, synthesis of commit d5d8f4d); pin match passes in run r35,
       and Liberty accuracy (0 of 1,512 boundary slacks beyond 10 ps) and
       flat pair timing pass in run r35
   * - DR-22
     - Removing the holding registers changes the chains. Chains 0 to 6
       lose 1,296 flip-flops between them, and each SDFH stage inverts, so
       a chain that loses an odd number returns its flush pattern
       inverted.
     - minor
     - The chains are stitched again after the tree, and the shift
       simulation reads each chain's length and inversion from the final
       netlist's chain file.
     - the scan shift simulation of the final netlist (``make
       scan-shift``), seven chains of 2,378 flip-flops and one of 101,
       19,536 checks in run r35
   * - DR-23
     - The hand-off netlist lacked the record of complemented registers.
       An integration equivalence run that pairs registers by name, or a
       chip test that reads a configuration register by its RTL name,
       would see 4,247 registers inverted (run r35).
     - minor
     - The register record is a hand-off view
       (``hydra_sme.registers.tsv``), and the integration notes say that a
       register may store the complement of its RTL value.
     - ``make handoff`` lists the view (layout of run r35)
