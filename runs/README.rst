Runs
====

``runs.csv`` lists every run that reached synthesis or beyond, with the
commit whose files reproduce it, the stage reached and its figures. Areas
are standard cells, taps and macros. Slacks are at the slow corner (SS,
0.63 V, 100 C) with OCV and uncertainty, and before the clock tree they
use ideal clocks. Overflow and DRC columns stay empty until the design is
routed. ``signoff.csv`` holds each level's main figures as the sign-off
command wrote them with ``--record``, against which later runs are checked. The records below explain the runs that decided something.

- ``hypothesis_count.rst``: the first syntheses and the choice of N_HYP.
- ``first_placement.rst``: the reset gate on the AXI4-Lite ready outputs.
- ``placement.rst``: the placed block at eight hypotheses.
- ``first_signoff.rst``: the first whole sign-off run of the block.
- ``second_signoff.rst``: the second whole run and the partial run after it.
- ``third_signoff.rst``: the reset crossing, the grid, the resets in scan shift, the pair's first
  whole run and the Liberty views (r09 to r13).
- ``fourth_signoff.rst``: the scan chains ordered by clock leaf, the hold cells, and flat timing of the
  pair (r16, r17).
- ``fifth_signoff.rst``: the reset bound shared between the levels, and the sign-off of both levels on
  it (r18 to r21).
- ``release.rst``: the release runs of release 1.0 (r22), release 1.0.1 (r24) and release 1.1 (r26),
  with release 1.1's figures beside release 1.0.1's.
- ``sixth_signoff.rst``: the pair's reset branches brought within the block's share, and flat timing
  with the parasitics joined at the instance pins (r22-retimed, r23).
- ``reset_budget_r22.rst``, ``reset_budget.rst`` and ``reset_budget_r26.rst``: the worst reset assertion path at SS split into
  its segments at both levels, for release 1.0's layout (r22-retimed), release 1.0.1's (r24) and
  release 1.1's (r26), as ``make reset-budget`` writes them.
- ``seventh_signoff.rst``: release 1.1's change (macro clocks gated, macro inputs held), its runs
  r25-first to r25, the reset path's mend and the power attempts.
- ``macro_power_r24.rst`` and ``macro_power_r25.rst``: power by macro and by standard-cell group,
  with each macro port's select rate, before and after release 1.1's change, as ``make
  macro-power`` writes them.
- ``macro_clocks_r25.rst``: each macro clock pin against its input registers, and the hold cells
  by endpoint beside release 1.0.1's.
- ``eighth_signoff.rst``: release 1.2's area recovery, its before table and the runs r27 to r31.
- ``ninth_signoff.rst``: the AXI4-Lite slave's order mended, its testbench, and the layout runs r33-first
  to r35, with the reset paths to the AXI4 outputs and the pair's routing.
- ``signoff_excerpts.rst``: lines of the sign-off reports behind the README.
