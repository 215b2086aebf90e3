Hypothesis count
================

Runs r01, r02 and r04 in the runs table.

The first synthesis of the whole RTL, with 16 hypotheses, counted 86,400
cells and 27,201 um2 including the 14,294 um2 of the nine macros (r01).
The plan had estimated about 55,600 placed cells. Three things explain
most of the difference:

- Every ASAP7 flip-flop with a scan twin has only an inverted output, and
  the registers keep their polarity for the equivalence checks, so each of
  the 18,953 registers brings an inverter.
- The pair table held both markers of all 32 pairs (2,816 flip-flops).
- Each tracker lane took about 1,700 cells against the plan's 1,100.

The pair table was cut to peak indices, length and angle, with the markers
fetched from the centroid table through a read port (r02: 84,813 cells).
The tracker lane is mostly its three weight multipliers and the
displacement adders, which the function needs.

========== ======= =========== ===========
N_HYP      cells   registers   area (um2)
========== ======= =========== ===========
16 (r02)   84,813  18,761      26,966
8 (r04)    70,433  17,032      24,976
========== ======= =========== ===========

Eight hypotheses come nearest the plan's 50,000 placed cells within the
accepted range of 8 to 24, so N_HYP is 8. The cell area without macros,
10,682 um2, is 24% above the plan's 8,600 um2, and the outline is sized
from it (see the placement record).
