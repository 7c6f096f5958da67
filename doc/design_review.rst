Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements
and the plan. Each finding below came with a failing case worked through the plan. The specification (doc/plan.rst
and doc/interface.rst) carries the fixes. The last column names the test or run that covers the finding, with the
bench run names of tb/dnr_tb.sv.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Back-to-back frames with new settings: the tail of frame f (its last blocks and the three unfinished rows) was
       processed with the settings of frame f+1, and a narrower frame f+1 overwrote partial sums of frame f before
       they were read.
     - serious
     - Committed configuration sets, a frame tag on every slot that selects each stage's set, a drain queue that
       keeps its own frame's geometry, and a drain debt that holds the blocks of a narrower frame.
     - bench run backtoback (gain, offset, threshold, width and height changed between frames, compared with the
       model frame by frame)
   * - 2
     - The column stage needed the four stabilized taps one slot after the pixel arrived, but the front end takes
       five to seven cycles for four taps, so tap 3 was late at 12 engines and more so at 16.
     - serious
     - The front end has two slots of its own, and the line-buffer reads are delayed to match.
     - bench runs at ENGINES = 8, 12 and 16 (make engines); placed timing of the front end at the slow corner
   * - 3
     - Two small frames with a long gap: the flush was tied to the next frame's row positions, so pixel (0, 0) was
       taken as (3, 3) or the slot count at frame ends was wrong. The same held for one bubble in two at the sensor
       rate.
     - serious
     - Drain queue in output order with its own counters; a bubble advances no position; every slot without a block
       takes one drain item.
     - bench run gaps (gaps mid-row, frame gaps, a lone last frame), checked pixel for pixel and for count and order
   * - 4
     - At a width of 2 mod 8 the last pair of row y and the three reads of pair 0 of row y+1 met in one bank in one
       slot, four accesses on LB0.
     - minor
     - Fixed line-buffer cycle map: reads in cycles 0 to 2, write in cycle 3.
     - bench run width10 (widths 10 and 18)
   * - 5
     - A TAP reset with the MBIST start toggle set started March C- over live memories; a stale done toggle read as
       done; a fabric reset alone raised irq with no event.
     - serious
     - Level-based four-phase handshakes reset to 0 on both sides; a held MBIST request; done held until the request
       falls; the behaviour of each reset alone is specified; interrupts only on a rising count.
     - bench runs resets and mbist
   * - 6
     - MBIST_RUN at row 200 rewrote the memories, and the padding rule then emitted memory patterns as pixels; with
       m_axis_tready low, m_axis_tvalid would have fallen without a transfer.
     - serious
     - An MBIST request closes s_axis, lets the slots in flight finish, empties the output FIFO through normal
       handshakes, abandons the rest of the frame (counted), and only then takes the memories.
     - bench run mbist (MBIST mid-frame with back-pressure, AXI4-Stream assertions, next frame against the model)
   * - 7
     - The kit's scan flops have no reset pin, so asynchronously reset flops would either leave the chains or lose
       their reset; with a plain synchronous reset a registered s_axis_tready accepted one pixel after reset.
     - serious
     - Scanned state is reset synchronously from the synchronized reset; only the reset synchronizers and the TAP
       reset asynchronously; s_axis_tready, m_axis_tvalid and hreadyout are gated by the synchronized reset.
     - bench run resets (reset in each cycle of a transfer, assertion of no transfer in reset); scan shift
       simulation; equivalence
   * - 8
     - hresetn held low across a start of frame left the core waiting for an acknowledge, and a gain written as four
       writes could be split by a start of frame.
     - minor
     - A whole set is committed by one write; the core copies only a committed set and never waits for the fabric.
     - bench run resets (hresetn held across a start of frame while pixels stream)
   * - 9
     - Static drop: 5 mW over a 1,404 um2 macro is 3.6 W/mm2, and adding 5 mW to the Liberty power counted each
       macro twice.
     - serious
     - 2 mW added to each macro's Liberty power, so a macro counts about 5 mW; a grid pitch over the macro row sized
       from its own density; the MBIST and shift loads checked by the project's own drop script.
     - sign-off drop on the functional workload; the project's drop script for the MBIST and shift loads
   * - 10
     - Scan ports held to 4 ns in the functional mode missed by about 3 ns on a 943 ps clock.
     - serious
     - The 4 ns budget holds in shift and capture only; in func and mbist the scan ports carry commented false paths.
     - sign-off timing in all four modes (sdc, constrained and exceptions checks)
   * - 11
     - The plan gave about 830 ps of logic per stage; with the scan flop's clock to output, setup, OCV and
       uncertainty only about 760 ps remain before derate.
     - serious
     - About 760 ps of logic per stage at the slow corner before derate.
     - placed timing at the slow corner within 5% of the period
   * - 12
     - The cell estimate summed to 53,000, not 50,000, so sizing to 50,000 would remove engines and the 151 Mpixel/s
       goal would not hold.
     - minor
     - ENGINES is set at the first synthesis, and the throughput goal follows 1060 / ceil(84 / ENGINES).
     - first synthesis cell count per unit (runs/)
   * - 13
     - A 24-bit tap sum of sixteen weighted 16-bit values overflows at full range unless the stabilized format leaves
       room.
     - minor
     - Stabilized taps are Q8.8 and tap sums Q15.8, chosen by the model's range analysis.
     - make range; bench run fullscale

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A commit during frame f+1's first rows replaced the set that frame f's tail still used, and with two small
       frames back to back the one-bit tag was reused while the older frame was still in normalize.
     - serious
     - Commits go to a separate pending set, which is loaded into a tag's set at a first pixel only after the last
       pixel of the frame that last used that tag has left normalize.
     - bench run backtoback
   * - 2
     - With rst_n held while software set up the block, a commit waited for an acknowledge that could not come, and
       the next write stalled the fabric.
     - serious
     - The committed snapshot is separate from the writable registers and one further commit is held, so no AHB
       access waits for the core.
     - bench run resets (commits with rst_n held)
   * - 3
     - Leaving Run-Test/Idle to load MBIST_RESULT withdrew the request, so done fell before it could be read, and
       polling ended the run.
     - serious
     - The TAP holds the request until done returns, and holds done and the result until the next MBIST_RUN or a TAP
       reset.
     - bench run mbist (polling MBIST_RESULT)
   * - 4
     - An AHB write in the first cycle after hresetn rose, with another slave owning the data phase, was accepted by
       the bus while the bank was still in reset, and lost.
     - serious
     - The address-phase capture is reset by hresetn directly; a captured transfer's data phase waits for the bank
       to leave reset.
     - bench run resets (write in the first cycle after hresetn, hready driven by the bench)
   * - 5
     - hresetn during a configuration copy could let the core capture a mix of old and reset values.
     - serious
     - The snapshot is data with no reset, and the core keeps a captured set only if the request is still high four
       clk cycles after the capture.
     - bench run resets (hresetn in each cycle of a copy)
