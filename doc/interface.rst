Dyersburgite-DNR interface
==========================

The block has four interfaces: a pixel input and a pixel output (AXI4-Stream, clk), an AHB-Lite slave (hclk) and an
IEEE 1149.1 TAP (tck), with scan ports for production test. The arithmetic and the slot pipeline are given in the
specification (doc/plan.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - description
   * - clk
     - in
     - 1
     -
     - south
     - core clock, 1.06 GHz
   * - rst_n
     - in
     - 1
     - clk
     - south
     - core reset, active low
   * - hclk
     - in
     - 1
     -
     - south
     - fabric clock, 400 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - south
     - fabric reset, active low, released synchronously to hclk
   * - s_axis_tvalid, s_axis_tready
     - in, out
     - 1, 1
     - clk
     - west
     - pixel input handshake
   * - s_axis_tdata
     - in
     - 48
     - clk
     - west
     - tap t in bits 12t+11:12t
   * - s_axis_tuser, s_axis_tlast
     - in
     - 1, 1
     - clk
     - west
     - start of frame, end of line
   * - m_axis_tvalid, m_axis_tready
     - out, in
     - 1, 1
     - clk
     - east
     - pixel output handshake
   * - m_axis_tdata
     - out
     - 64
     - clk
     - east
     - tap t in bits 16t+15:16t, unsigned Q12.4, saturated
   * - m_axis_tuser, m_axis_tlast
     - out
     - 1, 1
     - clk
     - east
     - first pixel of a frame, last pixel of a row
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     -
     - hclk
     - south
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - hclk
     - south
     - AHB-Lite slave outputs
   * - irq
     - out
     - 1
     - hclk
     - south
     - level interrupt, IRQ_STATUS and IRQ_ENABLE
   * - tck, tms, tdi, trst_n
     - in
     - 1
     - tck
     - south
     - TAP inputs
   * - tdo
     - out
     - 1
     - tck
     - south
     - TAP output, changes on the falling edge of tck
   * - scan_en, scan_in[31:0]
     - in
     - 1, 32
     - clk, hclk
     - south
     - scan enable and chain inputs
   * - scan_out[31:0]
     - out
     - 32
     - clk, hclk
     - south
     - chain outputs (tied low in the RTL, stitched in the layout)

Pixel input
-----------

The input follows AXI4-Stream. A beat is accepted when s_axis_tvalid and s_axis_tready are both high at a rising
edge of clk. s_axis_tready is low while rst_n or its synchronized release is asserted, while the four-entry input
queue is full, while the core pads a line or a frame, and while an MBIST request is held. s_axis_tready is registered,
so it falls one cycle after padding or an MBIST request starts. A beat accepted in that cycle is kept. After an MBIST
run, beats are accepted and dropped until the next start of frame. A frame starts with a beat whose TUSER is set. TLAST marks the last beat of a line. A frame is complete when
WIDTH x HEIGHT pixels have been issued.

.. list-table:: Irregular input
   :header-rows: 1

   * - case
     - handling
     - counter
   * - line ends (TLAST) before WIDTH pixels
     - the line is padded with copies of its last pixel
     - SHORT_LINES
   * - line has more than WIDTH pixels
     - pixels after the WIDTH-th are dropped up to and including the one with TLAST
     - LONG_LINES
   * - TUSER before the frame is complete
     - the rest of the frame is padded with copies of the last issued pixel, then the new frame starts with this beat
     - EARLY_SOF
   * - beat outside a frame, TUSER clear
     - dropped
     - none

The WIDTH-th pixel of a line ends the line whether TLAST is set or not. A short line and a long line are each counted
once per line. A line counts as long only if at least one beat arrives after its WIDTH-th pixel and before the frame
ends. Beats after the last pixel of a frame are outside the frame, so the tail of a long last line is dropped without a
count. A line cut by an early start of frame counts only as an early start of frame. A beat with TUSER always starts a
frame, also while the rest of a long line is being dropped.

Pixel output
------------

The output follows AXI4-Stream. Pixels leave in raster order, one frame of exactly WIDTH x HEIGHT pixels for each
input frame, with m_axis_tuser set on pixel (0, 0) and m_axis_tlast on the last pixel of each row. The only exception is
a frame cut short by MBIST (see below). m_axis_tvalid never falls without a transfer, and m_axis_tdata, m_axis_tuser and
m_axis_tlast are stable while m_axis_tvalid is high and m_axis_tready is low. m_axis_tvalid is low while rst_n or its
synchronized release is asserted.

The output pixel values are those of the reference model (model/dnr_model.py) for the frame and its configuration set.
With m_axis_tready held high and input at full rate the block emits one pixel every C = 11 cycles of clk (96.4
Mpixel/s at 1.06 GHz).

AHB-Lite slave
--------------

The slave supports single transfers of 32 bits (hsize 2) to word-aligned addresses. Transfers of other sizes are
taken as 32-bit transfers to the word that contains the address. The slave always answers OKAY with no wait states,
except in the first data phase after hresetn is released (below). Addresses not in the map read zero and ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x444E5201
     - bits 31:8 block identity, bits 7:0 revision (0x01 in revision A, see Revision bits)
   * - 0x004
     - WIDTH
     - RW
     - 640
     - bits 9:0
   * - 0x008
     - HEIGHT
     - RW
     - 480
     - bits 8:0
   * - 0x00C
     - THRESH
     - RW
     - 0x00C00
     - bits 19:0, unsigned with 8 fraction bits
   * - 0x010
     - COMMIT
     - RW
     - 0
     - write: bit 0 set commits the writable set. Read: bit 0 a copy to the core is in flight, bit 1 a further commit
       is held, bits 31:16 the number of sets taken by the core (modulo 2^16)
   * - 0x020 + 4t
     - GAIN0 to GAIN3
     - RW
     - 0x1000
     - bits 15:0, alpha of tap t in Q4.12
   * - 0x030 + 4t
     - OFFSET0 to OFFSET3
     - RW
     - 0
     - bits 15:0, signed Q12.4
   * - 0x040
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 short line, bit 1 long line, bit 2 early start of frame, bit 3 abandoned frame, bit 4 configuration set
       taken by the core
   * - 0x044
     - IRQ_ENABLE
     - RW
     - 0
     - bits 4:0, as IRQ_STATUS
   * - 0x050
     - SHORT_LINES
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x054
     - LONG_LINES
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x058
     - EARLY_SOF
     - RO
     - 0
     - bits 15:0, saturating
   * - 0x05C
     - ABANDONED
     - RO
     - 0
     - bits 15:0, frames cut short by MBIST once their first pixel had been issued, saturating

irq is high while (IRQ_STATUS & IRQ_ENABLE) is not zero.

Revision bits
~~~~~~~~~~~~~

The revision of the block is read in two places.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - revision A
   * - ID (AHB, 0x000)
     - 7:0
     - 0x01
   * - IDCODE (TAP)
     - 31:28
     - 0x1

Each of these twelve bits changes in metal only. Its value comes from a pair of cells placed next to each other, a
tie-high and a tie-low cell. The bit's load is connected to the cell that gives its value, and the other cell's output
is left open. A later revision flips a bit by moving the load's connection from one cell of its pair to the other, so
the base layers stay the same. The other bits of ID and IDCODE are fixed in the logic.

Committing a set
~~~~~~~~~~~~~~~~

A write of 1 to COMMIT bit 0 takes WIDTH, HEIGHT, THRESH, GAIN and OFFSET as they stand after any write in the same
cycle, limits them (bit 0 of WIDTH is cleared and the result clamped to 8..640, HEIGHT clamped to 4..480, GAIN raised to at least
1024), derives A_t and B_t and holds the result as the committed snapshot. The copy to the core then starts, and
COMMIT bit 0 reads 1 until the register bank has seen the core's acknowledge. With hclk at 400 MHz and clk at 1.06 GHz,
bit 0 falls 87 hclk cycles after the data phase of the write. The register bank raises its request to the core after 82
of them, 80 of which derive A_t and B_t. The remaining 5 hclk cycles cover the handshake. The core acknowledges 7 clk
cycles after the request is raised (two synchronizer stages, four cycles of qualification and the capture), and the
acknowledge then passes two synchronizer stages in the register bank. The copy takes longer while the first pixel of a
frame waits to be issued, for instance for a free tag, because the core captures no set in that time. A commit while a
copy is in flight is held (bit 1) and starts a new snapshot and copy when the first ends. A further commit while one is
held only refreshes the held one, so the core gets the last committed values. No AHB access ever waits for the core, and
writes to the writable set are free at any time, since the snapshot is separate.

The core takes a set from its pending set at the first pixel of a frame (doc/plan.rst, Configuration). The count in
COMMIT bits 31:16 and IRQ_STATUS bit 4 follow each set that is taken. The counters reach the fabric clock domain as a
snapshot that is renewed about every 15 ns, so a count or an interrupt bit follows its event by a few tens of
nanoseconds. Each snapshot also carries which events occurred since the one before, and an event sets its IRQ_STATUS
bit whatever its counter reads, also once the counter has saturated at 65535.

Colliding requests
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - collision
     - outcome
   * - write of 1 to an IRQ_STATUS bit in the cycle that hardware sets it
     - the bit stays set
   * - write to the writable set during a copy
     - the write is done, the copy is unaffected
   * - commit during a copy
     - held, and carried out when the copy ends
   * - start of frame while a copy is in flight
     - the frame takes the pending set only if the copy has completed before its first pixel is issued, else the next
       frame takes it
   * - start of frame while the previous frame is still in the drain queue
     - the frames run together, each with its own set; a block of the new frame waits while the drain debt is above
       zero
   * - MBIST_RUN during traffic
     - see MBIST
   * - read of a counter in the cycle it changes
     - the old or the new value; the order is free

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - rst_n alone
     - 8 clk cycles and 4 hclk cycles
     - the core: input queue, slot pipeline, drain queue, output FIFO, frame position, pending set, both frame sets
       (they take the reset values of the register bank) and the tag, event counters and the taken count of COMMIT
       bits 31:16, MBIST controller. Output pixels in flight are lost. A set whose copy ended before the reset (COMMIT
       bit 0 low) is not used, and the next frame takes the reset values. While rst_n is held, the hclk copies of the
       counters and of COMMIT bits 31:16 keep their last values. The snapshot holds still during the reset, so one
       that is on its way to hclk when rst_n falls is taken with the counts from before the reset. From the first
       snapshot after the release the copies read zero. The first snapshot after the reset raises no interrupt
     - the register bank, the committed snapshot and the TAP. A copy in flight is taken again after the reset, since
       the request is still high. A run cut by rst_n starts again after the reset while the TAP still holds the
       request
   * - hresetn alone
     - 4 hclk cycles and 8 clk cycles
     - the register bank, the snapshot request and the hclk copies of the counters
     - the core and its frame sets; the core never waits for hclk. A copy that the reset interrupts is discarded by
       the core. The first snapshot that the bank takes after the reset only loads the copies and raises no
       interrupt. Each later one sets the IRQ_STATUS bits of the events that it carries, so an event that the core
       counts during the reset can set its bit once the reset ends
   * - trst_n alone
     - 2 tck cycles and 8 clk cycles
     - the TAP (Test-Logic-Reset, instruction IDCODE), test_mode, the MBIST request and the held MBIST result. A
       Test-Logic-Reset reached by TMS alone resets the instruction and test_mode, and keeps the request and the held
       result
     - the core; a BIST run in progress stops and its macros return to the core when the request falls. If trst_n
       comes after the clk side has seen the MBIST request and before the run starts, each frame in flight either
       completes, or ends short and is counted in ABANDONED. Which of the two happens is free
   * - all together
     - the longest of the above
     - everything
     -

After each reset ends, the first access is served normally: an s_axis beat in the first cycle that s_axis_tready is
high, an AHB transfer in the first cycle after hresetn rises, and a TAP state change at the first tck edge. An AHB
address phase that is accepted while the bank is still held by the synchronized hresetn is captured, and its data
phase is extended with hreadyout low until the bank leaves reset, then carried out. Only such a data phase has
hreadyout low. From the fall of hresetn on, and at every hclk edge of the reset, hreadyout is high.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001. trst_n resets it asynchronously. The
test floor's sequences, the entry into scan and the result bits of each macro are given in doc/test.rst.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0000
     - EXTEST
     - BYPASS (the boundary-scan register is the chip's)
   * - 0001
     - SAMPLE/PRELOAD
     - BYPASS
   * - 0010
     - IDCODE
     - IDCODE, 32 bits, 0x1D0E1001 in revision A, bits 31:28 are the revision (see Revision bits)
   * - 1000
     - SCAN_MODE
     - BYPASS; sets test_mode while the instruction is current
   * - 1001
     - MBIST_RUN
     - BYPASS; requests a BIST run (below)
   * - 1010
     - MBIST_RESULT
     - MBIST result register, 110 bits
   * - 1111 and others
     - BYPASS
     - BYPASS

MBIST
-----

Updating the instruction register with MBIST_RUN sets the held request, which stays set until the run's done has
been seen by the TAP, whatever instruction follows. The request leaves the TAP at the next rising edge of tck after the
one that leaves Update-IR, so tck must run on after Update-IR. The clk side closes s_axis, lets the slots in flight
finish and the output FIFO empty through normal handshakes, abandons the rest of every frame not yet emitted, together
with the beats in the input queue, and then runs March C- on all twelve macros at once. A frame counts in ABANDONED
once its first pixel has been issued, also when none of its pixels was emitted. A frame whose start-of-frame beat is
still in the input queue is dropped with the queue and not counted. The memories are handed over only when every
output slot has reached the FIFO, the FIFO is empty and the slot pipeline holds no pixel, so the last line-buffer
writes are done. When it ends it returns done with the result, which
the TAP holds until the next MBIST_RUN update or trst_n. An MBIST_RUN update during a run only clears the held result,
and one made while done is still high starts the new run after done falls. A macro that did not fail reads address 0.
tdo is 0 outside Shift-IR and Shift-DR. The request then falls, the clk side lowers done,
returns the macros to the core, and the core starts again at the next start of frame.

.. list-table:: MBIST result register (captured in Capture-DR, bit 0 shifted out first)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done: the run has ended
   * - 1
     - pass: no macro failed
   * - 9m + 10 : 9m + 2, for macro m = 0 to 11
     - bit 9m + 2 is the fail flag of macro m, bits 9m + 10 : 9m + 3 its first failing address
   * - macro order m
     - LB0, LB1, LB2, LB3, PS0 to PS7

Polling is possible: MBIST_RESULT reads done = 0 while the run is in progress, and done = 1 with a valid result once
it has ended. The run time in clk cycles is given in doc/test.rst, section Run time.
