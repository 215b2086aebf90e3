HYDRA-SME interface specification
=================================

This document gives everything that is seen at the ports and registers of
``hydra_sme``, and of the plane pair ``hydra_pair``. The function behind
them is defined in the HYDRA-SME specification.

Clocks
------

============ ========= =====================================================
clock        period    drives
============ ========= =====================================================
core_clk     937.5 ps  processing, both streams, the AXI4 manager, the
                       configuration registers
lite_clk     1875 ps   the AXI4-Lite slave and ``irq``
============ ========= =====================================================

``lite_clk`` is divided by two outside the block from ``core_clk``'s
source, and each of its rising edges coincides with a rising edge of
``core_clk`` within 30 ps at the block's pins. Transfers between the two
clocks are synchronous and pass no synchronizer. In scan shift both clocks
run at 100 MHz.

Ports
-----

Every port but the clocks and resets is synchronous to the clock given.

================== ===== === ========= ======================================
port               width dir clock     function
================== ===== === ========= ======================================
core_clk           1     in            core clock
lite_clk           1     in            AXI4-Lite clock
core_rst_n         1     in  async     core reset, active low
lite_rst_n         1     in  async     AXI4-Lite reset, active low
scan_en            1     in  core_clk  scan shift enable, 0 in function
test_mode          1     in  core_clk  test mode, 0 in function
scan_in            8     in  core_clk  scan chain inputs
scan_out           8     out core_clk  scan chain outputs
s_pix_tdata        16    in  core_clk  input pixel, bits 13:0 used
s_pix_tvalid       1     in  core_clk  input beat valid
s_pix_tuser        1     in  core_clk  first pixel of a frame
s_pix_tlast        1     in  core_clk  last pixel of a line
s_side_tdata       64    in  core_clk  upstream instance's sideband word
s_side_tvalid      1     in  core_clk  sideband word valid
m_pix_tdata        16    out core_clk  pass-through pixel
m_pix_tvalid       1     out core_clk  pass-through valid
m_pix_tuser        1     out core_clk  pass-through frame start
m_pix_tlast        1     out core_clk  pass-through line end
m_side_tdata       64    out core_clk  this instance's sideband word
m_side_tvalid      1     out core_clk  sideband word valid, one cycle
m_axi_araddr       32    out core_clk  read address
m_axi_arlen        8     out core_clk  read burst length minus one (0 or 1)
m_axi_arvalid      1     out core_clk
m_axi_arready      1     in  core_clk
m_axi_rdata        128   in  core_clk
m_axi_rresp        2     in  core_clk
m_axi_rlast        1     in  core_clk
m_axi_rvalid       1     in  core_clk
m_axi_rready       1     out core_clk
m_axi_awaddr       32    out core_clk  write address
m_axi_awlen        8     out core_clk  write burst length minus one (15)
m_axi_awvalid      1     out core_clk
m_axi_awready      1     in  core_clk
m_axi_wdata        128   out core_clk
m_axi_wlast        1     out core_clk
m_axi_wvalid       1     out core_clk
m_axi_wready       1     in  core_clk
m_axi_bresp        2     in  core_clk
m_axi_bvalid       1     in  core_clk
m_axi_bready       1     out core_clk
s_axil_awaddr      12    in  lite_clk
s_axil_awvalid     1     in  lite_clk
s_axil_awready     1     out lite_clk
s_axil_wdata       32    in  lite_clk
s_axil_wstrb       4     in  lite_clk
s_axil_wvalid      1     in  lite_clk
s_axil_wready      1     out lite_clk
s_axil_bresp       2     out lite_clk
s_axil_bvalid      1     out lite_clk
s_axil_bready      1     in  lite_clk
s_axil_araddr      12    in  lite_clk
s_axil_arvalid     1     in  lite_clk
s_axil_arready     1     out lite_clk
s_axil_rdata       32    out lite_clk
s_axil_rresp       2     out lite_clk
s_axil_rvalid      1     out lite_clk
s_axil_rready      1     in  lite_clk
irq                1     out lite_clk  interrupt, active high, level
================== ===== === ========= ======================================

The AXI4 manager carries only the signals above. The omitted signals take
their defaults: every transfer is 16 bytes a beat, bursts are INCR, the ID
is 0, and all write strobes are set. The manager keeps at most 128 reads
and any number of writes outstanding, and never lets a burst cross a 4 KB
page. Read data returns in order, as one ID requires. ``rready`` and
``bready`` stay high while the block is out of reset, so the manager never
stalls the socket. The AXI4-Lite slave serves one access at a time and
ignores the protection signals, which it does not have.

Streams
-------

A beat is transferred in every cycle with ``tvalid`` high; there is no
ready signal. Valid beats must be at least four cycles apart. The
pass-through repeats every beat exactly three cycles later on
``m_pix_*``. The sideband output carries one word a processed frame
(layout in the specification, section Sideband). On the sideband input the
latest word is kept; a word that arrives while an older one is stored
replaces it.

Registers
---------

Addresses are byte offsets on the AXI4-Lite port. Bits 1:0 of the address
are ignored. Fields not listed read 0 and ignore writes.

======= ================ ====== ========= ======================================
offset  register         access reset     fields
======= ================ ====== ========= ======================================
0x000   ID               RO     48534D45  identification
0x004   CTRL             RW     100       0 ENABLE, 1 FIRST_OF_PLANE,
                                          2 POLARITY (1 = dark markers),
                                          8 LOAD (write 1 to request; reads
                                          the pending load flag)
0x008   STATUS           RO/W1C 0         0 BUSY (RO), 1 FRAME_DONE,
                                          2 MISS (RO), 3 UPSTREAM_TIMEOUT,
                                          4 OVERRUN, 5 ABORT, 6 AXI_RD_ERR,
                                          7 AXI_WR_ERR
0x00C   IRQ_ENABLE       RW     0         7:1, an enable for each of STATUS
                                          bits 7:1; bit 2 is stored and
                                          enables nothing
0x010   FRAME_SIZE       RW     08000800  11:0 WIDTH, 27:16 HEIGHT (pixels)
0x014   THRESHOLD        RW     0         23:0
0x018   RADII            RW     0         7:0 NMS, 15:8 EXCL (pixels)
0x01C   SPACING          RW     0         11:0 MIN, 27:16 MAX (pixels)
0x020   NORM_SHIFT       RW     0         4:0 full resolution,
                                          12:8 half resolution
0x024   COST_WEIGHT      RW     0         7:0 WD, 15:8 WL, 23:16 WA
0x028   MISS_COST        RW     0         15:0
0x02C   AVG_WEIGHT       RW     0         7:0
0x030   UPSTREAM_TIMEOUT RW     0         19:0 cycles of core_clk
0x034   FRAME_BASE       RW     0         31:4 byte address of pixel (0, 0)
0x038   FRAME_STRIDE     RW     0         15:4 bytes from one row to the next
0x03C   REGION_BASE      RW     0         31:8 byte address of region row 0
0x040   KERNEL_FULL0     RW     0         bytes 0..3: k00, k10, k20, k01
0x044   KERNEL_FULL1     RW     0         bytes 0..3: k11, k21, k02, k12
0x048   KERNEL_FULL2     RW     0         bytes 0..3: k22, m11, m21, m12
0x04C   KERNEL_FULL3     RW     0         byte 0: m22
0x050   KERNEL_HALF0..3  RW     0         as KERNEL_FULL, at 0x050 to 0x05C
0x080   BEST_A           RO     0         14:0 x, 30:16 y of lane 0's marker A
0x084   BEST_B           RO     0         14:0 x, 30:16 y of lane 0's marker B
0x088   COUNTS           RO     0         5:0 valid peaks, 21:16 pairs,
                                          28:24 valid hypotheses
0x08C   FRAME_COUNT      RO     0         15:0 frames counted since reset
0x090   CONFIG           RO     N_HYP     4:0 number of hypotheses
======= ================ ====== ========= ======================================

``kab`` is the Dxx coefficient at column offset ``a`` and row offset ``b``,
and ``mab`` the Dxy coefficient, each a signed Q1.7 byte. BEST_A, BEST_B and
COUNTS are written when the tracker ends, COUNTS.valid peaks when the
centroids are taken. BEST_A and BEST_B hold lane 0's markers also on a miss,
and 0 when no lane is valid. COUNTS.pairs is the number of pairs in the
table, at most 32.

A write to an RW register honours the byte strobes. A write to STATUS
clears each sticky bit written as 1 in a byte whose strobe is set. Writes
to RO registers are ignored with an OKAY response. An access to an offset
that is not listed ends with SLVERR; a read then returns 0 and a write
changes nothing.

``irq`` is high while any sticky STATUS bit is set with its enable, one
lite_clk cycle after the condition arises or clears.

Shadowing
---------

The settings that shape a frame (CTRL.ENABLE, CTRL.POLARITY, FRAME_SIZE,
THRESHOLD, RADII.NMS, NORM_SHIFT and the kernels) are copied at a frame's
``tuser``. The back end's settings (CTRL.FIRST_OF_PLANE, RADII.EXCL,
SPACING, COST_WEIGHT, MISS_COST, AVG_WEIGHT, UPSTREAM_TIMEOUT, FRAME_BASE,
FRAME_STRIDE and REGION_BASE) are copied when the back end starts, together
with the frame size of the frame that ended.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests in one cycle
     - outcome
   * - AXI4-Lite write and read both waiting at an idle slave
     - the read is accepted first if the last access was a write, the write first otherwise
   * - AXI4-Lite write and read presented together to an idle slave with no request waiting
     - the write is accepted first
   * - register write and the shadow copy
     - the copy takes the value from before the write
   * - STATUS clear and a hardware set of that bit
     - the bit is set
   * - CTRL.LOAD write and the warp's start
     - the warp takes the flag as it was; the write sets it again
   * - sideband word arrives as the wait times out
     - the word is taken
   * - two sideband words before the wait
     - the later one is kept
   * - full- and half-resolution candidate of one pixel
     - the full-resolution candidate is applied first
   * - write-back and warp reads on the AXI4 port
     - their order is free; the region must not overlap the frame in the frame store
   * - a frame ends while the back end runs
     - the frame is not processed (STATUS.OVERRUN)

AXI4-Lite transfers
-------------------

The slave accepts the write address and the write data in either order,
each when its ready is high, and performs the write once it has both. It
offers its readies to one kind of access at a time, and accepts a read
address only in a cycle in which it accepts no part of a write and holds
none. A request waits from the first lite_clk edge at which its valid is
high and it is not taken. In the cycle after an edge at which it is idle
or becomes idle, the slave offers the read address channel if a read
waits and either no write waits or its last access was a write, and the
write channels otherwise. Neither kind therefore waits behind more than
one access of the other. After a lite reset the last access counts as a
read.

The slave registers an access at the lite_clk edge at which it takes the
last of its channels, and presents the response valid at most four
lite_clk cycles later. Each access is performed exactly once in the core
domain, one core_clk cycle after the slave registers it. The request is
handed from lite_clk to core_clk with a toggle, and the response back with
another. While either reset is asserted, each domain's copy of the other
domain's toggle follows the live toggle, so a reset of one domain alone can
neither invent nor replay an access.

Resets
------

============ ====== =================== =====================================
reset        active minimum length      clears
============ ====== =================== =====================================
core_rst_n   low    16 core_clk cycles  all core_clk logic, including the
                                        registers, the hypotheses and the
                                        peak list, and sets the load flag
lite_rst_n   low    8 lite_clk cycles   the AXI4-Lite slave and ``irq``
============ ====== =================== =====================================

Each reset input has two synchronizers of two flip-flops in its domain.
The first pair clears at once when the input falls and releases on the
clock, and its output only holds the port's outputs quiet. The second pair
takes the input itself into the domain on the clock, at both edges, so that
every other flip-flop sees reset assert and release only at a clock edge.
This avoids a register update that sees an assertion on some bits and not
on others. core_rst_n also has a port gate in the lite_clk domain for the
AXI4-Lite ready outputs. In test mode the port gates are held open, so the
ports follow their registers, and the domain reset acts as in function.

From the moment ``core_rst_n`` falls, and so at every core_clk edge after
it, ``m_pix_tvalid``, ``m_side_tvalid`` and every valid and ready output of
the AXI4 manager are low, and the AXI4-Lite slave holds its ready outputs
low. ``core_rst_n`` is the AXI4 manager's ARESETn: a core reset abandons
outstanding AXI4 transactions, and the frame-store socket must be reset
with it. An AXI4-Lite access that the slave registered before
``core_rst_n`` falls is performed before the reset reaches the core domain
and ends with its usual response. An access held on the port during the
reset is accepted only after the core domain has left reset.

From the moment ``lite_rst_n`` falls, the slave's ready and response valid
outputs and ``irq`` are low. A lite reset alone leaves the configuration
and the processing untouched. It abandons the response of the access in
flight: an access that the slave had registered before the reset is
performed once in the core domain, and its response is lost.

A reset input reaches the domain's flip-flops at the second rising edge of
its clock after it falls, and the domain leaves reset at the second rising
edge after it rises. The ports of that domain accept transfers from the
next cycle on. An access held from the first cycle after a reset ends is
accepted once both domains are out of reset. After a core reset the
processing starts at the next frame's ``tuser``.

Test mode and scan
------------------

In scan shift (``scan_en`` = 1, ``test_mode`` = 1) every flip-flop but the
reset synchronizers' is on one of eight chains: chains 0 to 6 hold core_clk
flip-flops and chain 7 holds lite_clk flip-flops, so no chain mixes
clocks. Scan flip-flops have only an inverted output, so the value at
``scan_out`` after ``n`` shifts depends on the chain's length and the
number of inversions along it; the chain order file gives both. Clock
gates pass the clock while ``scan_en`` is high. In function both inputs
must be 0.

Plane pair
----------

``hydra_pair`` holds two instances, ``u_west`` and ``u_east``. The pair's
``s_pix_*`` and ``s_side_*`` enter ``u_west``, ``u_west``'s ``m_pix_*`` and
``m_side_*`` enter ``u_east`` by abutment, and ``u_east``'s outputs are the
pair's ``m_pix_*`` and ``m_side_*``. Clocks, resets, ``scan_en`` and
``test_mode`` are shared. Every other port of an instance appears with a
``west_`` or ``east_`` prefix, such as ``west_m_axi_araddr`` or
``east_irq``. Software sets CTRL.FIRST_OF_PLANE in ``u_west`` only.
