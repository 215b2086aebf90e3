HYDRA-SME integration notes
===========================

The chip carries four ``hydra_sme`` instances, two for each plane of the
biplane C-arm. The two instances of a plane are abutted east to west as in
``hydra_pair``: the plane's pixel stream enters the west instance, passes
through it into the east instance, and leaves the east instance unchanged.
Each instance tracks one stent. This document lists what the chip must
provide and what it may rely on.

Clocks
------

core_clk runs at 1066.7 MHz (937.5 ps) and lite_clk at 533.3 MHz, divided by
two from core_clk's source. Every rising edge of lite_clk must reach the
block's pin within 30 ps of the coinciding rising edge of core_clk, at
every corner. The block's constraints carry 30 ps of extra setup and hold
uncertainty on paths between the two clocks for this offset, and no larger
offset is covered. The two clocks of one instance must come from one
divider, and the pins of both instances of a plane from the same
distribution, balanced, because the seam between them is timed with their
skew.

Resets
------

core_rst_n and lite_rst_n are asynchronous and active low, and must be held
for at least 16 core_clk cycles and 8 lite_clk cycles, with both clocks
running. core_rst_n is the AXI4 manager's ARESETn. A core reset abandons
outstanding AXI4 transactions, so the frame-store socket must be reset
together with the block, as AXI4 requires of the two ends of an
interface. Both instances of a plane must leave core reset together, or the
frame counts in their sideband words will differ and the east instance will
wait for its upstream word until the timeout.

Streams and abutment
--------------------

The stream and sideband pins lie on M4 at the same offsets, in the same
order, on the west and east edges, so two instances abut with no wiring
between them. The block uses 40% of the period on its side of each stream
and sideband pin, so an abutted seam leaves 20% of the period for the skew
between the instances. The input stream must leave at least four cycles
between valid beats and has no ready signal.

Software sets CTRL.FIRST_OF_PLANE in the west instance only, and programs
UPSTREAM_TIMEOUT in the east instance to more than the west instance's back
end needs before its tracker ends (about 2,000 cycles) plus the difference
between the two instances' frame ends.

Frame store
-----------

The AXI4 manager reads the tracked frame from FRAME_BASE with FRAME_STRIDE
bytes between rows and writes the region to REGION_BASE, which must be
aligned to 256 bytes. The region (64 rows of 256 bytes) must not overlap the
frame, because the order of the block's reads and writes is free. The
socket's input and output delays may use 65% of the period (609 ps). The
region is written back within 40,000 cycles of a frame's last pixel when the
socket accepts a request and returns a beat every cycle with at most 120
cycles of read latency.

Power
-----

The static IR-drop limit of 3% per rail is shared out between the levels:
the block's own grid may drop 2%, and the level above 1%. The supply pins
are the block's M9 straps.

The block's drop is computed with the supply fed at bumps on its M9 straps,
in rows at 25, 75, 125 and 175 um above its south edge. Each bump is taken
as three points 4 um apart along its strap, under a 16 um pad.

====== ===============================================
rail   strap centres with bumps (um from the west edge)
====== ===============================================
VDD    31.48, 74.68, 117.88, 182.68, 225.88, 269.08
VSS    48.28, 91.48, 156.28, 199.48, 242.68
====== ===============================================

A bump map that feeds the block at other places must be analysed again.
