Integration notes
=================

Dyersburgite-DNR is delivered as one hard block, ``dnr``, for the ASAP7 kit. The chip sees it through the views that
``make views`` writes into ``build/dnr/views/``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
   * - layout
     - dnr.gds
   * - abstract
     - dnr.lef
   * - timing models, one per mode and corner
     - dnr_MODE_CORNER.lib (MODE func, shift, capture, mbist; CORNER SS, FF)
   * - netlist
     - dnr.v
   * - parasitics
     - dnr.spef
   * - constraints
     - constraints/MODE.sdc
   * - scan chains
     - dnr.scandef and dnr_chains.txt
   * - test access
     - doc/interface.rst, sections TAP and MBIST

Clocks and resets
-----------------

clk, hclk and tck are asynchronous to each other in the functional and MBIST modes. In scan shift and capture, clk
and hclk must come from one tester source at 10 ns and are timed as synchronous. The block's clock trees start at the
clock pins, and the chip's clock tree must deliver each clock with the insertion delay and skew that the timing
models assume (the models are written with propagated clocks inside the block).

Each reset is asserted asynchronously and released through a synchronizer inside the block, so rst_n and hresetn need
no synchronous release at the chip level, except that AHB-Lite requires hresetn to be released synchronously to hclk.
The minimum reset lengths are given in doc/interface.rst, section Reset behaviour.

Test
----

Scan is entered by loading SCAN_MODE into the TAP and keeping it in Run-Test/Idle. test_mode then bypasses the reset
synchronizers, so rst_n and hresetn act directly. scan_en selects shift. The 32 chains run from scan_in[n] to
scan_out[n]. Their order and lengths are in dnr_chains.txt. The TAP flops and the reset synchronizers are not on the
chains.

MBIST is run through the TAP (MBIST_RUN, then MBIST_RESULT), at the functional clk frequency. It takes the memories
only after the pixel output has emptied through normal handshakes, so m_axis_tready must be high for the run to
start.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V (slow corner). Its M8 and M9 straps cover the whole die,
including the northeast keep-out, and expect bumps on a 50 um pitch starting at (25, 25) um from the block's lower
left, alternating VDD and VSS. The chip's process and thermal monitor may use the 30 x 30 um keep-out at the northeast
corner, which holds no cells and no M1 to M7 shapes of the block.
