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
     - bench runs at ENGINES = 8, 12 and 16 (make engines); sign-off's slack check of the final layout at the slow
       corner (runs/final_layout.rst)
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
       reset asynchronously; s_axis_tready and m_axis_tvalid are gated by the synchronized reset, and hreadyout is
       low only in the extended data phase of a transfer captured while the bank is still held.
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
     - sign-off's ir check on the functional workload; make ir-loads for the MBIST and shift loads
       (runs/power_integrity.rst)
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
     - placed timing at the slow corner (runs/first_placement.rst); sign-off's slack check of the final layout,
       +25.1 ps at the slow corner (runs/final_layout.rst)
   * - 12
     - The cell estimate summed to 53,000, not 50,000, so sizing to 50,000 would remove engines and the 151 Mpixel/s
       goal would not hold.
     - minor
     - ENGINES is set at the first synthesis, and the throughput goal follows 1060 / ceil(84 / ENGINES).
     - first synthesis cell count per unit (runs/first_synthesis.rst, Cells per unit); runs/engine_count.rst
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

Closure review
--------------

These findings came up while the eight-engine layout was closed. Each names the run record or testbench notes that
give the evidence.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - No engine count from 8 to 16 came near the planned 50,000 cells, because the pool's stage buffers and column
       window do not scale with the count. Eight engines gave about 94,000 cells and twelve about 103,000.
     - minor
     - ENGINES is 8, the count nearest the planned size, and the throughput goal follows it at 96.0 Mpixel/s
       (1060 / 11).
     - runs/engine_count.rst; bench run workload (96.4 Mpixel/s) and sign-off's goals check (runs/final_layout.rst)
   * - 2
     - An outline computed from each netlist moved with every change of the RTL, and the last one had to be
       widened to 1.64:1 to take the macro row.
     - minor
     - The outline is fixed in the flow settings at 1.6:1 and 54% from the eight-engine netlist, and the macro row
       of 269.64 um ends 6.432 um short of the keep-out, which the macro placement checks against the halo.
     - runs/global_route.rst, Outline and pocket (grt9, grt10); make check-floorplan; sign-off's goals check (die
       59,212.8 um2)
   * - 3
     - In the flattened netlist of the gate simulation the macro instance is named ``u_u_lb0.u_macro``, so the macro
       model matched none of the listed stuck bits and the MBIST run with stuck bits failed from every start.
     - serious
     - The model finds a listed name anywhere in its hierarchical name where no letter or digit is next to it,
       counts each fault it takes, and the bench fails a run for a fault that reached no macro or more than one.
     - tb/README.rst, Stuck bits and bridges; gate simulation of the eight-engine layout with 12 of 12 stuck bits
       injected (runs/final_layout.rst)
   * - 4
     - The indexed write of the output taps in normalize came out of the mutant flow's synthesis as a select with a
       negative base, which its simulator read as a base of zero, so every run failed with no mutant on.
     - serious
     - normalize writes its output taps through a case over the tap index (commit dbe291f).
     - tb/README.rst, Mutants of the whole design; sign-off's mutants check on the whole design
   * - 5
     - Sign-off's rtl check reads the whole RTL and the final netlist into one miter of about 190,000 gates, which
       had not ended after 73 minutes on the twelve-engine layout.
     - serious
     - The patience of sign-off's tools is 12 in the sign-off configuration, and ``make equiv-final`` proves the
       final netlist against the RTL in full, which the rtl check leaves to random cycles for 1,616 points.
     - runs/clock_tree_and_routing.rst, First whole sign-off; runs/final_layout.rst (rtl check passed in 19
       minutes, make equiv-final EQUIVALENT in 40 s)
   * - 6
     - The bench check of sign-off measured 165 s for the twelve runs against its budget of 40 s.
     - minor
     - Phases that repeated a covered case were shortened (310 to 260 us simulated), and the pool's clock-gate index,
       which the sign-off build of the bench evaluated in every cycle, is a constant.
     - tb/README.rst, Results and Run length (4.9 s for the twelve runs of commit 823b4de)
   * - 7
     - Global route at eight engines overflowed in the middle of the logic band, horizontally on M2, M4 and M6, in
       gcell columns where the grid's via stacks put M4 pads on the rails.
     - serious
     - Port cells stand on their drivers before the pins are placed, and the global route keeps a reserve of 15% on
       M4 and M6 (grt14).
     - runs/global_route.rst; runs/final_layout.rst (no overflow in the router's final report, detailed route with
       no violation)
   * - 8
     - The flow repairs timing up to global route against the func constraints alone, so hold in shift and capture
       and at the fast corner was left to chance on the routed layout.
     - serious
     - A post-route ECO stage repairs the routed database under each mode in turn, on extracted wires at both
       corners.
     - runs/eco.rst; runs/final_layout.rst (hold +14.0 ps at the fast corner by sign-off)
   * - 9
     - Two mutants of the MBIST checkerboard background (PS6, LB2) and the mutant of bit 7 of the COMMIT count
       compare survived, since the same wrong background is written and expected and no run took 128 sets without
       a core reset.
     - minor
     - The macro model takes bridged bit pairs, which only the checkerboard finds, and the MBIST run with faults
       adds a bridge to every macro. The ahb run takes the COMMIT count from 11 to 129 and checks that IRQ_STATUS
       stays clear.
     - bench runs mbist with stuck bits and ahb; tb/README.rst, Mutants of the whole design (28 of 30 and 18 of 20
       caught, four survivors with their reasons)

Release 1.2 review
------------------

These findings came up when the signed-off layout of release 1.1.2 was read for a tape-out hand-off and laid out
again. Each names the check or run record that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The layout had no spare cells, so a fix after first silicon could not be made in the metal layers alone.
     - serious
     - 80 clusters of 17 spare cells and 4 tie cells on a staggered grid over the band, every input tied low,
       dont_touch and FIRM (Spare cells in the specification's physical plan).
     - make check-spares on the final DEF (worst distance to a spare of each type, share of the area); the
       metal-only ECO rehearsal (run record Metal-only ECO rehearsal)
   * - 2
     - The ID register's version bits and the IDCODE's version field were constants that synthesis folded into the
       read multiplexer and the TAP's data register, so a metal revision could not be told from the first.
     - serious
     - Each revision bit comes from a tie-high and tie-low pair that synthesis and the layout keep, with the idle
       cell beside the one in use (Revision cells in the specification's physical plan).
     - the bench's ID and IDCODE checks on the RTL and both netlists (sign-off, bench and gatesim); make
       check-spares (pairs and their loads); revision B's gate-level bench (run record Metal-only ECO rehearsal)
   * - 3
     - 156 hold cells drove a scan input together with functional pins, so functional paths carried delay that only
       the scan hop needed.
     - minor
     - After each hold repair, functional pins that keep the hold margin without the cell go back onto its input
       net (flow/scan_hold_split.tcl).
     - run record Layout of release 1.2 (mixed hold cells before and after)
   * - 4
     - Threshold recovery took hold 0.4 ps under the margin with no swapped cell on the failing path: a swap on
       another input of a full adder on the path changed the tool's correction for inputs that switch together.
     - minor
     - After each pass, swaps in the fan-in of an end under a floor and on its registers' clock nets go back.
     - runs/vt_dip_probe.tcl and the run record ECO rework (Hold dip of the threshold recovery)
   * - 5
     - Spare flops have their clock tied low, which the placed-design check reads as unclocked registers.
     - minor
     - The check sets aside only spare flops whose clock pin is tied low by a tie cell, counts them, and fails on
       any other unclocked pin.
     - make check-placed (in CI)
   * - 6
     - On the first layout with spares the chains' order left u_mbist.u_req_sync.stage1 as the last clk flop of
       chain 12, so the synchronizer's first stage also fed the chain's lockup latch (sign-off, crossings check).
       The stitch's rule covered the chains' ends only.
     - serious
     - The post-route ECO swaps such a stage with the flop that shifts into it (flow/chain_ends.tcl). Made at the
       clock tree, the same edit moved the whole repair by 60 ps, so it is made on the routed database.
     - sign-off, crossings check; make scan-shift

Release 1.3 review
------------------

These findings came up when release 1.2 was read again for the 1.12 GHz speed grade, and while the grade was laid
out. Rows 1 to 5 were left open by release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The worst func setup paths of release 1.2 launch from the shrink unit's coefficient registers, whose clock
       arrives 47 to 48 ps after that of the stage 3 registers they feed. Their clock gate hangs four tree levels
       below the root, and the gated subtree adds three more, so the same paths miss the speed grade by 2.6 ps.
     - serious
     - The clock advance also raises the coefficient registers' clock gate by two tree levels after the tree is
       built (CLOCK_EARLY_GATE_LEVELS), and takes out the buffers that this leaves without loads.
     - sign-off of the grade (slack check); run record Layout of release 1.3
   * - 2
     - The metal-only ECO's edit generator chose the nearest net of the needed value without timing, so a new
       load fell on a path under the ECO's margin (func setup +46.7 to +40.3 ps on release 1.2).
     - minor
     - The generator prices each candidate net's new load against the setup slack at its driver and takes the
       nearest that keeps the ECO's margin. A gate that no net can feed within the margin moves to the free spare
       nearest its source's driver. Revision B on release 1.2 then kept func setup at +46.7 ps.
     - make metal-eco-timing; run record Metal-only ECO rehearsal (Source nets by timing)
   * - 3
     - The mutant drawn in dnr_engine.v:101 survived release 1.2's sign-off. Its report names the negative
       saturation constant, but the mutated cell sets the positive saturation of one engine lane to zero.
     - minor
     - No written engine output reaches either saturation limit, so no port can tell the mutant apart. The bound
       is computed by model/saturation_margin.py, and the design keeps the saturation that the specification
       gives.
     - testbench notes, Saturation of the engine
   * - 4
     - The views check read the sign-off record without its configuration's name, so a second configuration's
       row could have stood in for the product's.
     - minor
     - Each set of views is compared with its own configuration's row of the record, and fails where there is
       none. The product's func and mbist setup are compared with the sign-off record only, since the ECO stage
       times the grade.
     - make views-check
   * - 5
     - The grade's sign-off includes the product's locked limits, whose macro power (2.0 mW at 1.06 GHz) an
       including configuration cannot raise to the 2.11 mW of 1.12 GHz.
     - minor
     - The grade's functional drop counts 2.0 mW a macro (1.3 mW under over all twelve). The MBIST load at the
       grade counts 5.28 mW a macro (make ir-loads-grade).
     - make ir-loads-grade; specification, Speed grade
   * - 6
     - Three post-route ECOs side by side (about 15 GB each) ran the machine out of memory, and one was killed.
     - minor
     - ECOs run one or two at a time, and a sign-off never beside two.
     - run record Layout of release 1.3

Release 1.3.1 review
--------------------

These faults were found in release 1.3's RTL and constraints, and one more in its flow while the design was laid out
again.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - hreadyout was the inverse of the synchronized hresetn, so it was low at every hclk edge of a bus reset and at
       the first edge after it, where AHB-Lite requires HREADYOUT high.
     - serious
     - hreadyout is low only while a transfer captured after the release waits for the bank. The raw hresetn keeps it
       high before the first edge of the reset.
     - make bank, run hready_reset
   * - 2
     - IRQ_STATUS bits 3:0 were set when a count changed, so a counter saturated at 65535 never set its bit again
       until rst_n.
     - serious
     - Each status snapshot carries the events since the one before, and a take sets the bits of those events.
     - make bank, runs saturated_irq and saturated_events
   * - 3
     - At the second clk edge of a core reset the status snapshot was reloaded with the cleared counts while the hclk
       side could still be taking it, so the copies could load a mix of old counts and zeros.
     - serious
     - The snapshot is not loaded while the core is in reset, which outlasts any take under way.
     - make bank, run core_reset_take
   * - 4
     - scan_en was held by case analysis in every mode, so no path from it was timed and the shift and capture
       timing models had no arc for it.
     - serious
     - scan_en is a timed input with its 4 ns budget in shift and capture.
     - sign-off timing in shift and capture (slack check); make views-check (arcs of every timed input)
   * - 5
     - Every mode holds test_mode, so the layout tool's timer gave its fanout no slew, and the ECO left an INVx1
       driving 22.9 fF there at 0.398 ns against 0.32 ns, which sign-off's electrical check found.
     - serious
     - The ECO lifts test_mode's case analysis for the design repair and for the limit count of its report.
     - sign-off, electrical check; ECO report (eco_limits)
