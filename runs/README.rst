Runs
====

``runs.csv`` lists every run that reached synthesis or beyond, with the
commit whose files reproduce it, the stage reached and its figures. Areas
are standard cells, taps and macros. Slacks are at the slow corner (SS,
0.63 V, 100 C) with OCV and uncertainty, and before the clock tree they
use ideal clocks. Overflow and DRC columns stay empty until the design is
routed. The records below explain the runs that decided something.

- ``hypothesis_count.rst``: the first syntheses and the choice of N_HYP.
- ``first_placement.rst``: the reset gate on the AXI4-Lite ready outputs.
- ``placement.rst``: the placed block at eight hypotheses.
- ``first_signoff.rst``: the first whole sign-off run of the block.
- ``second_signoff.rst``: the second whole run and the partial run after it.
- ``signoff_excerpts.rst``: lines of the sign-off reports behind the README.
