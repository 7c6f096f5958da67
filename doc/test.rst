Test access
===========

Production test of ``dnr`` goes through two paths. The IEEE 1149.1 TAP (tck, tms, tdi, tdo, trst_n) selects the test
mode, starts the memory BIST and reads its result. The 32 scan chains are shifted through scan_in[31:0] and
scan_out[31:0] under scan_en once the TAP has set test mode. The MBIST runs March C- on the twelve fakeram_256x128
macros at once at the functional clk frequency and reports, for each macro, a fail flag and the first failing
address, so that a failing die is diagnosed down to the macro. The ports and the TAP's functional behaviour are
specified in doc/interface.rst, sections TAP and MBIST.

TAP
---

The instruction register is 4 bits long, is shifted least significant bit first and captures 0001. Test-Logic-Reset,
reached by trst_n low or by five tck cycles with tms high, selects IDCODE. tdo changes on the falling edge of tck and
is 0 outside Shift-IR and Shift-DR.

.. list-table:: Instructions
   :header-rows: 1

   * - code
     - instruction
     - data register
     - effect
   * - 0000
     - EXTEST
     - BYPASS
     - none in the block, the boundary-scan register is the chip's
   * - 0001
     - SAMPLE/PRELOAD
     - BYPASS
     - none in the block
   * - 0010
     - IDCODE
     - IDCODE
     - selected after Test-Logic-Reset
   * - 1000
     - SCAN_MODE
     - BYPASS
     - sets test_mode at Update-IR, cleared by the next Update-IR or Test-Logic-Reset
   * - 1001
     - MBIST_RUN
     - BYPASS
     - requests an MBIST run and clears the held result at Update-IR. The request leaves the TAP at the next rising
       edge of tck, so tck must run on after Update-IR
   * - 1010
     - MBIST_RESULT
     - MBIST result
     - reads the held result
   * - all other codes
     - BYPASS
     - BYPASS
     - none

.. list-table:: Data registers
   :header-rows: 1

   * - register
     - length
     - captured value
   * - BYPASS
     - 1
     - 0
   * - IDCODE
     - 32
     - 0x1D0E1001 in revision A
   * - MBIST result
     - 110
     - the held result (below), 0 before the first run

Data registers are shifted bit 0 first.

Bits 31:28 of IDCODE are the revision of the block, 0x1 in revision A, and bits 27:0 (0xD0E1001) are the same in
every revision. The same revision is read over AHB in bits 7:0 of the ID register, 0x01 in revision A. These bits
change in metal only. Each bit comes from a tie-high and tie-low cell pair, and a metal change moves the bit's
connection from one cell of the pair to the other, as given in Dyersburgite-DNR interface, section Revision bits. A
test program therefore compares bits 27:0 of IDCODE with a fixed value and reads bits 31:28 as the die's revision.

Scan
----

Every flop of the block is a scan flop on one of the 32 chains, except the TAP's flops and the reset synchronizers.
test_mode is a register of the TAP, not a port. While it is set, the reset synchronizers pass rst_n and hresetn
straight through, so the tester controls both resets directly. The clock gates take scan_en as their test enable and
pass the clock in every shift cycle.

.. list-table:: Scan pins
   :header-rows: 1

   * - pin
     - direction
     - in shift
     - in capture
   * - scan_en
     - in
     - 1
     - 0
   * - scan_in[31:0]
     - in
     - chain n's input on scan_in[n]
     - any
   * - scan_out[31:0]
     - out
     - chain n's output on scan_out[n]
     - ignored
   * - clk, hclk
     - in
     - one tester clock, 10 ns
     - the same clock, 10 ns
   * - rst_n, hresetn
     - in
     - 1
     - 1
   * - test_mode (TAP register)
     -
     - 1
     - 1

The input and output delay of the scan pins is 4 ns in both modes. scan_en is timed like scan_in, to every scan flop
and clock gate, so it may change from the clock edge up to 4 ns after it, between the last shift and the capture
edge and back. Scan is entered as follows.

#. Reset the TAP with trst_n low, or with tms high for five tck cycles, and go to Run-Test/Idle.
#. Shift 1000 (SCAN_MODE) into the instruction register and pass through Update-IR to Run-Test/Idle. test_mode is
   set on the falling edge of tck in Update-IR.
#. Keep the TAP in Run-Test/Idle for the rest of the test. tck may stop there.
#. Drive clk and hclk from the same 10 ns tester clock, hold rst_n and hresetn high, and set scan_en to shift.

The chains run from scan_in[n] to scan_out[n]. In the signed-off layout they hold 669 or 670 flops. Chains 0, 4, 9,
13, 18, 22 and 27 invert, since each holds an odd number of SDFH cells, which have only an inverting output. Chains
23 to 31 pass between clk and hclk flops and each holds one lockup latch. The cell order of every chain is in the chain
definition that ``make views`` writes (dnr_chains.txt). Test mode ends with Test-Logic-Reset or with the next
instruction loaded.

Memory BIST
-----------

The tester sees the MBIST as two instructions and a polled result. The held request survives every later instruction
until done or trst_n, so MBIST_RESULT can be loaded as soon as MBIST_RUN has passed Update-IR.

.. list-table:: MBIST sequence from the tester
   :header-rows: 1

   * - step
     - TAP states
     - tms, tdi
   * - reset
     - trst_n low, then Test-Logic-Reset to Run-Test/Idle
     - tms 0
   * - load MBIST_RUN
     - Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR (4 cycles), Exit1-IR, Update-IR, Run-Test/Idle
     - tms 1 1 0 0, tdi 1 0 0 1 in Shift-IR with tms 1 on the last bit, then tms 1 0
   * - load MBIST_RESULT
     - as above
     - tdi 0 1 0 1
   * - wait
     - Run-Test/Idle
     - tck running, tms 0, at least 5,300 clk cycles (5.0 us at 1.06 GHz, 250 tck cycles at 20 ns)
   * - poll done
     - Select-DR-Scan, Capture-DR, Shift-DR (1 cycle), Exit1-DR, Update-DR, Run-Test/Idle
     - repeat until tdo reads 1 in Shift-DR
   * - read result
     - Select-DR-Scan, Capture-DR, Shift-DR (110 cycles), Exit1-DR, Update-DR, Run-Test/Idle
     - tms 1 on the 110th bit

During the shift of the instruction register tdo reads the capture value 0001, bit 0 first, which confirms the TAP
is in step. The run starts only when the core is idle: the core closes s_axis, finishes the slots in flight and
empties the output FIFO, so m_axis_tready must be high and clk must run at the functional frequency.

Run time
~~~~~~~~

Each March C- element visits all 256 addresses, with one clk cycle for each read or write. The write element and
the final read element take 256 cycles each and the four read-then-write elements 512 each, so one background takes
10 x 256 = 2,560 cycles and the all-zero and checkerboard backgrounds together 5,120. The controller then waits 8
cycles for the compare pipeline of the wrappers, and done is set 7 rising edges of clk after the last access. From
the first macro access to done the run takes 5,126 clk cycles.

The netlist MBIST check measured this on the final netlist of the signed-off layout (runs/netlist_sims.rst). Every
macro took 5,120 accesses, 2,560 of them writes, in 5,120 consecutive cycles, and all twelve started in the same
cycle. With an idle core, the first access came 169 clk cycles after the MBIST_RUN update and the done register was
set 7 cycles after the last access, so done was reached about 5,300 clk cycles (5.0 us) after the update. The wait in the
sequence above covers an idle core only. Pixel traffic adds the time that the core takes to drain.

Sorting into the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.12 GHz speed grade (specification, Speed grade) is sorted by the MBIST run with clk at 0.893 ns. A part
belongs to the grade when, with clk at 0.893 ns and the supply at its minimum, the MBIST sequence above reports pass
on all twelve macros. The run then takes the same 5,126 cycles from the first access to done, about 4.6 us at 0.893
ns, and the wait in Run-Test/Idle stays at 250 tck cycles or more. The BIST multiplexer on every macro input and the
compare of the read data are timed in mbist mode at 0.893 ns by the grade's sign-off, so a part that fails only at
0.893 ns is a product part at 0.943 ns and not a reject. Scan shift and capture run at 10 ns in both grades, so they
test the logic but do not sort it by speed.

.. list-table:: MBIST runs for sorting
   :header-rows: 1

   * - run
     - clk period
     - passes
   * - product
     - 0.943 ns
     - the part is a product part
   * - grade
     - 0.893 ns
     - the part is sorted into the 1.12 GHz grade

Result register
~~~~~~~~~~~~~~~

The held result is 110 bits long. Bit 0 is done, bit 1 is pass (no macro failed), and each macro m has a fail flag in
bit 9m + 2 and its first failing address in bits 9m + 10 to 9m + 3, most significant bit last. A macro without a
failure reads flag 0 and address 0. The macros stand in one row along the north edge of the block, and the place
column counts them from the west. The x values are the west edges of the macros in the final DEF of the signed-off
layout.

.. list-table:: Result bits by macro
   :header-rows: 1

   * - m
     - macro
     - instance
     - place
     - x (um)
     - fail flag
     - first failing address
   * - 0
     - LB0
     - u_lb0.u_macro
     - 1
     - 1.080
     - 2
     - 10:3
   * - 1
     - LB1
     - u_lb1.u_macro
     - 2
     - 29.300
     - 11
     - 19:12
   * - 2
     - LB2
     - u_lb2.u_macro
     - 3
     - 46.020
     - 20
     - 28:21
   * - 3
     - LB3
     - u_lb3.u_macro
     - 4
     - 74.240
     - 29
     - 37:30
   * - 4
     - PS0
     - u_ps0.u_macro
     - 5
     - 90.960
     - 38
     - 46:39
   * - 5
     - PS1
     - u_ps1.u_macro
     - 6
     - 119.180
     - 47
     - 55:48
   * - 6
     - PS2
     - u_ps2.u_macro
     - 7
     - 135.900
     - 56
     - 64:57
   * - 7
     - PS3
     - u_ps3.u_macro
     - 8
     - 164.120
     - 65
     - 73:66
   * - 8
     - PS4
     - u_ps4.u_macro
     - 9
     - 180.840
     - 74
     - 82:75
   * - 9
     - PS5
     - u_ps5.u_macro
     - 10
     - 209.060
     - 83
     - 91:84
   * - 10
     - PS6
     - u_ps6.u_macro
     - 11
     - 225.780
     - 92
     - 100:93
   * - 11
     - PS7
     - u_ps7.u_macro
     - 12
     - 254.000
     - 101
     - 109:102

The first failing address is the address of the first failing read in the order of the march, not the lowest failing
word. Under the all-zero background a bit stuck at 1 fails in the first read element (up, r0 w1) and a bit stuck at 0
in the second (up, r1 w0), so a stuck-at-1 at a high address is reported ahead of a stuck-at-0 at a low one. A fault
that only the checkerboard finds, such as two adjacent bits that short together, is reported from the second
background. The flag is cleared only at the start of a run and by rst_n, and later failures of the same macro are not recorded.

Diagnosis
~~~~~~~~~

The result register is a fault location by module. Pan and Xiong model a digital circuit as modules and their
interconnections, keep faults inside a module apart from faults on the interconnections, and take stuck-at-0 and
stuck-at-1 faults inside the modules to locate the faulty module ("A Neural Network Approach to Block Level Circuits
Fault Diagnosis", section 1.1). Their diagnosis gives one output for each module that marks it faulty or fault-free
(section 1.3). In ``dnr`` the modules are the twelve wrappers, each a macro with its BIST multiplexer, local
registers and comparator, and the fail flag is that output, computed on chip. Wang, Kong and Yao separate fault
detection, finding that a fault exists, from fault location, finding where it is ("Test and Fault Diagnosis of Civil
Aviation Electronic and Electrical Systems", in Chinese, section 1.3). Pass is the detection and the flags are the
location, read in the same shift. The same book describes the fault dictionary, in which the symptoms of each fault
are simulated before test and looked up afterwards (chapter 2), and Yamada and others note that such a dictionary
grows impractically large with the circuit ("Fault Diagnosis Based on Deducing and Probing for Combinational
Circuits", section 1). The BIST needs no dictionary, since each flag is tied to one macro.

.. list-table:: Reading a result
   :header-rows: 1

   * - result
     - conclusion
   * - done 1, pass 1, no flag
     - all twelve macros passed both backgrounds
   * - done 1, one or a few flags
     - each flagged wrapper has failed, and the table above gives its instance and place in the row. The address is
       the first failing word
   * - done 1, all twelve flags at the same address
     - a fault in the shared controller u_mbist or its broadcast bus is more likely than twelve macro faults
   * - done 0 after the wait
     - the run has not ended, because the core has not drained (m_axis_tready low or clk stopped) or the request did
       not reach the clk side. This is no macro fault

The test does not separate a macro from the rest of its wrapper, since the compare sees the data after the read
register. It also records one address per macro, so a bitmap of the failing cells needs another method.
