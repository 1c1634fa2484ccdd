First whole sign-off of both levels
===================================

The sign-off command ran whole at each level on the first routed layouts:
the slice at commit 1850fa0 with the layout built from it (run folder
``build/signoff/caf_slice``), and the top at commit 93b20ea with the layout of
04:19 (folder ``build/signoff/top_full1``). Both ran with 5 to 6 jobs beside
other work. The slice took about 10 minutes and the top about 31, most of it
in DRC of the top.

Slice
-----

28 checks passed. Timing met in every mode at all three corners (setup
+0.923 ns, hold +0.068 ns, fast corner), and IR drop was 0.123% at the
workload's 8.29 mW, against 0.6%. Two checks failed::

  FAIL  structure    7 of 8 items passed, 13 s
          fail pending/drivers: nothing fails under the pending row caf_slice:structure:drivers: remove the row
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for caf_slice: run once with --record, and commit it

The pending row had been written while the scan outputs still had the RTL's
tie cells beside the chain ends, which the flow has since removed. The row is
gone. ``record`` needs a run with ``--record``, which is kept for the layout
that is released.

Top
---

25 checks passed, among them timing in every mode and corner (setup
+1.052 ns, hold +0.087 ns), LVS, routing and crossings. The failures were::

  FAIL  ir           1 of 2 items passed, 718 s
          fail drop/VSS: 1.9947 % (at most 1), 23.9 mV at u_slice2 (2334.48, 474.18)
  FAIL  gatesim      0 of 18 items passed, 1054 s
          fail synth/test=workload: fails from seed1: %Error: rover_capture.sv:98: Assertion failed in
          kluang_caf_tb.dut.u_u_slice0.u_capture.write_read_apart
  FAIL  drc          3 of 4 items passed, 1818 s
          fail rule/topmetal2_pin_Offgrid: 32 of '3.1 topmetal2_pin_Offgrid: topmetal2_pin layer is Offgrid'
  FAIL  levels       0 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s

and ``mutants`` stayed open at 23 of 30 (see the mutants record).

=================  =========================================================  ==========================================
check              cause                                                      fix
=================  =========================================================  ==========================================
gatesim            at the top the slices are simulated as RTL from a random   every assertion is held off while its
                   start, and interface assertions fired at the first edge,   domain is in reset (e6a6365); the bench
                   before any reset                                           passes at both levels
drc                the five VDD and five VSS TopMetal2 tap pins were placed   taps on a 10 nm grid (67b428a)
                   off the 5 nm drawing grid
ir                 the VSS path from the five TopMetal2 taps into slice 2     open: the top grid must carry more
                   drops 1.99% at the top's 62 mW, twice the top's share      current to the middle slices
levels             the slice's run was older than the RTL (assertion edits)   rerun the slice first
=================  =========================================================  ==========================================

The top's workload power is 62.0 mW, of which the four slices take 33.2 mW.
