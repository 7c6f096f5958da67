Dyersburgite-DNR specification
==============================

Dyersburgite-DNR denoises the raw frames of one VGA four-tap time-of-flight sensor. Each 12-bit tap is
variance-stabilized by a generalized Anscombe transform. Every fully overlapping 4x4 block of the four stabilized
taps is transformed by a separable 4x4 DCT in space and a four-point DCT across the taps, hard-thresholded, weighted
by the inverse of its surviving coefficient count, inverse-transformed and overlap-added. Each pixel is then divided
by its weight sum and mapped back to tap units. The block is one flat level (top module ``dnr``) in ASAP7.

What is seen at the ports and registers is given in the interface specification (doc/interface.rst). This document
gives the arithmetic, the slot pipeline, the memories, clocking, test and the physical plan. The reference model
(``model/dnr_model.py``) follows this document bit for bit.

Frame geometry
--------------

Frames are WIDTH x HEIGHT pixels, with WIDTH even and 8 to 640 and HEIGHT 4 to 480. Block (x, y) is named by its
bottom-right pixel, covers columns x-3..x and rows y-3..y, and exists for 3 <= x < WIDTH and 3 <= y < HEIGHT. A corner
pixel is covered by one block and an interior pixel by sixteen.

Arithmetic
----------

All shifts written ``>>`` are arithmetic (floor) shifts of two's complement integers. ``clamp(v, lo, hi)`` limits v to
the closed range. The formats below are chosen by the range analysis of the reference model (``make range``).

.. list-table:: Number formats
   :header-rows: 1

   * - quantity
     - format
     - bits
   * - raw tap x
     - unsigned integer
     - 12
   * - gain register GAIN (alpha)
     - unsigned Q4.12, 1024 to 65535 (alpha 0.25 to 16)
     - 16
   * - offset register OFFSET
     - signed Q12.4
     - 16
   * - forward gain A
     - unsigned Q2.16
     - 18
   * - forward offset B
     - signed Q15.16
     - 32
   * - stabilized tap y
     - unsigned Q8.8
     - 16
   * - transform values
     - signed, 8 fraction bits
     - 20
   * - threshold THRESH
     - unsigned, 8 fraction bits
     - 20
   * - weight w
     - unsigned Q1.11
     - 12
   * - tap sum
     - signed Q15.8, wraps modulo 2^24
     - 24
   * - weight sum
     - unsigned Q5.11
     - 16
   * - output tap
     - unsigned Q12.4, saturated
     - 16

Derived coefficients
~~~~~~~~~~~~~~~~~~~~

The transform has the form y = 2 sqrt(max(0, (x - OFFSET) / alpha + 3/8)), in which OFFSET holds the black level less
the read-noise term sigma^2 / alpha, computed by software. At a commit the register bank derives, for each tap t::

    G = max(GAIN_t, 1024)
    A_t = min(floor(2^28 / G), 2^18 - 1)
    B_t = 24576 - ((OFFSET_t * A_t) >> 4)

24576 is 3/8 in Q.16. A saturates only at G = 1024, where the quotient is 2^18, and B is derived from the saturated
A. The derivation runs in the fabric clock domain before the set is offered to the core.

Forward transform (front end)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each tap::

    U = clamp(A_t * x + B_t, 0, 2^30 - 1)
    y = 2 * isqrt(U)

isqrt is the floor of the square root. y is at most 65534.

Four-point transform engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a = 2676 and b = 1108 (cos(pi/8) / sqrt(2) and sin(pi/8) / sqrt(2) in Q.12), the forward transform of (x0, x1,
x2, x3) is::

    s0 = x0 + x3    s1 = x1 + x2    d0 = x0 - x3    d1 = x1 - x2
    X0 = (s0 + s1 + 1) >> 1
    X2 = (s0 - s1 + 1) >> 1
    X1 = (a * d0 + b * d1 + 2048) >> 12
    X3 = (b * d0 - a * d1 + 2048) >> 12

and the inverse of (X0, X1, X2, X3) is::

    e0 = X0 + X2    e1 = X0 - X2
    p0 = a * X1 + b * X3    p1 = b * X1 - a * X3
    x0 = (2048 * e0 + p0 + 2048) >> 12
    x3 = (2048 * e0 - p0 + 2048) >> 12
    x1 = (2048 * e1 + p1 + 2048) >> 12
    x2 = (2048 * e1 - p1 + 2048) >> 12

Every engine output saturates to the 20-bit range [-2^19, 2^19 - 1]. Inputs are 20-bit signed values.

Block transform
~~~~~~~~~~~~~~~

A block holds v[t][r][c] for tap t, row r (0 is row y-3) and column c (0 is column x-3). The forward transform applies
the engine along r for every (t, c) (column transform), then along c for every (t, r) (row transform), then along t
for every (r, c) (tap transform). The inverse applies the inverse engine along t, then c, then r. The column transform
of a column is computed once and shared by the four blocks that contain it.

Shrink
~~~~~~

Coefficient (t, r, c) = (0, 0, 0) is the DC and is always kept. Every other coefficient is kept when
abs(coefficient) >= THRESH and set to zero otherwise. With n the number kept (1 to 64)::

    w = floor((4096 / n + 1) / 2)              (= round(2048 / n), a 64-entry table)
    kept coefficient c becomes (c * w + 1024) >> 11

Overlap-add
~~~~~~~~~~~

Each pixel of the weighted, inverse-transformed block adds its value v (20-bit) to its tap sum (sign-extended, modulo
2^24) and w to its weight sum. Sums start at zero for each frame.

Normalize
~~~~~~~~~

For a pixel with tap sums S_t and weight sum W (at least 32)::

    p  = position of the leading one of W           (5 to 15)
    m  = W << (15 - p)                              (2^15 <= m < 2^16)
    r0 = floor(2^23 / (2^15 + 512 * m[14:9] + 256)) (64-entry table, 9 bits)
    e  = 2^24 - m * r0
    r1 = (r0 * e) >> 15
    Y  = clamp((S_t * r1 + 2^(p + 4)) >> (p + 5), 0, 65535)   (stabilized value, Q8.8)

The inverse transform back to tap units, with GAIN and OFFSET of the pixel's frame, is::

    V = ((Y * Y) >> 2) - 24576                      (signed, Q.16)
    out = clamp(((GAIN_t * V + 2^23) >> 24) + OFFSET_t, 0, 65535)

GAIN_t here is the register value as committed (the derivation's G), OFFSET_t is sign-extended.

Slot pipeline
-------------

The core works in slots of C = ceil(84 / ENGINES) clk cycles (11 at the chosen 8 engines). A slot has cycles 0 to
C-1. The slot sequencer starts a slot every C cycles. In each slot the core takes at most one input pixel from its
input queue and emits at most one output pixel into the output FIFO, so the sustained rate is 1060 / C Mpixel/s
(96.4 at 8 engines). A slot with no pixel is a bubble: it advances no input position, but the stages still move and
the slot can take drain work.

The stages of the slot pipeline follow. Slot offsets count from the slot that issues pixel (x, y).

.. list-table:: Slot stages
   :header-rows: 1

   * - offset
     - stage
     - work
   * - 0
     - issue
     - pop pixel (x, y) from the input queue, or pad, or issue a bubble
   * - 1, 2
     - front end
     - forward transform of the four taps; line-buffer reads of rows y-3..y-1 for column x in cycles 0 to 2 of slot 2
   * - 3
     - column
     - four column transforms of column x (rows y-3..y, one per tap) into the column window
   * - 4
     - row
     - 16 row transforms of block (x, y), copied from the window
   * - 5
     - tap
     - 16 tap transforms
   * - 6
     - shrink
     - count, weight, 64 products (the threshold compare is made in the last cycle of the tap stage, with the tap
       stage's frame tag)
   * - 7, 8, 9
     - inverse tap, row, column
     - 16 inverse transforms each
   * - 10
     - overlap-add
     - weighted block and w added into the accumulator window
   * - 11
     - column completion
     - column x-3: read rows y-3..y-1 of partial sums, add, emit row y-3, write rows y-2..y back; or one drain item
   * - 11 to 13
     - normalize
     - reciprocal, four multiplies, inverse transform to tap units, into the output FIFO (the pixel leaves column
       completion in cycle 3 of slot 11 and enters the FIFO 14 cycles later)

Engine schedule
~~~~~~~~~~~~~~~

Stages column, row, tap, inverse tap, inverse row and inverse column are 4 + 5 x 16 = 84 four-point transforms a
slot. They run on one pool of ENGINES engines by a static schedule: the 84 ops are listed in stage order (column ops
0 to 3, row 4 to 19, tap 20 to 35, inverse tap 36 to 51, inverse row 52 to 67, inverse column 68 to 83), and op k
runs on engine k mod ENGINES in cycle k div ENGINES. Each engine accepts one op a cycle and gives its result two
cycles later. Each stage keeps its block in one buffer of 64 values and transforms it in place. The buffers move on by
one stage at each slot boundary. A result that is given after the boundary is written into the next stage's buffer,
at the same place. Since ops are listed in stage order, a stage never reads a value before it is written. The
schedule, the operand selects and the write enables are constant functions of ENGINES in the RTL.

Drain queue
~~~~~~~~~~~

Output work that no block completes is kept in a drain queue, in output order, with its own frame tag and geometry:

- at the end of each block row (block x = WIDTH-1), the last three window columns WIDTH-3..WIDTH-1 as column items;
- at the end of a frame (after block (WIDTH-1, HEIGHT-1)), one flush item for each pixel of rows HEIGHT-3..HEIGHT-1,
  which is read from the partial-sum memory and normalized.

A slot whose column-completion stage has no block takes the next queued item. The column items of a row end stay in
the accumulator window, which moves on by one column for each item taken, so the queue holds the window's three
columns and at most one flush descriptor. This holds because a block pixel waits while the drain debt is above zero. In sustained streaming the next frame's
rows 0..2 and the first three slots of its row 3 carry exactly the previous frame's 3 x WIDTH + 3 items.

The issue stage keeps the drain debt: the number of items that earlier slots will queue less those that earlier slots
will take. A pixel that starts a block (x >= 3 and y >= 3) is held, and a bubble is issued in its place, while the
debt is above zero. This happens only when a frame is narrower than the one before it, or after a frame gap with too
few bubbles. A slot is an output slot if it carries a block or if the debt is above zero when it issues. An output slot
is issued only when the output FIFO has a free entry for it and for every output slot in flight.

Input side
~~~~~~~~~~

Accepted beats enter a four-entry input queue. The issue stage keeps the position (x, y) of the current frame:

- a beat with TUSER set starts a frame. If the frame before it is not complete, the missing pixels are first issued
  as copies of the last issued pixel (early start of frame, counted);
- a line that ends (TLAST) before WIDTH pixels is padded with copies of its last pixel (short line, counted);
- pixels after the WIDTH-th of a line are dropped up to and including the one with TLAST (long line, counted);
- beats outside a frame (before the first start of frame, after an MBIST run, or after the last pixel of a frame) are
  dropped.

Padding pixels take slots like real ones while s_axis_tready is low. The frame tag and the configuration set of a
frame are chosen when its first pixel is issued (see Configuration).

Memories
--------

All twelve macros are fakeram_256x128: one read-write port, read data valid in the cycle after the access. Each
stands in an ``sram_256x128`` wrapper with the BIST multiplexer, the local BIST registers and the read comparator.
Every macro input is driven from a register through that multiplexer only, and the wrapper registers the read data,
so data read in cycle c is available to the unit in cycle c + 2.

.. list-table:: Memory maps
   :header-rows: 1

   * - macros
     - content
     - word
     - bank and address
   * - LB0 to LB3
     - rows y-3..y-1 of stabilized taps
     - pixels 2p and 2p+1, taps 0 to 3, 16 bits each (pixel 2p in bits 63:0, tap t in bits 16t+15:16t)
     - pair p in bank p mod 4, address (row mod 3) x 80 + p div 4
   * - PS0 to PS7
     - rows y-2..y of partial sums
     - tap sums 0 to 3 in bits 24t+23:24t, weight sum in bits 111:96, bits 127:112 zero
     - column c in bank c mod 8, address (row mod 3) x 80 + c div 8

Line buffer cycle map: for rows y >= 3 the three reads of a pair (rows y-3, y-2, y-1) are in cycles 0, 1 and 2 of slot 2 of its
first pixel. The write of row y of the pair is in cycle 3 of slot 3 of its second pixel. No macro sees two accesses in
one cycle. Rows 0 to 2 of a frame start no block, so their pairs are not read and their column data is not used.

Partial-sum cycle map: a column completion reads rows y-3, y-2, y-1 in cycles 0, 1, 2 and writes rows y, y-2, y-1 in
cycles 3, 4, 5 of its slot. Row y is written first because it needs no read data, and read data reaches the unit two
cycles after its access. A flush item reads one word in cycle 0. Partial sums of block row 3, the first of a frame,
are taken as zero and not read, so the memory needs no clearing.

Configuration
-------------

The register bank holds a writable set. A write of COMMIT copies it, with the derived A_t and B_t, into a committed
snapshot in the fabric clock domain. The core takes the snapshot into its pending set under a four-phase handshake.
The core has two frame sets, selected by a one-bit frame tag that every slot carries. When the first pixel of a frame
is issued with a pending set present, the frame takes the other tag and the pending set is loaded into that tag's set.
If the frame that last used that tag still has a pixel ahead of the output FIFO, the first pixel waits until that
frame's last pixel has left normalize. Without a pending set the frame keeps the tag and set of the frame before it,
and never waits. A snapshot that reaches the core before the first pixel of a frame is issued is used by that frame. Several frames
can share a tag, so the core counts the frames in flight on each tag, and a tag is free when its count is zero. The
core takes a new snapshot into the pending set only while no first pixel is waiting for a grant, so the offered tag
cannot change under it. Both frame sets take the register bank's reset values at rst_n.

Clocks, resets and crossings
----------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - func, mbist
     - shift, capture
     - domain
   * - clk
     - 0.943 ns
     - 10 ns
     - core, MBIST controller, memories
   * - hclk
     - 2.5 ns
     - 10 ns, synchronous to clk
     - AHB-Lite register bank, derivation
   * - tck
     - 20 ns
     - 20 ns
     - TAP

The three clocks are asynchronous in func and mbist.

Every clock path has a slew limit of 60 ps in every mode (set_max_transition -clock_path on all clocks), and the
clock tree is built to meet it at SS. The table gives the cost of clock slew from the SS library tables. Each stage
(BUFx12f, BUFx6f or BUFx4f at LVT, or the ICGx1 clock gate at RVT) is loaded so that its output slew equals its input
slew. The 5% early and late derates cost a tenth of a stage's delay for every stage that launch and capture do not
share. Launch and capture of a local path are taken to part above the clock gate, which leaves the gate and a leaf
buffer unshared on each side, and the timing budget allows 10 ps of clock OCV for them. At the limit these stages
cost 10.1 ps, and at 80 ps they would cost 12.4 ps. The flop adds little, because its setup falls as its
clock-to-output rises. The limit is 39 to 41 ps at TT, well inside what register clock pins may have at the typical
corner.

.. list-table:: Cost of clock-path slew at SS
   :header-rows: 1

   * - slew (ps)
     - buffer stage (ps)
     - gate stage (ps)
     - derate on gate and leaf (ps)
     - derate on eight stages (ps)
     - SDFHx1 (RVT) clock to output and setup (ps)
   * - 40
     - 38.0 to 39.3
     - 39.2
     - 7.8
     - 30.9
     - 127.5
   * - 60
     - 49.2 to 50.9
     - 51.0
     - 10.1
     - 40.1
     - 129.8
   * - 80
     - 60.3 to 62.5
     - 63.0
     - 12.4
     - 49.3
     - 132.2
   * - 120
     - 80.3 to 83.4
     - 85.0
     - 16.7
     - 65.8
     - 137.3

Release 1.0.1's tree breaks the limit at 354 pins at SS and 66 at FF (make check-clocks on its final database). At SS
238 of them are leaf buffer inputs on the long nets from the first buffer behind a clock gate, up to 116.9 ps. The
others are 30 buffer outputs, 40 register and 12 macro clock pins (up to 63.8 ps), 32 pins of the hclk tree, and the
tck port and its root buffer. At FF only the 66 leaf buffer inputs behind gates are over.

The tree is built to the limit at SS. In the layout the 75 clock gates are ICGx3_ASAP7_75t_R (the RTL's ICGx1 drove
the root buffer of its subtree, up to 36 um away, at 111 ps), no two cells of the tree are more than 60 um apart, and
after the tree is built every clock driver whose loads see more than 56 ps on placement wires takes the next size up.
The post-route ECO checks the same at 59 ps on extracted wires. The tree may spend up to 40 ps of skew on data paths
within a skew bound of 70 ps, because at a bound of 40 ps the tree builder kept the whole bound back for legalizing
and routing and spent none. On the release 1.1 layout the worst clock-path slew is 58.4 ps at SS and 40.7 ps at FF
(make check-clocks, every mode).

The shrink unit's 140 coefficient registers sit behind one clock gate whose subtree the builder makes four levels
deep, and with the netlist of release 1.2 they launched most of the worst func paths about 60 ps after the stage
registers that capture them. Paths into them keep over 100 ps. After the tree is built, the level of that subtree
that drives buffers only is therefore taken out (``flow/clock_advance.tcl``, ``CLOCK_EARLY_REGISTERS``), which
clocks them one level earlier. Hold repair then pads the paths they launch where needed.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - scheme
   * - configuration, hclk to clk
     - four-phase request and acknowledge, data held in the snapshot; the core keeps a captured set only if the
       request is still high four clk cycles after the capture
   * - status counters, clk to hclk
     - four-phase handshake with a qualified snapshot of the counters and of the events since the snapshot before.
       The snapshot holds still while the core is in reset
   * - MBIST request, tck to clk; done and result, clk to tck
     - four-phase handshake; the TAP holds the request until done returns, and holds done and the result
   * - test_mode, tck to clk and hclk
     - static in every mode
   * - rst_n, hresetn
     - reset synchronizers, bypassed to the port when test_mode is set

Every crossing is bounded by set_max_delay -ignore_clock_latency with the period of the faster clock, with
set_false_path -hold.

Each reset is asserted asynchronously and released through a synchronizer in its own domain. Scanned state is reset
synchronously from the synchronized reset. The handshake outputs s_axis_tready and m_axis_tvalid are gated by the
synchronized reset directly. hreadyout is low only in the data phase of a transfer that was captured while the bank
is still held by the synchronized hresetn, and hresetn itself keeps it high from its fall, before the first hclk edge
of the reset. The AHB address-phase capture is reset by hresetn directly (AHB-Lite releases it
synchronously to hclk).

Test
----

Full scan covers every flop but those of the TAP and the reset synchronizers. 32 chains are stitched by location
after global placement, in vertical stripes of the logic band, from scan_in on the south edge and back to scan_out,
balanced to within 10 flops. A DLLx1 lockup latch on the launching clock is inserted where a chain passes between clk
and hclk. Once the clock tree is built, each run of flops that shift directly into one another is reordered by leaf
clock net, keeping its first scan input and its last flop, so that few shifts cross from one leaf of the tree to
another and need a hold delay. A synchronizer's first stage must feed its second stage alone, so where the order
leaves one right before a lockup latch or a chain's port buffer, the post-route ECO swaps it with the flop that
shifts into it (``flow/chain_ends.tcl``). Clock gates (``clock_gate`` on ICGx1_ASAP7_75t_R, sized up in the layout) take scan_en
as their test enable.

The TAP and MBIST are described in the interface specification. March C- runs on all twelve macros at once on clk:
{up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)}, first with an all-zero
background and then with a checkerboard (bit i of word a is (i + a) mod 2 for the 1 pattern).

Physical plan
-------------

Die and core
~~~~~~~~~~~~

The outline is fixed in the flow settings (``DIE_AREA``, ``CORE_AREA``). It was derived once from the eight-engine
netlist, so a later netlist does not move it, and the floorplan step only reports the utilization of the netlist it
is given. The core is a 1.6:1 rectangle at 54% utilization, counted as cells, taps and macros over the core less the
30 x 30 um keep-out.

.. list-table:: Derivation of the outline
   :header-rows: 1

   * - step
     - value
   * - standard cells of the synthesized netlist at dbe291f (94,173 cells, LEF area)
     - 13,954.8 um2
   * - macros (12 of 16.72 x 84 um)
     - 16,853.8 um2
   * - taps and end caps (3,126 of 0.108 x 0.27 um, as placed in this outline in grt10)
     - 91.2 um2
   * - sum
     - 30,899.8 um2
   * - core at 54%, plus the keep-out
     - 57,221.8 + 900 = 58,121.8 um2
   * - 1.6:1
     - 304.951 x 190.594 um
   * - rounded up to whole sites (0.054 um) and rows (0.27 um)
     - 5,648 sites x 706 rows, 304.992 x 190.620 um
   * - margin of four rows on every side
     - 1.080 um
   * - die
     - 307.152 x 192.780 um, 59,212.8 um2

Rounding up keeps the utilization at 53.99% and the aspect at 1.600, and the die stays within the specification's
limit of 59,800 um2. The margin holds the pins outside the rows. The keep-out takes the die's northeast corner (x from
277.152 um, y from 162.780 um) with a placement blockage and routing blockages on M1 to M7, and rows that reach it
are cut at its edge.

Macro row
~~~~~~~~~

The twelve macros stand in one row along the north edge, from west to east LB0 to LB3 and PS0 to PS7, in face-to-face
pairs (left R180, right MX) that share a pin channel, pairs abutting back to back. The logic band below the row
follows the data from west to east (Placement bounds). s_axis pins are on the west edge, m_axis pins on the east
edge below the keep-out, all others on the south edge. Signals use M2 to M7, and M8 and M9 carry power.

A fakeram_256x128 has its 267 signal pins on one long edge, on M4 at a pitch of 0.288 um (every sixth M4 track), and
M1 to M4 are obstructed over the whole macro. Both macros of a pair face the channel, so it takes 534 pins, at the
same heights from either side. A signal enters the channel on M4 and leaves it downwards on M3, M5 or M7, or over
one of the two macros on M5 or M7 after a step on M6. The channel is made wide enough to carry every pin of its pair
by itself at the share of the vertical tracks that global routing fills (75%), and the tracks over the macros
stay in reserve.

.. list-table:: Vertical tracks of an 11.5 um channel
   :header-rows: 1

   * - layer
     - pitch (um)
     - tracks
     - taken by the grid
     - free
   * - M3
     - 0.036
     - 319
     - none
     - 319
   * - M5
     - 0.048
     - 239
     - 7.5, one core-grid pair of 0.12 um straps 0.072 um apart, with spacing
     - 231.5
   * - M7
     - 0.064
     - 179
     - 19, two 0.544 um straps of the mesh, with spacing
     - 160
   * - total
     -
     - 737
     -
     - 710.5

The 534 pins take 75% of the 710.5 free tracks, so 11.5 um is the narrowest channel that meets the rule. Over each
macro M5 and M7 keep 524 free tracks beside the macro grid's straps, 393 at the same share. In the global route of
grt10 (run record Global route at eight engines) the channels carried 167 to 352 nets across the row's lower edge
and the macros the rest, and no channel edge was over its capacity.

The row is 12 x 16.72 + 6 x 11.5 = 269.64 um long, from the core's west edge (x 1.080 um) to 270.720 um, and ends
6.432 um short of the keep-out. The east edge of PS7 has no pins, so that gap only has to hold the macros' halo of
2 um, which the macro placement checks.

The area east of the row, from its end to the core's east edge and from the row's lower edge (y 107.688 um) to the
core's top, is covered by a placement blockage and its rows are cut. With the area open (grt11), the placer filled it
with about 1,160 um2 of the output FIFO and normalize and drew the read-data registers of PS7 into it (their median x
273 um, against 254 um with the area blocked) and those of PS5 14 um east. That read data then ran east over PS4 to
PS7 on M6, the wire of the global route grew from 1,450,622 to 1,495,644 um, the route ended with 2 tracks of
overflow against 1, and setup at global route fell from +14.3 to +12.0 ps. The area therefore stays blocked.

Placement bounds
~~~~~~~~~~~~~~~~

The units of the band are placed in the order of the data by placement bounds. Each bound is an inclusive region: the
unit's cells must stay inside it, and other cells may also be placed there. A unit's cells are found by their
hierarchical names, and each box is derived from the macro row and the core when the macros are placed, with its
size chosen so that the unit's synthesized cell area fills 60% of it (``REGION_FILL``). Repair and clock cells
belong to no unit and are placed freely.

.. list-table:: Placement bounds (boxes as placed in the eight-engine outline, um)
   :header-rows: 1

   * - bound
     - cells by hierarchy
     - area (um2)
     - box
     - reason
   * - front
     - u_core.u_input, u_core.u_frontend
     - 534.9
     - x 1.1 to 10.9, y 1.1 to 92.0
     - west edge beside the s_axis pins, from the core's south edge up to the line buffers' bound
   * - lines
     - u_core.u_linebuf, u_lb0 to u_lb3
     - 740.4
     - x 1.1 to 91.0, y 92.0 to 105.7
     - under LB0 to LB3, whose read data and BIST wrappers it holds
   * - ola
     - u_core.u_ola, u_ps0 to u_ps7
     - 2,445.1
     - x 91.0 to 270.7, y 83.0 to 105.7
     - under PS0 to PS7, whose read-modify-write paths it holds
   * - output
     - u_core.u_normalize, u_core.u_outfifo
     - 1,318.5
     - x 285.1 to 306.1, y 1.1 to 105.7
     - east edge beside the m_axis pins, the full height of the band
   * - control
     - u_regs, u_tap, u_mbist
     - 672.2
     - x 86.6 to 220.5, y 1.1 to 9.4
     - centred on the south edge, where the pin placer puts their pins, and an eighth of the band tall (8%)

The transform pool has no bound and takes the middle of the band, between the line buffers and the overlap-add. Its
operations run on engine k mod ENGINES, so each engine writes entries of every stage, and those entries are read by
other engines' operand selects in the next stage. No box can therefore keep an engine beside all the entries it
writes, and the timing-driven placement places engines and entries. The configuration copy (u_core.u_cfg) and the
status unit have no bound either, since they reach every unit.

The control bound is flat because it lies under the pool's centre. A bound a fifth of the band tall left 115 to 124
tracks of global-route overflow in the pool, one an eighth tall 63 and one at 8% 11 to 46, while a bound in the
southeast corner left 145 (run record Layout rework of release 1.1). A bound at 5% left too little room for global
placement.

Spare cells
~~~~~~~~~~~

A fix after first silicon is made in the metal layers, so it can use only cells that are already placed. The band
therefore holds 80 clusters of spare cells, 1,360 cells and 320 tie cells in all (213.5 um2, 1.2% of the
standard-cell area). They are created by ``flow/spares.tcl`` after the timing-driven global placement and the
placement repair, at the free sites nearest their grid points, and are placed FIRM before legalization, which moves
the logic off their sites. Counted as the outline is counted (cells, taps and macros over the core less the
keep-out), the first build of release 1.2 (commit 9766c83) is at 61.30% without the spares and 61.68% with them. Placed ahead of global placement, as fixed cells, they left the setup of the same netlist about
20 ps worse after the global-route repair (run record Layout of release 1.2).

The mix follows the netlist and the fixes it is likely to need. In release 1.1.2's final netlist, inverters (29,714),
buffers (12,067), AND-OR and OR-AND gates (about 24,000), full adders (5,664) and XOR and XNOR gates (4,080) are the
most common combinational cells, beside 21,433 scan flops. A logic fix most often inverts, gates or selects a signal,
corrects a comparison or an adder bit, or adds a register stage. Each cluster therefore holds:

.. list-table:: One cluster
   :header-rows: 1

   * - type
     - cell
     - count
     - use
   * - inv
     - INVx2
     - 2
     - inversion, and with ao22 a multiplexer
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2 each
     - gating, decoding
   * - aoi21, oai21, aoi22, oai22
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - complex gates, the netlist's most used form
   * - xor2, xnor2
     - XOR2x2, XNOR2x2
     - 1 each
     - comparisons and parity
   * - fa
     - FAx1
     - 1
     - an adder or counter bit
   * - ao22
     - AO22x1
     - 1
     - a 2:1 multiplexer with one inverter (the library has no multiplexer cell)
   * - buf
     - BUFx4f
     - 1
     - a new or longer net
   * - sdfh
     - SDFHx1
     - 2
     - a register stage
   * - tie
     - TIELOx1
     - 4
     - hold the inputs

Drive strengths are the smallest that the flow allows (cells named xp are under dont_use), one step up for the
buffer so that it can drive a net across a cluster pitch, and XOR2x2 and XNOR2x2 because they are smaller than the x1
cells in this library. Every spare is LVT: a spare that joins a path at 0.943 ns must be about as fast as the logic
around it, and a metal change cannot change its flavour. At SS an LVT cell leaks about 5 nW, so the spares add under
0.01 mW.

Clusters stand on a staggered grid: eight rows from the band's south edge to the top of its full-width rows (105.6
um), 15.1 um apart, each with clusters 33 um apart from the west edge, every other row shifted by half a pitch, and
a last cluster on the east edge (``SPARE_GRID_ROWS``, ``SPARE_GRID_PITCH``, ``SPARE_BAND_TOP``). A point of the band
is then at most 16 um from a cluster's centre (Manhattan distance), which leaves 4 um for the 5 um width of a
cluster against the 20 um that a fix may route. A cluster takes two rows, flops, adder, XOR gates and ao22 in one,
the small gates and tie cells in the other. The grid is uniform and each unit's placement bound is sized to hold its
cells at the same fill, so the bounds hold clusters roughly in proportion to their cells. The bounds along the west
and east edges and the flat control bound hold about 1.0 to 1.2 clusters per 1,000 cells, against 0.6 to 0.7 for
the line buffers, the overlap-add and the unbounded pool, because the grid's edge clusters fall into them.

Every spare input, the flop's CLK, D, SE and SI included, is tied low through one of the cluster's tie cells (at most
14 pins a tie cell), so that a metal change can cut an input free, and every output is open. The cells and tie nets
are dont_touch and FIRM, and each later step keeps them: repair and hold repair pass dont_touch cells by, detailed
placement does not move FIRM cells, the post-route ECO holds every cell it did not insert and gives back each one's
status, and threshold recovery skips dont_touch cells. The tree builder stops on a dont_touch flop only if the flop is
on a clock net, and a spare flop's clock is tied.

Spare flops are off the scan chains (``flow/scan_exclude.txt``). A flop on a chain needs a clock, and a clocked spare
would load the tree and draw clock power for no function. At ECO time a spare flop's CLK is cut from its tie net and
joined to the nearest leaf net of the clk tree whose slew stays under the limit with the added pin and wire. A leaf
net then carries one more sink of about 0.6 fF and up to 20 um of wire, which delays that leaf by a few picoseconds,
a skew that the metal change's own timing run reads. Such a flop is not on a chain, so the logic it joins is not
covered by scan.

The placed-design check sets aside the unclocked pins of spare flops only where the pin is tied low, and counts
them. ``make check-spares`` (``scripts/check_spares.py``) reads the final DEF, prints for each type the worst
distance from a standard cell to the nearest spare of that type, and fails over 20 um, when a type is missing, or when
the spares fall outside 1% to 2% of the standard-cell area.

Revision cells
~~~~~~~~~~~~~~

The revision is the block ID register's bits 7:0 and the IDCODE's bits 31:28. Each bit comes from a pair of tie
cells (``dnr_rev_tie``, TIEHIx1_ASAP7_75t_R and TIELOx1_ASAP7_75t_R), and only the cell that gives the bit's value
drives its load, the read multiplexer of the register bank or the capture multiplexer of the TAP's data register. The
cells are dont_touch from the floorplan on, so that neither synthesis nor the layout folds the constant or removes the
idle cell, and after global placement the idle cell is placed beside the one in use.

A bit is flipped by cutting the wire from the pin of the cell in use and routing the load to the other cell's pin, a
few micrometres away. The cells' pins are on M1, and the router starts on M2, so the change touches V1 and M2, and
the layers above where the load's net is routed there. No cell, implant or M1 shape changes.

Power
~~~~~

VDD and VSS at 0.63 V (SS). M1 and M2 follow-pins, M5 and M6 straps, an M7 mesh, and M8 and M9 straps over the whole
die. Bumps stand on a 50 um pitch from (25, 25) um, alternating VDD and VSS. The static drop limit is 3% at 1.25
times the worst load, so 2.4% at the load.

Synthesis and the repairs mix LVT, RVT and SLVT cells, and the repairs reach their setup margin partly by moving
cells to SLVT. After routing, the ECO gives back what the paths do not need: in its first round, after hold repair,
each cell outside the clock network whose paths keep more than 60 ps of setup slack in every mode at both corners
moves from SLVT to LVT, then from LVT to RVT (``flow/vt_recover.tcl``). The flavours share footprint and pins, so
no wire changes; a swapped cell on a path left under 60 ps of setup or 15 ps of hold goes back, and so do the
swapped loads of a path that falls under the worst slack from before the swaps. Registers take part, since the
hold check then covers the setup and hold times that their flavour moves; latches and clock gates keep theirs. At
SS an SLVT cell leaks about seven times an LVT one (39.8 against 5.4 nW a cell on average in release 1.1), and the
SLVT cells also draw more internal power. runs/eco_rework.rst gives the trials and what each saved.

Timing budget
~~~~~~~~~~~~~

943 ps less 28 ps of setup uncertainty, 81 ps for the scan flop's clock to output (SDFHx1 LVT at SS, derated), 25
ps of setup and 10 ps of clock OCV leaves 799 ps derated, so about 760 ps of logic per stage before the 5% derate.

Speed grade
-----------

The speed grade is the same block, on the same outline, with the same memories and pins, closed with clk at 0.893 ns
(1.12 GHz) in func and mbist. Parts that pass the at-speed MBIST and scan test at that period serve a faster sensor.
Every other rule of the product holds at the grade: the outline and keep-out, the pins and their edges, M8 and M9 for
power, 32 chains balanced to within 10 flops, SLVT on at most 35% of the cells and hold buffers under 10% of the cell
area. One layout serves both. It is closed at the grade and judged twice, against the product's constraints and
against the grade's.

.. list-table:: Clocks of the grade
   :header-rows: 1

   * - clock
     - func, mbist
     - shift, capture
     - setup / hold uncertainty
   * - clk
     - 0.893 ns
     - 10 ns
     - 28 / 8 ps
   * - hclk
     - 2.5 ns, asynchronous to clk
     - 10 ns, synchronous to clk
     - 28 / 8 ps
   * - tck
     - 20 ns, asynchronous
     - 20 ns
     - 28 / 8 ps

Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF, with the product's OCV derates. The crossings between
clk and the other clocks are bounded by one clk period, 893 ps.

The core period is set once for each configuration. The product's 943 ps stands in the clock constraints, and the
grade's 893 ps in ``constraints/grade/period.sdc``, which the grade's mode constraints (``constraints/grade/``) read
ahead of the product's. The two sets differ in nothing else. The grade's design description for sign-off
(``design_grade.json``) is written from the product's by ``scripts/grade_design.py``, which takes the period from the
same file, and CI fails when the two disagree.

Ports
~~~~~

The port budgets are the product's, in nanoseconds, since the sensor receiver and the fabric are as far away at
either grade. The part of the period that they leave inside the block shrinks by 50 ps at the pixel ports:

.. list-table:: Port budgets at 0.893 ns
   :header-rows: 1

   * - ports
     - budget outside the block
     - left inside at 0.943 ns
     - left inside at 0.893 ns
   * - pixel input (s_axis_tvalid, tdata, tuser, tlast), s_axis_tready
     - 470 ps of clk
     - 473 ps
     - 423 ps
   * - pixel output (m_axis_tvalid, tdata, tuser, tlast), m_axis_tready
     - 380 ps of clk
     - 563 ps
     - 513 ps
   * - AHB-Lite, irq
     - 1.1 ns of hclk
     - 1.4 ns
     - 1.4 ns
   * - scan (shift, capture)
     - 4 ns of 10 ns
     - 6 ns
     - 6 ns
   * - TAP
     - 8 ns of tck
     - 12 ns
     - 12 ns

Throughput and MBIST
~~~~~~~~~~~~~~~~~~~~

At one pixel every 11 cycles the grade moves 1120 / 11 = 101.8 Mpixel/s. The workload run of the testbench at
``+period_ns=0.893`` must measure at least 101.0 Mpixel/s (FIGURE mpixels_per_s), and at least 96.0 at 0.943 ns.

MBIST runs March C- on clk, so at 0.893 ns in the grade. The BIST multiplexer on every macro input and the compare of
the read data are timed in mbist mode at that period, and a part is sorted into the grade by the at-speed MBIST and
the scan test given in the test specification.

Power at the grade
~~~~~~~~~~~~~~~~~~

The drop limit is the product's: 3% per rail at 1.25 times each load, so 2.4% at the load, for the full-rate
functional load, the shift load at 50% toggle and MBIST on all macros at once. A macro draws in proportion to its
clock. The locked limits count a macro at 2.0 mW at 1.06 GHz, which is 2.0 x 1120 / 1060 = 2.11 mW at 1.12 GHz,
and the project's MBIST load counts 5.0 mW at 1.06 GHz, so 5.28 mW at the grade. The grade's sign-off includes the
product's locked limits, whose macro figure an including configuration cannot change, so its functional drop counts
2.0 mW a macro (0.11 mW under, 1.3 mW over all twelve). The MBIST and shift loads at the grade come from
``make ir-loads-grade``. Power is bounded at the product's workload only (90.0 mW at SS), and the grade's is recorded.

Constraints by stage
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - constraints
   * - synthesis, floorplan, placement, clock tree, global and detailed route
     - ``constraints/flow.sdc``: func at the grade's period, with the BIST select and scan_en left free
   * - post-route ECO, threshold recovery, hold split, chain ends
     - ``constraints/grade/``: every mode at the grade's period (ECO_CONSTRAINTS)
   * - sign-off of the product, ``make signoff``
     - ``constraints/``: every mode at 0.943 ns (signoff/dnr.toml)
   * - sign-off of the grade, ``make signoff-grade``
     - ``constraints/grade/``: every mode at 0.893 ns (signoff/dnr_grade.toml)
   * - hand-off views
     - both sets, each written and read back on its own

The flow's setup margins fall by the 50 ps that the period lost: the repairs at placement and behind the tree aim at
0 ps, the post-route setup repair at 10 ps, and threshold recovery takes cells with more than 10 ps of setup slack.
Timed at the grade, these are the product's margins of 50, 60 and 60 ps. Hold margins are unchanged.

893 ps less 28 ps of setup uncertainty, 81 ps for the scan flop's clock to output, 25 ps of setup and 10 ps of clock
OCV leaves 749 ps derated, so about 713 ps of logic per stage before the 5% derate.

Metal-only ECO rehearsal
------------------------

Revision B rehearses a metal-only change on the spare and revision cells of release 1.2. It is a rehearsal and not
a function of the product: no part is shipped as revision B, and the interface specification does not list its
register. Revision B is revision A with these differences:

.. list-table::
   :header-rows: 1

   * - field
     - revision A
     - revision B
   * - block ID (AHB-Lite, byte offset 0x000)
     - 0x444E5201
     - 0x444E5202
   * - IDCODE (TAP)
     - 0x1D0E1001
     - 0x2D0E1001
   * - REHEARSAL (AHB-Lite, byte offset 0x068, read only)
     - unmapped, reads 0
     - bit 0 OUT_READY, bits 31:1 read 0

OUT_READY is m_axis_tready as the core clock sampled it at the last status snapshot. The status unit loads it into
a clk register (``u_core.u_status.stat_out_ready``) with the event counters at each snapshot, and the register bank
copies it into an hclk register (``u_regs.out_ready_copy``) when it takes the snapshot behind the synchronized
request, as it does the counters. The crossing is therefore the counters' qualified scheme, and no synchronizer is
added. hresetn clears the copy. The snapshots follow each other every few hclk cycles while both resets are
released, so a read returns m_axis_tready as it stood some tens of nanoseconds earlier. The locked testbench never
reads byte offset 0x068, so in a regression on revision B only its ID and IDCODE checks fail.

The change needs a spare flop on clk and one on hclk, the enables of both, and the decode of the new offset. The
version fields need four revision cells moved: ID bits 0 and 1, and IDCODE bits 28 and 29.

Change file
~~~~~~~~~~~

``eco/revision_b.patch`` holds revision B's difference as a unified diff against ``rtl/``, which stays revision A.
``make revision-b`` applies it to a copy of the RTL under the build folder, writes a design file that lists the
copy, and synthesizes the copy with the flow's synthesis script and settings. In the copy the new read term joins
the bank's read multiplexer in a module of its own, kept as a hierarchy boundary, so that the multiplexer's output
stays the net of revision A and only the new term is new logic.

Edits
~~~~~

``make metal-eco`` starts from release 1.2's final database and builds the edit list with
``flow/metal_eco_edits.py``. The script simulates revision B's netlist and the layout's netlist on 65,536 random
vectors, with registers, macros and ports as shared inputs and scan_en held low. A revision bit whose load sits on
the other tie cell in revision B becomes a move of that load. A register that revision B adds, and a register input
or output port whose function changed, is rebuilt from revision B's cone, cut at every net that equals a net of the
layout (or its complement, behind a spare inverter). Nets with fewer than 64 ones or zeros in the 65,536 runs are
not taken as matches, since a rare event could hide a difference. The cone's gates are remapped onto the spare types
by their function (synthesis maps to other cells than the spares hold), each on the nearest free spare of its type
to the logic it joins, and a new flop takes the nearest leaf net of the clock tree that drives revision B's
registers of the same clock. Among the layout's nets of a needed value, a new load goes to the nearest whose worst
setup slack at the start, less the delay that the pin and its wire add at the driver, keeps the post-route ECO's
setup margin; the slack comes from a timing session of the start under the flow's constraints at the slow corner.
A gate that no such net can feed from its spare moves to the free spare nearest the source's driver, where one fits.
An end that moves keeps its buffers: a port's output buffer, or the first of a chain of buffers before a register,
takes the new net.

``flow/metal_eco.tcl`` applies the edits by connection alone, checks that no cell was added, removed, moved,
resized or swapped (fill and taps included), destroys the wires of every touched net, and routes them
incrementally. A net that carries the name of a cell (the spare tie nets of release 1.2) is renamed with a suffix,
since sign-off's netlist reader keeps cells and nets in one name space; names are no part of the masks. The database is written as the fill stage of a flow variant of its own, so that the flow's final
report and stream give the DEF, the netlist and the GDS.

Layers of a metal change
~~~~~~~~~~~~~~~~~~~~~~~~

In ASAP7 the cells carry their own layers up to M1: wells, implants, active, gate, the local interconnect and V0
inside each cell, and each cell's M1 pins and wiring. Signals are routed from M2 to M7 (the flow's routing layers)
and reach the pins through V1, and the router also draws pin-access and patch shapes on M1 beside the cells' own.
V7, M8, V8 and M9 carry only the supply grid. A metal change in this kit may therefore touch M1 to M7 and V1 to V6,
and nothing below them. The [frozen] table of revision B's sign-off configuration keeps the base layers (the same
cells in the same places, fill and taps included), the pins and the outline, and lists V7, M8, V8 and M9 as layers
that stay unchanged.

Sign-off of revision B
~~~~~~~~~~~~~~~~~~~~~~

``signoff/dnr_revb.toml`` includes the same limits as release 1.2's configuration and names the metal-ECO outputs,
revision B's resynthesized netlist (equiv) and the design file of the patched copy (rtl). Its [frozen] table starts
from release 1.2's final DEF. It is run with the layout, decks and timing groups and the equiv, rtl and frozen checks
in a folder of its own. The function group is left out, because the locked testbench checks revision A's ID and
IDCODE, so the verdict is PARTIAL. The crossings check is not run: its table names registers, and in the final
netlist the two new registers carry the names of the spare flops that hold them.
