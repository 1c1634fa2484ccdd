MBIST fault runs on the final netlists
======================================

The MBIST check on the final netlists ran every SRAM with the kit's fault
free model, so no run showed that a faulty SRAM sets its own FAIL bit, leaves
the others clear, changes its signature, or reaches a tester through the TAP.
``make mbist-faults``, now part of ``make own-sim-checks``, runs MBIST once
per fault with one pin of one SRAM macro forced in the netlist. It was run on
``build/caf_slice/final.v`` and ``build/kluang_caf/final.v`` (sha256
8dc69696 and b0175946, written at 11:01 and 11:03), the top netlist with the
slice netlist in its four places, at commit 82cdfb2. Every run is four-state
from all-X with the kit's cell and SRAM models and no timing, on three
simulator threads.

Each run resets every domain, loads MBIST into the instruction register,
starts all 11 SRAMs with START at 1 and SELECT at ``0x7FF``, polls with START
at 0 until DONE reads 1, and reads all 11 FAIL bits from that capture. It
then reads the signature of every SRAM with SIG_SEL, as a tester does. The
run passes only if exactly the faulty SRAM's FAIL bit is set, its signature
differs from the good one and equals the reference, and every other SRAM
reads the good signature.

Fault model
-----------

The testbench forces one bit of the macro instance's pin, with the instance
path, pin and value given as defines and the expected SRAM and signature as
plusargs. The netlists join every bus pin of a macro by a concatenation of
bit nets, and the simulator then keeps a force on an input at the macro's
side. In a small test case a force on a bus net joined whole reached the net
outside and its other loads as well, so the reference script refuses a pin
that is not joined by a concatenation.

* Read data (``A_DOUT``, ``B_DOUT`` of the map SRAMs) stuck at 0 or 1 holds
  that bit of every word read. The pin is shared by mission and BIST reads,
  but only BIST reads happen during a run.
* A BIST address bit stuck makes two words share one. The mission address is
  another pin, so only BIST accesses are hit. On the single-port SRAMs
  ``A_BIST_ADDR`` serves reads and writes, so both alias. The map SRAMs write
  on port A and read on port B, and only ``B_BIST_ADDR`` was forced, so only
  the reads alias. In ``u_map0`` the write and the read address bit are one
  net, which the force does not reach, and a reference that aliased the
  writes too gave 0x6E3857B7 where the run read 0xE12C8B9B. A stuck
  ``A_BIST_ADDR`` bit of a map SRAM was not run, because the words it leaves
  unwritten are then read, and a four-state model reads them as unknown. The
  script refuses such a fault.

``tests/gate/march_faults.py`` computes the reference. It walks March C- over
the SRAM's words in the engine's order (up, up, up, down, down, up), applies
the fault to each read and write, compares every read with its expected word
and folds each read into the MISR of the specification, the low half of a
64-bit word first. Without a fault it gives the good signatures of the
check, 0x0C49622D for 256 x 32 and 0x4019E836 for 512 x 32 and 256 x 64.

Results
-------

The faults cover every SRAM type and every slice. Fault 4-A_DOUT-40-1 sets
FAIL bit 4 (status bit 5), which crosses the TAP synchronizer of the top's
surviving mutant. Times are the simulator's wall time per run.

====  ================================  ==================  =====  ==============  ============  ============  =====
SRAM  instance                          pin                 stuck  FAIL bits 10:0  reference     measured      time
====  ================================  ==================  =====  ==============  ============  ============  =====
0     ``u_fir_hist/u_macro``            ``A_DOUT[5]``       0      00000000001     0xAF645E16    0xAF645E16    2.3 s
0     ``u_fir_hist/u_macro``            ``A_DOUT[30]``      1      00000000001     0x29A06EE9    0x29A06EE9    1.6 s
0     ``u_fir_hist/u_macro``            ``A_BIST_ADDR[3]``  1      00000000001     0xCB3C8A79    0xCB3C8A79    2.4 s
1     ``u_map0/u_macro``                ``B_DOUT[0]``       1      00000000010     0xB481E129    0xB481E129    1.9 s
2     ``u_map1/u_macro``                ``B_DOUT[17]``      0      00000000100     0xD0DBE5C7    0xD0DBE5C7    1.7 s
1     ``u_map0/u_macro``                ``B_BIST_ADDR[8]``  0      00000000010     0xE12C8B9B    0xE12C8B9B    2.3 s
2     ``u_map1/u_macro``                ``B_BIST_ADDR[2]``  1      00000000100     0x41A27CA9    0x41A27CA9    2.0 s
4     ``u_slice0/u_ref_mem/u_macro``    ``A_DOUT[40]``      1      00000010000     0x231EE372    0x231EE372    2.1 s
5     ``u_slice1/u_rover_mem/u_macro``  ``A_DOUT[63]``      1      00000100000     0x1B0D4784    0x1B0D4784    2.0 s
7     ``u_slice2/u_rover_mem/u_macro``  ``A_DOUT[12]``      0      00010000000     0x28F9F782    0x28F9F782    1.7 s
10    ``u_slice3/u_ref_mem/u_macro``    ``A_BIST_ADDR[0]``  0      10000000000     0xECB4D41F    0xECB4D41F    1.8 s
====  ================================  ==================  =====  ==============  ============  ============  =====

All 11 faults passed. ``make mbist-faults`` took 32.2 s of wall time, of
which the reference script reads the netlists for about a second per run.
``make own-sim-checks`` took 42.1 s with all six checks passing.

Runs that must fail
-------------------

Two runs follow the faults, and the target fails unless each of them fails
with a mismatch of the FAIL bits. In the first the fault of
1-B_DOUT-0-1 is forced at ``u_map1`` while SRAM 1 is expected to fail, and in
the second the fault of 7-A_DOUT-12-0 is forced as it should be while the
FAIL bit of SRAM 8 is expected::

  wrong-instance
  FAULT u_map1/u_macro.B_DOUT[0] stuck at 1, SRAM 1 expected to fail
  FAIL bits 10:0 00000000100
  MISMATCH FAIL bits: got 0x4, expected 0x2
  MISMATCH signature of SRAM 1: got 0x4019e836, expected 0xb481e129
  MISMATCH signature of SRAM 2: got 0xb481e129, expected 0x4019e836
  FATAL: tests/gate/mbist_tb.sv:227: MBIST FAIL: 3 mismatches

  wrong-fail-bit
  FAULT u_slice2/u_rover_mem/u_macro.A_DOUT[12] stuck at 0, SRAM 8 expected to fail
  FAIL bits 10:0 00010000000
  MISMATCH FAIL bits: got 0x80, expected 0x100
  MISMATCH signature of SRAM 7: got 0x28f9f782, expected 0x4019e836
  MISMATCH signature of SRAM 8: got 0x4019e836, expected 0x28f9f782
  FATAL: tests/gate/mbist_tb.sv:227: MBIST FAIL: 3 mismatches

The target itself was also seen to fail once, with the second run changed to
expect SRAM 7: ``mbist-faults: the fault run passed with a wrong FAIL bit
expected``.

Signature read-out
------------------

The first run of 7-A_DOUT-12-0 set FAIL bit 7 alone but read the fault's
signature under SIG_SEL 8 and the good one under SIG_SEL 7. The bench read
each signature with two scans back to back, as the integration notes then
told a tester to. Between the Update-DR that sets SIG_SEL and the next
Capture-DR lie 3 ``tck`` cycles (120 ns at 25 MHz), and the status
synchronizer samples 40 ns after the update. In the RTL run of the same
fault, SIG_SEL 7 was in force 19.6 ns after the update and the slice's
signature 53.0 ns after it, 4 ``clk_core`` cycles later, because it passes
the top's ``bist_sig_sel`` register, the slice's port register, ``bist_sig``
and the top's signature register. A top SRAM's signature arrives a cycle
after SIG_SEL and was read in time, as the fault free check shows for SRAM 1,
read after SRAM 0 with another good signature. Every good slice signature is
the same, which hid the lag there.

The bench now waits 2 ``tck`` cycles in Run-Test/Idle between the two scans.
The interface document (MBIST register) and the integration notes (Memory
BIST) now give the rule as at least 8 ``clk_core`` periods in Run-Test/Idle
before the capture.

=============  =======================  =======================
read-out       SIG_SEL 7                SIG_SEL 8
=============  =======================  =======================
back to back   0x4019E836 (good)        0x28F9F782 (the fault)
with the wait  0x28F9F782 (the fault)   0x4019E836 (good)
=============  =======================  =======================

Not checked
-----------

The runs force pins of the macros, one at a time. Faults inside the cell
array (coupling, retention, transition), faults on the mission ports and
several faults at once are not run, and the netlists carry no timing.

The top's surviving mutant (the reset lost in the first stage of the TAP
synchronizer of status bit 5) is not killed by these runs. They carry a FAIL
bit of 1 through that synchronizer on the netlist, but the mutant only
differs in the first ``tck`` cycles after a crossing reset, and the sign-off
draw runs the testbench on the RTL with fault free models.

The testbench's MBIST test reads signatures with two scans back to back as
well. It passes because all slice signatures are equal, and it was not
changed.

The report excerpt of the netlist simulations has a new section on the fault
runs, but it was not regenerated, because ``make reports`` needs the whole
sign-off runs of both levels in ``build/signoff``, which this build folder
lacks. ``make reports`` after ``make own-sim-checks`` writes it.
