Flow bring-up on a stand-in top
===============================

Before the RTL of the core existed, the flow was brought up to detailed placement on a stand-in top that is not
kept in the repository. It had the ports of the interface specification, the twelve ``sram_256x128`` wrappers
of the RTL with their ``fakeram_256x128`` macros, the reset synchronizers and clock gates of the RTL, and about
5,300 flops of filler logic (six four-point engines, two stage buffers, a register bank, a small TAP). Synthesis
gave 28,199 cells and 3,897 um2 of cells beside the macros.

Faults found and mended
-----------------------

.. list-table::
   :header-rows: 1

   * - symptom
     - cause
     - fix
   * - the floorplan hook stopped at once
     - the database has no ``findSite``; sites belong to the libraries
     - the site is looked up in each library
   * - macro placement stopped with ODB-0359
     - ``place_macro`` locks the macro, and a second call to move it is refused
     - the macro is set to PLACED before it is moved again
   * - every macro stood 42 nm above the core
     - ``place_macro`` puts the pins on the M4 tracks and rounded the row upwards
     - a macro lifted past the core's top edge is moved down by whole M4 pitches (now 6 nm below the edge)
   * - the floorplan check failed on the core size and every pin
     - the core was read from the rows, which are cut under the macros and the keep-out, and the pin margin
       was one database unit instead of one micron
     - the core is the die less the margin of the first row, the margin is 1 um
   * - sign-off's early run failed ``exceptions``
     - one comment had two words, and the scan false paths matched no path while the chains were unstitched
     - the comment was reworded, and the chains are now stitched after the first global placement

Checks seen to fail
-------------------

The floorplan check was run on a copy of the placed DEF with ``u_lb1.u_macro`` turned to R0 and one inverter
moved into the keep-out::

    FAIL keep-out holds 1 instances, such as _12628_
    FAIL u_lb1.u_macro is R0, not MX
    check-floorplan: 2 failures

It also failed on the floorplan DEF (pins not placed yet) and on the layout with the macros above the core.

The check of the placed design was run with a copy of the func constraints that left out the pixel interface
and named a port that does not exist::

    FAIL get_ports s_axis_tvalidd matches nothing
    FAIL check_setup in ../build/flow/throwaway/bad/func_bad:
    Warning: There are 68 output ports missing set_output_delay.

Its macro checks were run later on a copy of a placed database of the RTL in which ``u_lb1.u_macro`` had been
moved by 5 um onto ``u_lb0.u_macro`` and set to PLACED::

    FAIL check_placement: DPL-0033
    FAIL u_lb0.u_macro overlaps u_lb1.u_macro
    FAIL u_lb1.u_macro is PLACED, not fixed
    FAIL u_lb1.u_macro overlaps u_lb0.u_macro
    check-placed func: 4 failures

Its supply check first failed on the real layout, where the lockup latches of the scan chains had been created
after the power grid and had open supply pins.

Results on the stand-in
-----------------------

Placement took under a minute on 8 threads. The placed design met the func setup check to within 2 ps (WNS
-2.09 ps, TNS -4.33 ps at the slow corner), the floorplan check passed, and the equivalence check proved the
placed netlist equal to the RTL in functional mode in 16 s. Sign-off's early run passed ``lock``,
``placement`` (taps), ``constrained`` and ``sdc``.
