HYDRA-SME specification
=======================

HYDRA-SME finds the two radio-opaque markers of a stent in a live
angiography stream, tracks them from frame to frame, and accumulates a
motion-compensated image of the stented segment. It is hardened once on
ASAP7 as a block of about 50,000 placed cells and nine SRAM macros, and the
chip places it four times. The two instances of one C-arm plane abut east
to west: the plane's pixel stream passes through the first instance into
the second, and the second is told which stent the first has taken.

This document defines the function bit-exactly. The reference model
implements it untimed, and the RTL and the testbench are held to both.
Ports, registers and reset behaviour are in the HYDRA-SME interface
specification. The floorplan, clocking and the derivation of sizes and
margins are in the HYDRA-SME implementation plan.

Notation
--------

All arithmetic is on integers of unlimited width unless a width is given.
``a >> n`` is an arithmetic shift, that is ``floor(a / 2**n)``, also for
negative ``a``. ``rnd(n, d)`` is ``floor((2n + d) / (2d))`` for ``d > 0``,
which rounds ``n / d`` half up. ``sat(v, lo, hi)`` clamps ``v`` to
``[lo, hi]``. Coordinates are unsigned Q11.4 in full-resolution pixels
(15 bits) unless stated.

Frames and pixels
-----------------

A pixel is ``tdata[13:0]`` of a stream beat. The processing ignores
``tdata[15:14]``, and the pass-through forwards all 16 bits. A frame is
``WIDTH`` by ``HEIGHT`` pixels in raster order. ``WIDTH`` must be a
multiple of 16 from 32 to 2048, and ``HEIGHT`` even from 16 to 2048.

The beat with ``tuser`` set is pixel (0, 0) of a new frame. Every later
valid beat advances the column ``x``, and after column ``WIDTH - 1`` the
row ``y`` advances. The frame ends with pixel ``(WIDTH - 1, HEIGHT - 1)``,
and beats after it are ignored until the next ``tuser``. ``tlast`` is
passed through and is not used by the processing. A ``tuser`` before the
frame has ended abandons that frame (``STATUS.ABORT``) and starts a new
one. A frame is processed only if ``CTRL.ENABLE`` is set at its ``tuser``.

Settings that shape a frame (``CTRL.ENABLE``, ``CTRL.POLARITY``,
``FRAME_SIZE``, ``THRESHOLD``, ``RADII.NMS``, ``NORM_SHIFT`` and both
kernel sets) are copied to shadow registers at ``tuser``. The back end's
settings are copied when the back end starts. A register write therefore
never takes effect in the middle of a frame.

The frame counter counts the frames that began with ``CTRL.ENABLE`` set
and reached their last pixel, from 0 after a core reset. A frame's index
is the counter's value at its last pixel, before the increment.

Scales
------

The full-resolution image ``p(x, y)`` is the frame. The half-resolution
image has ``WIDTH / 2`` by ``HEIGHT / 2`` pixels::

    q(X, Y) = (p(2X, 2Y) + p(2X+1, 2Y) + p(2X, 2Y+1) + p(2X+1, 2Y+1) + 2) >> 2

A window of scale ``s`` is the 5 x 5 neighbourhood ``w(i, j) = I(cx + i,
cy + j)`` for ``i, j`` in -2..2 of a centre ``(cx, cy)`` of that scale's
image ``I``. Centres lie at least two pixels inside the border:
``2 <= cx <= Ws - 3`` and ``2 <= cy <= Hs - 3``.

Hessian and determinant
-----------------------

Each scale has its own kernel set of 13 signed Q1.7 coefficients (raw
8-bit two's complement values, -128 to 127): ``k[a][b]`` for ``a, b`` in
0..2, and ``m[a][b]`` for ``a, b`` in 1..2, where ``a`` is the column
offset and ``b`` the row offset. The Dyy kernel is the transpose of the Dxx
kernel, and the Dxy kernel is odd in both directions::

    Sxx = sum over i, j of k[|i|][|j|] * w(i, j)
    Syy = sum over i, j of k[|j|][|i|] * w(i, j)
    Sxy = sum over i != 0, j != 0 of sign(i) * sign(j) * m[|i|][|j|] * w(i, j)

    Dxx = (Sxx + 64) >> 7        Dyy = (Syy + 64) >> 7        Dxy = (Sxy + 64) >> 7

The folded form (the sum of the pixels that share a coefficient, then one
product per coefficient) gives the same result: nine products for Dxx,
nine for Dyy and four for Dxy. Each of Dxx, Dyy and Dxy fits 20 bits
signed. Then::

    trace    = Dxx + Dyy
    det      = Dxx * Dyy - Dxy * Dxy
    strength = sat(det >> NORM_SHIFT[s], 0, 2**24 - 1)

``NORM_SHIFT[s]`` (0 to 31) is the scale normalization of scale ``s``.

A window is a candidate when ``strength > THRESHOLD`` and its trace has the
sign of the selected polarity: ``trace < 0`` for bright markers
(``CTRL.POLARITY`` = 0) and ``trace > 0`` for dark markers. With kernels
that approximate a second derivative of a Gaussian, a bright blob has a
negative trace. A blob of the other polarity has the same determinant, and
the trace test keeps it out of the peak list.

Candidate records
-----------------

The background ``b`` of a window is the lowest of its 16 border pixels
(``max(|i|, |j|) = 2``) for bright markers, or the highest for dark ones.
The centroid weights of the inner 3 x 3 pixels are::

    bright:  wt(i, j) = max(0, w(i, j) - b)
    dark:    wt(i, j) = max(0, b - w(i, j))        for |i|, |j| <= 1

    Sw = sum of wt        Sx = sum of i * wt        Sy = sum of j * wt

``Sw`` fits 18 bits unsigned, ``Sx`` and ``Sy`` 17 bits signed. The record
also carries the scale and the centre in Q11.4: ``(16 cx, 16 cy)`` at full
resolution and ``(32 cx + 8, 32 cy + 8)`` at half resolution, the centre of
the 2 x 2 block that the half-resolution pixel averages.

Candidates are taken in the order in which their windows complete. The
full-resolution window of centre ``(cx, cy)`` completes with pixel
``(cx + 2, cy + 2)``. The half-resolution window of centre ``(cx, cy)``
completes with half-resolution pixel ``(cx + 2, cy + 2)``, that is with
full-resolution pixel ``(2 cx + 5, 2 cy + 5)``. Where one pixel completes
both, the full-resolution candidate comes first.

Peak list
---------

The peak list has 32 entries, each with a valid bit, the centre, the
strength, the scale and the three sums. It is emptied at the ``tuser`` of a
processed frame. A candidate ``c`` is applied as follows, with ``R`` the
suppression radius ``RADII.NMS`` in pixels:

1. ``M`` is the set of valid entries ``e`` with ``|Xe - Xc| <= 16 R`` and
   ``|Ye - Yc| <= 16 R``.
2. If ``M`` is not empty and ``c`` is stronger than every entry of ``M``,
   ``c`` is written to the lowest-numbered entry of ``M`` and the other
   entries of ``M`` are invalidated. If ``M`` is not empty otherwise,
   ``c`` is dropped.
3. If ``M`` is empty and an entry is invalid, ``c`` is written to the
   lowest-numbered invalid entry.
4. If ``M`` is empty and all entries are valid, the weakest entry (the
   lowest-numbered one among equals) is replaced by ``c`` if ``c`` is
   stronger, and ``c`` is dropped otherwise.

Stronger means a strictly greater strength. After a frame, no two valid
entries lie within the radius of each other.

Centroids
---------

After the frame's last pixel each valid entry's centroid is::

    full resolution:  ox = rnd(16 Sx, Sw)     oy = rnd(16 Sy, Sw)
    half resolution:  ox = rnd(32 Sx, Sw)     oy = rnd(32 Sy, Sw)
    ox = oy = 0 where Sw = 0

    Cx = X + ox        Cy = Y + oy

Because ``|Sx| <= Sw``, an offset never exceeds one pixel of its scale, and
the centroid stays inside the frame. The weights are contrast over the
local background, because plain intensity weights leave a marker on a
bright background with almost no sub-pixel offset. A window whose weights
are all zero keeps its centre pixel.

Upstream exclusion
------------------

The second instance of a plane must not track the stent that the first
instance has taken. The block stores the latest word received on the
sideband input (``s_side_tvalid``), with its frame count. A core reset
empties the store. Unless ``CTRL.FIRST_OF_PLANE`` is set, the back end
waits after the centroids for a stored word whose frame count equals the
frame's index modulo 8. The wait ends when such a word is stored, or after
``UPSTREAM_TIMEOUT`` + 1 cycles (``STATUS.UPSTREAM_TIMEOUT``); a word that
arrives in the last of these cycles is still taken. After a timeout, and
for a word whose pair bit is clear, nothing is excluded. Otherwise every
peak whose centroid lies within ``E = RADII.EXCL`` pixels
(``|dx| <= 16 E`` and ``|dy| <= 16 E``) of either upstream marker is left
out of pairing. The test does not depend on the order of the upstream
markers.

Pairing
-------

Pairing tests the 496 index pairs ``(i, j)``, ``i < j``, in the order
``i = 0..30``, ``j = i+1..31``, one a cycle. A pair qualifies when both
entries are valid and not excluded and::

    d2 = (Cxj - Cxi)**2 + (Cyj - Cyi)**2
    (16 SPACING.MIN)**2 <= d2 <= (16 SPACING.MAX)**2

Its rank is the strength of its weaker peak. The pair table has 32 slots.
A qualifying pair takes the next free slot. When the table is full, the
slot of the lowest rank (the highest-numbered one among equals) is
replaced if the new pair's rank is strictly higher, and the new pair is
dropped otherwise. The table keeps slot order: marker A of a pair is the
peak of index ``i`` and marker B the peak of index ``j``.

Length and angle
----------------

For each pair, with ``dx = Bx - Ax`` and ``dy = By - Ay``::

    L = floor(sqrt(dx**2 + dy**2))            Q11.4, 16 bits

The angle ``theta`` (12 bits, in 1/4096 of a turn) comes from 11 vectoring
steps::

    x, y, z = dx, dy, 0
    if x < 0:  x, y, z = -x, -y, 2048
    for i in 0..10:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    theta = z mod 4096

    ATAN = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1

The right-hand sides use the values of ``x`` and ``y`` from before the
step. ``x`` and ``y`` fit 18 bits signed.

Tracker
-------

The tracker keeps ``N_HYP`` hypotheses (8, set at synthesis), each with a
valid bit, markers A and B, length ``L``, angle ``theta`` and a 16-bit
cost. A core reset invalidates them all. With ``P`` pairs in the table,
the update builds a list of candidate hypotheses.

For each pair ``p`` in slot order and each valid hypothesis ``h``, both
orders ``o`` of the pair's markers are scored::

    o = 0:  A' = Ap, B' = Bp, theta' = theta_p
    o = 1:  A' = Bp, B' = Ap, theta' = (theta_p + 2048) mod 4096

    disp  = (|A'x - Ax| + |A'y - Ay| + |B'x - Bx| + |B'y - By|) >> 4
    dlen  = |Lp - L| >> 4
    delta = (theta' - theta) mod 4096
    dang  = min(delta, 4096 - delta)

    t    = min(WD * disp + WL * dlen + WA * dang, 65535)
    cost = min(cost_h + t, 65535)

``WD``, ``WL`` and ``WA`` are the 8-bit fields of ``COST_WEIGHT``. The
pair's candidate takes the lowest cost over all ``(h, o)``, the lower
``h`` and then ``o = 0`` among equals, and stores ``A'``, ``B'``, ``Lp``
and ``theta'`` of that order. With no valid hypothesis the candidate has
cost 0 and order 0. Because both orders are scored, a pair whose markers
change places in the peak list keeps the order of its hypothesis, and the
warp axis never turns half a turn between frames.

After the ``P`` pair candidates, each valid hypothesis joins the list
unmatched, in lane order, unchanged except for its cost
``min(cost_h + MISS_COST, 65535)``. The ``N_HYP`` lowest costs of the list
survive, and equal costs keep list order. Survivors are stored in lanes
0 upwards in cost order; the remaining lanes are invalid. The cost of lane
0 is then subtracted from every survivor, so the best path stays at zero
and only hopeless hypotheses saturate.

The frame yields a pair when lane 0 holds a pair candidate. It is a miss
when lane 0 holds an unmatched hypothesis, or when no lane is valid. A
miss happens when no pair qualifies, and also when one false pair would
otherwise replace a track whose marker faded for one frame: the old track
then survives at its miss cost, and the false pair only joins the list.
On a miss the frame's sideband word has its pair bit clear, and the warp
and the write-back are skipped. ``STATUS.MISS`` shows whether the last
frame that reached the tracker was a miss, and a core reset clears it.

Sideband
--------

When the tracker ends, the block sends one word on ``m_side_tdata`` with
``m_side_tvalid`` high for one cycle:

======= =========================================================
bits    field
======= =========================================================
14:0    marker A, x (Q11.4)
29:15   marker A, y
44:30   marker B, x
59:45   marker B, y
60      pair found
63:61   frame index modulo 8
======= =========================================================

Markers A and B are lane 0's, in their stored order. All four coordinates
are zero on a miss.

Warp geometry
-------------

The region is 128 columns ``u`` by 64 rows ``v``, along the axis from
marker A to marker B, centred between them. With lane 0's markers and
length ``L``::

    dx = Bx - Ax        dy = By - Ay
    ux = rnd(dx * 16384, L)     uy = rnd(dy * 16384, L)     (ux = 16384, uy = 0 where L = 0)
    cx = (Ax + Bx) << 9         cy = (Ay + By) << 9

For each output pixel, rows ``v`` = 0..63 and within a row ``u`` = 0..127,
with ``a = u - 64`` and ``b = v - 32``::

    sx = (cx + a * ux - b * uy + 32) >> 6           Q11.8
    sy = (cy + a * uy + b * ux + 32) >> 6
    sx = sat(sx, 0, 256 (WIDTH - 1))
    sy = sat(sy, 0, 256 (HEIGHT - 1))

    x0 = sx >> 8    fx = sx & 255    x1 = min(x0 + 1, WIDTH - 1)
    y0 = sy >> 8    fy = sy & 255    y1 = min(y0 + 1, HEIGHT - 1)

``WIDTH`` and ``HEIGHT`` are those of the frame that was tracked. The step
along both axes is one full-resolution pixel. Sources outside the frame are
clamped to its edge.

Reads
-----

The frame store holds the tracked frame as 16-bit pixels: pixel ``(x, y)``
lies at byte address ``FRAME_BASE + y * FRAME_STRIDE + 2 x``, and a 128-bit
beat holds the eight pixels of a 16-byte aligned address, pixel ``k`` of the
beat in bits ``16k + 15 .. 16k``. For each output pixel the warp reads row
``y0`` and then row ``y1``, and each read must bring pixels ``x0`` and
``x1`` of its row:

- one beat (``ARLEN`` = 0) where both lie in one beat,
- otherwise two beats (``ARLEN`` = 1) from the beat of ``x0``,
- or two reads of one beat each where the second beat would start a new
  4 KB page.

A read's destination and fractions wait in the 128-entry FIFO until its
data returns, so 128 reads can be in flight. Every read is 16 bytes a beat,
an INCR burst with ID 0. The read response is not checked against the
data: a response other than OKAY sets ``STATUS.AXI_RD_ERR``, and the data
is used as it is.

Interpolation and accumulation
------------------------------

With ``P0`` and ``P1`` the 14-bit pixels ``x0`` and ``x1`` of a row
(``tdata[13:0]`` of the frame store's word)::

    h(row) = P0 + ((fx * (P1 - P0) + 128) >> 8)
    s      = h(y0) + ((fy * (h(y1) - h(y0)) + 128) >> 8)
    S      = s << 2                                        Q12.4

Each interpolation has the form ``a + f(b - a)``, so no weight of 1.0 is
needed, and ``s`` stays within the four pixels' range. The conversion to
Q12.4 is exact, so the largest sample, 16383, becomes 65532.

The accumulator holds the region as unsigned Q12.4. With ``w`` the 8-bit
``AVG_WEIGHT``::

    load:       acc' = S
    otherwise:  acc' = sat(acc + ((w * (S - acc) + 128) >> 8), 0, 65535)

The load flag is set by a core reset and by writing 1 to ``CTRL.LOAD``. The
warp takes and clears it when it starts, so the first region after reset,
and the first after a load request, stores the samples themselves and never
averages in SRAM contents from before.

Write-back
----------

When the 128 pixels of row ``v`` are updated, the row is written in one
16-beat burst (``AWLEN`` = 15) to ``REGION_BASE + 256 v``. Beat ``k`` holds
pixels ``u = 8k .. 8k + 7``, pixel ``u`` in bits ``16 (u mod 8) + 15 ..
16 (u mod 8)``. All strobes are set. A write response other than OKAY sets
``STATUS.AXI_WR_ERR``. ``REGION_BASE`` is aligned to 256 bytes, so no row
burst crosses a 4 KB page. The back end ends when the 64th write response
has arrived.

Back end
--------

The back end runs once after the last pixel of a processed frame, in this
order: centroids, the upstream wait, pairing, lengths and angles, the
tracker update, the sideband word, and, if the frame yields a pair, the
warp geometry, the warp and the write-back. ``STATUS.BUSY`` is set while it
runs, and ``STATUS.FRAME_DONE`` is set when it ends. A frame that ends
while the back end is still busy is not processed (``STATUS.OVERRUN``), and
it still counts in the frame counter. A frame whose ``tuser`` comes less
than 312 cycles after the last pixel of the last frame whose back end
started is not processed either (``STATUS.OVERRUN``), because that frame's
centroids are still being taken. A frame refused in either way sets
``STATUS.OVERRUN`` when it reaches its last pixel, and one that a ``tuser``
cuts short sets only ``STATUS.ABORT``. With a socket that accepts a
request and returns a beat every cycle, the region is written back within
40,000 cycles of a frame's last pixel.

Stream pass-through
-------------------

The input stream leaves on ``m_pix_*`` exactly three cycles after it
arrives, all 19 bits unchanged: input register, one stage, output register.
Neither stream has a ready signal. Valid beats must be at least four
cycles apart.

Registers
---------

The register map, the AXI4-Lite protocol, interrupts and resets are given in
the HYDRA-SME interface specification, section Registers.
