Integration notes
=================

Dyersburgite-DNR is delivered as one hard block, ``dnr``, for the ASAP7 kit. The final layout has eight transform
engines, about 94,000 synthesized cells and twelve fakeram_256x128 macros, and runs clk at 1.06 GHz, or at 1.12 GHz
in its speed grade (section Speed grade of 1.12 GHz). The chip sees it through the views that ``make views`` writes
into ``build/dnr/views/``.

Views
-----

``make views`` writes the hand-off views of the final layout into ``views/`` of the build folder and then runs
``make views-check``, which reads each view back with the tool that takes it and fails when a view does not read or
does not match the layout. Every view is written from the final database of the post-route ECO stage
(``orfs/results/asap7/dnr/base_eco/6_final.odb``) or is a copy of the final GDS or netlist that sign-off judged.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - file
     - how it is built
     - read back by
   * - layout, merged and filled
     - dnr.gds
     - copy of ``final/dnr.gds``
     - KLayout: top cell dnr, bounding box equal to the die (307.152 x 192.780 um), shapes on M1 to M9 and V1 to V8,
       and the same bytes as the GDS of sign-off
   * - abstract
     - dnr.lef
     - ``write_abstract_lef -bloat_occupied_layers``, with the M9 straps written as the VDD and VSS pins and the
       obstructions below M9 cut around the keep-out
     - layout tool: read_lef and the block placed in a small top; signal pins equal to the final DEF in name,
       direction, layer and shape, obstructions over the die outside the keep-out on M1 to M8, none in the keep-out
       on M1 to M7, M8 there only over the straps of the final DEF, 38 VDD and 38 VSS straps on M9 with the M9
       obstruction between them
   * - timing models
     - dnr_MODE_CORNER.lib (MODE func, mbist, shift, capture; CORNER slow for SS, fast for FF)
     - ``write_timing_model``, one session per mode and corner, with propagated clocks and no port driver
     - layout tool: read_liberty and report_lib_cell; pins equal to the netlist's ports and the abstract's, clk, hclk
       and tck as clock pins with their insertion delay, setup and hold arcs on every input that the mode times
   * - timing models of the speed grade
     - dnr_grade_MODE_CORNER.lib (MODE func, mbist; CORNER slow, fast)
     - as the product's, from ``constraints/grade/MODE.sdc``
     - as the product's
   * - netlist
     - dnr.v
     - copy of ``final/dnr.v``
     - timer: read_verilog and link_design, with the twelve macros as fakeram_256x128 instances
   * - parasitics
     - dnr.spef
     - OpenROAD's ``extract_parasitics`` with the kit's rules (``rcx_patterns.rules``) and the platform's via
       resistances, from the final DEF (``flow/extract.tcl``)
     - timer: read_spef at both corners, with every driven net annotated
   * - constraints
     - dnr_MODE_CORNER.sdc
     - ``constraints/MODE.sdc`` read after the parasitics and written back by ``write_sdc``, one session per mode and
       corner
     - timer: with the netlist and parasitics, the worst setup and hold of each mode and corner against the ECO
       stage's timing and the sign-off record, as given below
   * - constraints of the speed grade
     - dnr_grade_MODE_CORNER.sdc (MODE func, mbist)
     - as the product's, from ``constraints/grade/MODE.sdc``
     - as the product's
   * - scan chains
     - dnr.chains
     - ``scripts/scan_chains.py``, which traces the chains from scan_out back to scan_in in the final netlist
     - ``scripts/views_check.py``: 32 chains, counts equal to their headers, every element a cell of the netlist,
       every flop either on a chain or excluded with a reason

The kit's extraction rules hold one model, so one SPEF serves both corners. Sign-off likewise extracts the same
parasitics at every corner. The view's SPEF comes from the same extraction as sign-off's: on the DEF of release
1.1 the two were equal line for line below the header (tools/README.rst gives why the flow extracts with OpenROAD).

The constraints are those of each mode as sign-off reads them, resolved into plain SDC: clocks propagated, port
delays with a ``-reference_pin`` on the register at the clock's mean arrival, case analysis, crossing bounds, false
paths, derates, the port driver and load. The flow's own settings (``constraints/flow.sdc``, which leaves the macro
select and scan_en free for repair) are not in them. The register at the mean arrival is another one at each corner,
so each mode has one file per corner. Read at FF, the file written at SS gave 0.9 ps less hold on hwdata.

The timing models leave out exceptions with ``-through`` or ``-to``, so they can be tighter than the block. Inputs
that drive no logic (haddr[1:0], htrans[0], hsize, hwdata[31:20]) and the constant hresp have no arcs. In func and
mbist scan_in has none, and rst_n has a setup arc without a hold arc. In shift and capture scan_en and scan_in have
setup and hold arcs.

The chain file gives each chain as ``chain N scan_in[N] scan_out[N] FLOPS LOCKUPS POLARITY``, followed by one line
per flop or lockup latch from scan_in on (instance, cell, clock port). The 243 flops left off the chains follow as
``excluded INSTANCE CELL CLOCK REASON``. These are the 239 flops of the TAP and the four of the clk and hclk reset
synchronizers. flow/scan_exclude.txt lists them by instance pattern with the reason for each group. The scan
insertion, the chain view and the scan shift check all read that one list, and a flop that is neither on a chain nor
in the list fails both the view and the check.

The views of each release are read back in its release run, and runs/release.rst gives the slack that the timer
read with them beside sign-off's. The views' parasitics come from sign-off's extraction, but the port budgets in
the constraints count from the register nearest the mean clock arrival, which the timer that writes the views and
sign-off's timer choose differently: on release 1.1.1 the worst func setup read back is the output s_axis_tready at
+57.3 ps, where sign-off's worst is +60.0 ps. The check holds the views to within 6 ps of sign-off's worst setup and
1 ps of its hold. The bound of 1 ps on setup set for release 1.1.1 would fail there, 2.7 ps apart.

The ECO stage times the speed grade. The grade's constraints are held to the stage's worst setup and hold of each
mode and corner within 0.1 ps, and to the grade's own row of the sign-off record (configuration dnr-grade) within
6 ps and 1 ps, with clk at the period that sign-off ran. The check fails that item while the record has no such row.
The product's constraints are held to the stage's figures only where the grade's are the same, which is hold in
every mode and setup in shift and capture, and otherwise to the product's sign-off record alone. The grade's setup
plus 50 ps would not give the product's: on release 1.2's layout the worst func setup at FF is the AHB-Lite path
from hresetn to hreadyout, +167.0 ps at either period.

Each read-back was seen to fail on a copy of the views with one file cut to half its length (abstract, a timing
model, parasitics, constraints, GDS, netlist and chain file). The obstruction read-back was seen to fail on the
abstract of release 1.0, which obstructs the keep-out on M1 to M8, and on three edited copies of the new abstract
(M8 obstructed over the whole keep-out, one M8 strap left out there, and a band 12.78 um high below the keep-out
left open on M5).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func and mbist
     - shift and capture
     - drives
   * - clk
     - 0.943 ns (1.06 GHz)
     - 10 ns
     - core, MBIST controller, macros
   * - hclk
     - 2.5 ns
     - 10 ns, same source as clk
     - AHB-Lite register bank
   * - tck
     - 20 ns
     - 20 ns
     - TAP

clk, hclk and tck are asynchronous to each other in the functional and MBIST modes. Every crossing between them is a
four-phase handshake or a static level behind a synchronizer, and is bounded inside the block by a maximum delay of
one period of the faster clock, with no hold check. In scan shift and capture, clk and hclk must come from one tester
source at 10 ns and are timed as synchronous. The constraints carry 28 ps of setup and 8 ps of hold uncertainty on
every clock.

The block's clock trees start at the clock pins, and the chip's clock tree must deliver each clock with the
insertion delay and skew that the timing models assume (the models are written with propagated clocks inside the
block). runs/release.rst gives the clock arrivals inside the block that sign-off read on the released layout, for
each clock at SS, TT and FF, and its clock skew. Every clock path inside the block has a slew limit of 60 ps, and the
clock pins must be driven within it.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer inside the block, so rst_n and hresetn
need no synchronous release at the chip level, except that AHB-Lite requires hresetn to be released synchronously to
hclk. trst_n resets the TAP asynchronously. In scan shift and capture, test_mode bypasses the synchronizers and
rst_n and hresetn act directly.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
   * - rst_n
     - 8 clk cycles and 4 hclk cycles
   * - hresetn
     - 4 hclk cycles and 8 clk cycles
   * - trst_n
     - 2 tck cycles and 8 clk cycles
   * - all together
     - the longest of the above

What each reset clears and leaves is given in doc/interface.rst, section Reset behaviour.

Port budgets
------------

Each port's budget is the delay allowed outside the block within the period of its clock, counted from the
clock's mean arrival inside the block. The rest of the period belongs to the block. Inputs are timed with a BUFx4_ASAP7_75t_R
driver and outputs with a 5 fF load. Minimum delays outside the block are 0 on every port.

.. list-table:: Delay allowed outside the block
   :header-rows: 1

   * - interface
     - ports
     - clock
     - func and mbist
     - shift and capture
   * - pixel input
     - s_axis_tvalid, s_axis_tdata, s_axis_tuser, s_axis_tlast in, s_axis_tready out
     - clk
     - 0.47 ns
     - 4 ns
   * - pixel output
     - m_axis_tready in, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast out
     - clk
     - 0.38 ns
     - 4 ns
   * - AHB-Lite
     - hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready in, hrdata, hreadyout, hresp, irq out
     - hclk
     - 1.1 ns
     - 4 ns
   * - TAP
     - tms, tdi, trst_n in, tdo out
     - tck
     - 8 ns
     - 8 ns
   * - scan
     - scan_en, scan_in in, scan_out out
     - clk
     - not timed
     - 4 ns
   * - core reset
     - rst_n
     - clk
     - see below
     - 4 ns

In func and mbist the scan ports are false paths, since scan_en is held low there. In shift and capture scan_en
is a timed input like scan_in, from the port to the scan-enable pin of every scan flop and the test enable of every
clock gate, so the chip times its scan_en tree against the block's shift and capture views
(dnr_shift_CORNER.lib and .sdc, dnr_capture_CORNER.lib and .sdc, at SS and FF). In the same modes rst_n is
bounded to 0.943 ns from the port to the flops of its synchronizer, with no hold check, because the synchronizer
samples it.

Speed grade of 1.12 GHz
-----------------------

The speed grade runs clk at 0.893 ns (1.12 GHz) in func and mbist, on the product's layout, which the flow closes
against the grade. Each of its constraints, ``constraints/grade/MODE.sdc``, sets the grade's period and then reads
the product's ``constraints/MODE.sdc``. The two differ only in the period of clk in func and mbist and in the bounds
that follow it, which are the crossings out of and into clk and rst_n to its synchronizer, both 0.893 ns. The
specification gives the grade's rules and budgets (doc/plan.rst, section Speed grade).

.. list-table:: Views that the chip reads at 1.12 GHz
   :header-rows: 1

   * - mode
     - timing models
     - constraints
   * - func
     - dnr_grade_func_slow.lib (SS), dnr_grade_func_fast.lib (FF)
     - dnr_grade_func_slow.sdc, dnr_grade_func_fast.sdc
   * - mbist
     - dnr_grade_mbist_slow.lib, dnr_grade_mbist_fast.lib
     - dnr_grade_mbist_slow.sdc, dnr_grade_mbist_fast.sdc
   * - shift, capture
     - the product's dnr_MODE_CORNER.lib
     - the product's dnr_MODE_CORNER.sdc

Each library is named as its file (dnr_grade_func_slow and so on) and holds the cell dnr. Shift and capture have no
views of their own, since clk runs at 10 ns there in both. The abstract, GDS, netlist, parasitics and chain file
serve both. Each view is written in a session of its own, like the product's. On release 1.2's layout the grade's
timing models equal the product's but for the library name, since the period of clk enters none of their arcs. The
period comes from the constraints.

.. list-table:: What the chip supplies at 1.12 GHz (func and mbist)
   :header-rows: 1

   * - item
     - value
   * - clk
     - 0.893 ns, with 28 ps of setup and 8 ps of hold uncertainty
   * - hclk and tck
     - 2.5 ns and 20 ns, as in the product
   * - pixel input
     - 470 ps outside the block, which leaves 423 ps inside it
   * - pixel output
     - 380 ps outside the block, which leaves 513 ps inside it
   * - AHB-Lite
     - 1.1 ns at hclk 2.5 ns
   * - TAP
     - 8 ns at tck 20 ns
   * - scan
     - 4 ns in shift and capture, not timed in func and mbist

The port budgets are the product's in ns, so the 50 ps that the period loses comes out of the block's share. The
grade has no row in the sign-off record yet. Release 1.2's layout was closed at the product's period, and read with
the grade's views its func and mbist setup at SS is -3.3 ps (``make views`` on release 1.2's build with the grade's
views added).

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 307.152 x 192.780 um (59,212.8 um2), origin at the lower left corner
   * - core
     - (1.080, 1.080) to (306.072, 191.700) um, 304.992 x 190.620 um, aspect 1.6:1
   * - margin between die and core
     - 1.080 um (four rows) on every side
   * - macro row
     - twelve fakeram_256x128 along the north edge, x 1.080 to 270.720 um, y 107.688 to 191.688 um
   * - logic band
     - the core below the macro row
   * - keep-out
     - x 277.152 to 307.152 um, y 162.780 to 192.780 um

The macros stand from west to east as LB0 to LB3 and PS0 to PS7, in face-to-face pairs that share an 11.5 um pin
channel. The area east of the row, from its end to the core's east edge, is blocked for placement.

Pins
----

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layer
     - span (um)
   * - west
     - s_axis_* (52 pins)
     - M4
     - y 37.6 to 92.0
   * - east
     - m_axis_* (68 pins), below the keep-out
     - M4
     - y 3.1 to 69.7
   * - south
     - clk, hclk, tck, rst_n, the AHB-Lite, TAP and scan ports, irq
     - M5
     - x 0.8 to 304.0
   * - top
     - VDD and VSS, the 38 and 38 M9 straps over the whole die, which the abstract gives as the supply pins
     - M9
     - whole die

The block routes its signals on M2 to M7, and M8 and M9 carry only its supply.

Keep-out
--------

The 30 x 30 um square at the northeast corner (x 277.152 to 307.152 um, y 162.780 to 192.780 um) is left to the
chip, for its process and thermal monitor. The chip may place cells there and route them on M1 to M7. The block has
a placement blockage there and routing blockages on M1 to M7, and the rows that reached the square are cut at its
edge, so it holds no cell, rail, tap, wire or via of the block on M1 to M7. ``make check-keepout`` reads the routed
DEF for this and passed on the final layout.

Only the block's top supply straps cross the keep-out, and no via joins them to M7 there. V8 vias join them where
straps of the same net cross (17 in the square, as the final database holds them).

.. list-table:: Straps across the keep-out
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - straps in the keep-out
   * - M8
     - horizontal
     - 1.6
     - 10.8 a net, VDD and VSS 5.4 apart
     - 5, their lower edges at y 164.28 (VSS), 169.68 (VDD), 175.08 (VSS), 180.48 (VDD) and 185.88 um (VSS)
   * - M9
     - vertical
     - 1.6
     - 8.0 a net, VDD and VSS 4.0 apart
     - 7, their west edges at x 277.28 (VDD), 281.28 (VSS), 285.28 (VDD), 289.28 (VSS), 293.28 (VDD),
       297.28 (VSS) and 301.28 um (VDD)

The abstract leaves the corner open. Its obstructions on M1 to M7 and on the threshold-voltage implant layers cover
the die outside the keep-out and nothing inside it. On M8 it obstructs the rest of the die in full and, inside the
keep-out, only the five straps at their drawn width. The M9 straps are the VDD and VSS pins there as elsewhere,
with the M9 obstruction between them. The M8 straps are obstructions and not pins, so the chip's router does not
connect to them. The VDD bump at (275, 175) um stands partly over the square.

Power grid
----------

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch (um)
   * - M1, M2
     - follow-pins on every row
     - 0.018
     - row
   * - M5
     - strap pairs over the logic band
     - 0.12
     - 5.4
   * - M5
     - straps over each macro, tied to its M4 supply pins
     - 0.12
     - 2.16
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - mesh
     - 0.544
     - 10.8
   * - M8
     - straps over the whole die
     - 1.6
     - 10.8
   * - M9
     - straps over the whole die, VDD and VSS alternating 4 um apart
     - 1.6
     - 8.0

The grid expects bumps on a 50 um checkerboard starting at (25, 25) um from the block's lower left, VDD at (25, 25)
um and the nets alternating along rows and columns. Six columns (x 25 to 275 um) and four rows (y 25 to 175 um)
give 12 bumps a rail. The rows at y 25 and 75 um stand over the logic band and those at y 125 and 175 um over the
macro row. Each bump lands on two M9 straps of its own net under its 16 um pad.

The static drop limit is 3% at 1.25 times the load, so 2.4% of 0.63 V at the load. Each figure below is an
estimate, since the macros have a typical view only and their power is estimated.

.. list-table:: Static drop on the final layout (slow corner)
   :header-rows: 1

   * - load
     - VDD
     - VSS
     - worst region
     - run
   * - functional at full rate, with the workload
     - 1.48% (9.30 mV)
     - 1.27% (8.01 mV)
     - LB0 for VDD, LB2 for VSS, the western part of the macro row
     - sign-off's ir check
   * - MBIST on all twelve macros, 5 mW each
     - 1.93% (12.15 mV)
     - 1.77% (11.15 mV)
     - LB0 for VDD, the top of the logic band below PS6 and PS7 for VSS
     - make ir-loads
   * - scan shift, every net in half of the cycles
     - 0.32% (1.99 mV)
     - 0.36% (2.28 mV)
     - the south corners of the logic band
     - make ir-loads

The run record Power integrity of the final layout gives the worst pins and the assumptions of each load.

Power
-----

.. list-table:: Power at the slow corner
   :header-rows: 1

   * - mode
     - power
     - source
   * - func, full rate with the workload
     - 88.5 mW, of which 59.8 mW macros
     - sign-off's power check
   * - mbist
     - 102 mW, of which 60 mW macros (estimate, 5 mW a macro)
     - the MBIST load of make ir-loads
   * - shift
     - 18.8 mW, of which 5.7 mW macros (estimate)
     - the shift load of make ir-loads
   * - capture
     - not run
     -

The functional figure takes its activity from the workload run of the bench without cell delays, so glitch power is
left out, and the macros' power is that of their typical view plus 2 mW each, which sign-off notes as an estimate.
The MBIST and shift figures are the power that the drop analysis of each load sets on the grid, and rest on its
assumptions.

Test access
-----------

Scan is entered by loading SCAN_MODE into the TAP and keeping it in Run-Test/Idle. test_mode then bypasses the reset
synchronizers, and scan_en selects shift. The 32 chains run from scan_in[n] to scan_out[n], with 669 or 670 flops
each and 9 lockup latches where a chain passes between clk and hclk. Their order and lengths are in the view
dnr.chains, which also lists the 243 flops left off the chains (the TAP's 239 and the reset synchronizers' 4).

MBIST is run through the TAP (MBIST_RUN, then MBIST_RESULT), at the functional clk frequency, on all twelve macros at
once. It takes the memories only after the pixel output has emptied through normal handshakes, so m_axis_tready
must be high for the run to start. The instructions, the result register and the sequence are given in
doc/interface.rst, sections TAP and MBIST.

Known limits and open items
---------------------------

- The fakeram_256x128 macros have a typical Liberty view only. Their timing is derated by 10% both ways at every
  corner, and their power, the power figures and the drop figures are estimates.
- The DRC deck of sign-off runs on windows of the die that it draws, about a fifth of its 620 in a run, not on the
  whole die (runs/drc_windows.rst).
- Sign-off's rtl check leaves some of its 66,800 compare points (sums of the front end) to 20,000 random cycles
  (runs/release.rst gives the count). ``make equiv-final`` proves the final netlist against the RTL in full.
- Four mutants survive the bench, for the reasons given in tb/README.rst, section Mutants of the whole design.
- Clock skew by the project's own clock check (49.5 ps at the slow corner on the release 1.1 layout) is larger than
  sign-off's, since the project's check takes the spread of late latency over all sinks of clk.
- Dynamic drop and current density were not analyzed, and the power of the capture mode was not run.
