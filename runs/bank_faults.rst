Register bank faults and the timing of scan_en (release 1.3.1)
===============================================================

Release 1.3 had three faults in the register bank and its status crossing, and left scan_en untimed in every mode.
Release 1.3.1 mends all four in the RTL and constraints and lays the design out again. This record gives each
cause, the mend, the benches that show it, and the layout runs that followed.

HREADYOUT in reset
------------------

``rtl/dnr_regs.v`` drove ``hreadyout = ~hrst``. The synchronized hresetn is asserted as soon as hresetn falls, so
hreadyout was low at every hclk edge of a bus reset and at the first edge after it, against the AHB-Lite rule that
a slave drives HREADYOUT high during reset (AMBA 3 AHB-Lite Protocol Specification, Reset). hreadyout is now low
only while a transfer captured after the release waits for the bank (``dphase_valid & hrst``), and the raw hresetn
keeps it high before the first edge of the reset clears the capture. The path from hresetn to hreadyout is now one
AND gate between two ports on hclk.

Interrupts of saturated counters
--------------------------------

IRQ_STATUS bits 3:0 were set when a status snapshot's count differed from the hclk copy (``count_changed``). A
counter at 65535 never changes, so its bit stayed clear until rst_n. ``dnr_status`` now gathers the events since the
last snapshot in five flags (``pending``), loads them into the snapshot with the counts (``stat_events``), and a
take sets the bits of the events that it carries. The count compare and its ``stat_fresh`` flag are gone. The first
snapshot taken after hresetn still only loads the copies.

The status snapshot across a core reset
---------------------------------------

``load_snapshot`` (``~stat_req & ~stat_ack_sync``) had no reset term. rst_n forces stat_req low at the first clk edge
of the reset, and at the second edge, with the acknowledge still low, the snapshot was loaded with the cleared
counts while the hclk side could still be taking it (two hclk periods after its first sample of the request). The
crossing's bound of one clk period and its false hold path do not cover that. The load is now held off while the
core is in reset. The shortest rst_n (8 clk and 4 hclk cycles) outlasts any take under way, so the take reads the
counts from before the reset, and the first snapshot after the release carries the cleared ones.

Benches
-------

``make bank`` (tb/README.rst, Register bank benches) was run on the RTL of release 1.3 (commit 9c9c92b, in a copy
with the new benches) and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3
     - release 1.3.1
   * - hready_reset
     - fail: ``hreadyout falls while hresetn is low``, then ``hreadyout 0 at an hclk edge`` at each of the 8 edges
       of the reset and at the first edge after it
     - pass
   * - saturated_irq (16,388 frames, about 12 s)
     - fail: ``IRQ_STATUS after one more short line reads 0x00000000, expected 0x00000001``
     - pass
   * - saturated_events
     - fail: all four bits read 0 after one event each at 65535
     - pass
   * - core_reset_take (1,404 cases)
     - fail: ``snapshot reloaded 1.589 ns after the first sample of the request, 00000001000000000001 before,
       00000000000000000000 after`` and the take reading zeros, in cases throughout the run
     - pass

The sign-off bench (the locked top-level bench, 17 items) passes on the mended RTL. The locked control bench
(``tests/unit/ctl_tb.sv``) connects the former ``stat_fresh`` port and expects no interrupt from a saturated
counter, so it fails to build on the mended RTL. It stays as a listed miss.

scan_en
-------

``constraints/modes.sdc`` set case analysis on scan_en in every mode (1 in shift, 0 in capture, func and mbist), so
no path from scan_en was timed and the shift and capture timing models had no arc for it. In shift and capture
scan_en is now a timed input with its 4 ns budget. The two test modes then time the same paths, since both run clk
and hclk from one 10 ns tester clock.

Layout runs
-----------

Both runs started from a clean clone with an empty build and ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``.
They gave the same synthesized netlist (94,969 cells, md5 96556ca6...) and the same routed database before the ECO
stage, since placement and routing run on four threads.

The first run, at commit 932a5ad, closed the flow at the grade (func setup +10.0 ps at SS and hold +15.2 ps at FF in
the flow's timer). Its sign-off passed slack in every mode and corner (func setup +60.0 ps at SS, hold +15.1 ps at
FF) but failed the electrical check on four pins at SS in every mode::

    FAIL  electrical   21 of 25 items passed, 1424 s
            fail slew/func/SS: 4 pins over; worst _4643_/B1 0.3983 ns (at most 0.32), _4620_/A1 0.3863 ns (at most 0.32)

The four pins are one net: an INVx1 behind the test_mode register (``u_tap.test_mode``, through one buffer) drives
22.9 fF to an AO222 and an OA222 and to a gate in the TAP. Every mode holds test_mode by case analysis, so the layout
tool's timer computed no slew on that cone (0 ps at the inverter's output, against 385.9 ps with the hold lifted),
and neither the ECO's design repair nor its final limit count saw it. The SPEF of the flow and of sign-off give the
net the same 22.9 fF. The ECO stage now lifts test_mode's case analysis in every mode for repair_design and for the
limit count of its report (commit eaad37d), and restores it for timing. On the first run's final database, read
with sign-off's parasitics in func and shift, the count went from 0 with the hold to 4 without it and back to 0.

That run's sign-off process was then killed by the kernel for memory, after the ir check, while the grade's
sign-off and the second run's ECO shared the machine, so its routing, DRC, clock, constraint, gate-simulation and
mutant checks did not run. The grade's sign-off of the first run had been stopped by hand before.

The second run, at commit eaad37d, repaired the net in its first ECO round (``eco_limits free ... slew 4``, then one
buffer inserted and one cell resized) and ended with no slew or capacitance miss in any mode with test_mode free.
