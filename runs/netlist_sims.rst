Final-netlist simulations
=========================

The three netlist simulations of ``make signoff`` were run on the final netlist of the signed-off eight-engine layout
(``build/int_dnr/final/dnr.v``, SHA-1 5e0b3fea179c). Each script was called as its make target calls it, with the
simulator of tools/ and a work folder of its own. The cell models are the kit's, every flop starts unknown and cell
timing is off. Times are wall-clock seconds for each run, compile included, on 4 threads.

.. list-table::
   :header-rows: 1

   * - check
     - run
     - result
     - time (s)
   * - scan-shift
     - shift, 32 chains
     - pass
     - 1
   * - scan-shift
     - control, wrong chain table
     - rejected on chains 5 and 12
     - 1
   * - bist-netlist
     - clean
     - pass
     - 3
   * - bist-netlist
     - faults
     - pass, nine flags and addresses as expected
     - 2
   * - bist-netlist
     - control_address, control_unlisted, control_clean
     - each rejected with its message
     - 3, 4, 2
   * - xcheck
     - design
     - pass, no unknown control output
     - 1
   * - xcheck
     - control, open irq driver
     - irq reported
     - 1

The whole scan-shift script took 6 s with the chain trace, bist-netlist 15 s and xcheck 2 s.

Scan shift
----------

The trace found all scan flops on the 32 chains, and every bit that left a chain matched the bit that entered it::

    32 chains, 21433 of 21433 scan flops, lengths 669 to 670, 9 lockup latches
    chain  0 length  669 inverting compared  258 mismatched    0
    chain 23 length  670 plain     compared  257 mismatched    0
    SCAN PASS, 32 chains, 926 shift cycles

Chains 0, 4, 9, 13, 18, 22 and 27 invert, and chains 23 to 31 hold one lockup latch each. The control table, with
chain 5 one flop longer and chain 12 of the other polarity, failed on those two chains alone::

    chain  5 length  671 plain     compared  257 mismatched  123
    chain 12 length  670 inverting compared  258 mismatched  258
    SCAN FAIL, 4 errors

MBIST through the TAP
---------------------

The bench reads IDCODE, loads MBIST_RUN and MBIST_RESULT, polls done and shifts out the 110 result bits. The clean
run read done 1, pass 1 and no fail flag. The faults run injected eleven faults through the macro model, and all
eleven reached a macro.

.. list-table:: Faults and result read through the TAP
   :header-rows: 1

   * - macro
     - instance
     - faults (word, bit)
     - flag read
     - first failing address read
   * - LB0
     - u_lb0.u_macro
     - 255, 127 stuck at 1
     - 1
     - 255
   * - LB1
     - u_lb1.u_macro
     - 37, 5 stuck at 1
     - 1
     - 37
   * - LB2
     - u_lb2.u_macro
     - 10, 64 stuck at 0 and 200, 3 stuck at 1
     - 1
     - 200
   * - LB3
     - u_lb3.u_macro
     - none
     - 0
     - 0
   * - PS0
     - u_ps0.u_macro
     - 128, 0 stuck at 0
     - 1
     - 128
   * - PS1
     - u_ps1.u_macro
     - none
     - 0
     - 0
   * - PS2
     - u_ps2.u_macro
     - 85, 111 stuck at 1
     - 1
     - 85
   * - PS3
     - u_ps3.u_macro
     - 170, bits 66 and 67 bridged
     - 1
     - 170
   * - PS4
     - u_ps4.u_macro
     - none
     - 0
     - 0
   * - PS5
     - u_ps5.u_macro
     - 3, 100 stuck at 0 and 250, 31 stuck at 1
     - 1
     - 250
   * - PS6
     - u_ps6.u_macro
     - 201, 127 stuck at 0
     - 1
     - 201
   * - PS7
     - u_ps7.u_macro
     - 2, 64 stuck at 1
     - 1
     - 2

Every flag and address matched the expected list, and pass read 0. From the log of the faults run::

    [1212000] MBIST requested
    [6132000] MBIST done after 41 polls
    LB2 flag 1 address 200
    PS3 flag 1 address 170
    PS5 flag 1 address 250
    MARCH accesses 5120 per macro, 2560 writes, first to last access 5120 clk cycles
    MARCH first access 169 clk cycles after the MBIST_RUN update, done set 7 rising edges after the last access
    BIST PASS

The access count is that of March C- on two backgrounds (2 x 10 x 256), and it was the same in all five runs. The
three controls gave the bench the same faults with a wrong expectation list, and each failed with the message that
the script looks for::

    ERROR PS6 first failing address reads 201, expected 200
    ERROR LB2 fail flag reads 1, expected 0
    ERROR PS4 fail flag reads 0, expected 1

The bench's check of the access count was seen to fail once, on a copy of the bench that expected 2 x 10 x 255
accesses. That copy stopped with ``ERROR LB0 took 5120 accesses, 2560 of them writes, expected 5100 and 2550`` and
the same line for every other macro. The copy is not kept.

Unknown outputs after reset
---------------------------

The design run sampled the control outputs 5,763 times after the resets and found none unknown::

    5763 samples of the control outputs
    XCHECK PASS

The control netlist, with the driver of irq left open, was reported::

    UNKNOWN irq in 420 samples, first at 62.810 ns
    XCHECK FAIL, 1 errors

The m_axis_tuser and m_axis_tlast unknowns listed for earlier netlists in the bench notes did not appear on this
netlist.

Not run
-------

``make signoff`` itself was not run, so these checks were not seen inside it. The runs have no pixel traffic, so an
MBIST run that abandons a frame was not simulated on the netlist, and the 169 cycles before the first access hold
for an idle core only. The scan bench shifts but does not capture. Cell timing (SDF) was not used in any run.
