Collide margin of the 2.2 RTL
=============================

Reference writes are refused from the acceptance of ``CMD.RUN`` until the
batch has ended, so that every pass of a batch uses the same reference. The
register file takes the refusal decision in the cycle in which it decodes
the write, from ``RUN_BUSY``. An accepted write is driven by the register
file two cycles later, passes the write stage and reaches the slice's
``ref_we`` three cycles after its decode, and the slice's port register
writes the reference SRAM one cycle after that. The slice refuses a write
while a pass runs, but it accepts one between passes, so the top's refusal
alone keeps a batch on one reference.

The collide run's second batch retries reference writes throughout the run.
Each retry is a reference write, a ``STATUS`` read, a refused
``CMD.CAPTURE`` and a map read, and the loop ends at the first write that is
accepted. Release 2.1 stated that this run passed with 22 to 26 cycles to
spare around the end of a run, with no record of the method. This record
measures the margins on the 2.2 RTL at 22fb75a and states how.

Commands, at 22fb75a with the files of this record::

    make collide-margin
    make collide-margin-four-state
    make collide-margin-check

Definition
----------

Every figure is in ``clk_core`` cycles, counted at the rising edge that
samples the signal. The run starts in the cycle in which ``CMD.RUN`` is
accepted. It ends in the cycle after the sequencer's done pulse, which is the
cycle in which ``RUN_DONE`` is set and ``RUN_BUSY`` falls. Each margin is the
number of cycles to spare, so 0 is still safe and a negative value means that
the hazard happened.

==========  ============================================  ============================
margin      events                                        hazard when negative
==========  ============================================  ============================
refused     last refused reference write to the end of    a write refused after the
            the run, less one                             run
accepted    end of the run to the first accepted          a write accepted during
            reference write, at its decode                the run
read        last cycle in which any slice's pass reads    a write that reaches a
            its reference SRAM to the first accepted      reference SRAM that a pass
            write at any slice's ``ref_we``               still reads
==========  ============================================  ============================

The first two margins bound the refusal window from either side. The third
is the physical hazard, because the SRAM is written in the cycle after
``ref_we``.

Method
------

The bench of ``tb/`` is built in Verilator as ``make bench`` builds it, with
``tests/collide/collide_monitor.sv`` bound into ``kluang_caf``. The monitor
reads the register file's request and response, ``start_run``,
``run_busy``, the sequencer's ``run_done``, the four ``ref_we`` after the
write stage and each slice's ``ref_ren``. It prints one ``COLLIDE MARGIN``
line for every run in which a reference write came before the end, and
``none`` for an event that did not occur.

``make collide-margin`` runs ``collide`` at 6.666 and 8.333 ns with the
default seed. A grade fails without ``BENCH PASS``, with a mismatch, error
or assertion, without a margin line, or with a margin that is negative or
``none``. ``make collide-margin-four-state`` runs the same bench and monitor
in the four-state simulator.

Results
-------

Run V is ``make collide-margin`` and run W is ``make collide-margin-four-state``,
both at 22fb75a with this record's files. Both runs give the same figures,
and the bench passes at both grades.

===============================  =========  =========
figure (V and W)                 6.666 ns   8.333 ns
===============================  =========  =========
refused margin                   63         58
accepted margin                  21         9
read margin                      292        277
refused writes                   101        126
last pass read                   8,314      8,314
end of the run                   8,582      8,579
first write at ``ref_we``        8,606      8,591
retry spacing                    85         68
===============================  =========  =========

Cycles are counted from the acceptance of ``CMD.RUN``. At 6.666 ns run V
prints::

    COLLIDE MARGIN run 2 refused 63 accepted 21 read 292 (refusals 101; cycles from CMD.RUN: last refusal 8518, last pass read 8314, end 8582, busy falls 8582, write accepted 8603, ref_we 8606 at slice 1)

The retries are 567 ns apart at both grades (34 ``clk_fab`` cycles), so the
refused and accepted margins add up to the retry spacing less one and depend
on where the loop stands when the run ends. Measured at ``ref_we`` rather
than at the decode, the first write arrives 24 and 12 cycles after the end.
The last pass read is 268 cycles (6.666 ns) or 265 cycles (8.333 ns) before
the end, which covers the collection of the last results, the drain and the
peak refinement.

Wrong designs
-------------

``make collide-margin-check`` builds a copy of the sources under
``build/tb/collide/wrong_design`` with ``tests/collide/busy_ends_at_peak.patch``,
in which ``RUN_BUSY`` falls as the peak refinement starts (cycle 8,491) and
not at the end. Reference writes are then accepted for 91 cycles (6.666 ns)
or 88 cycles (8.333 ns) before the end. The check also runs the bench
without the monitor, which must fail for want of a margin line. Both cases
failed, as they must:

========  ========  ========  ====  ========================================
design    grade     accepted  read  bench
========  ========  ========  ====  ========================================
HEAD      6.666 ns  21        292   PASS
HEAD      8.333 ns  9         277   PASS
wrong     6.666 ns  -64       207   FAIL, ``run ended with STATUS 0x0001f008``
wrong     8.333 ns  -59       209   PASS
========  ========  ========  ====  ========================================

The bench's own retry loop did not object at either grade, because it
judges each accepted write by ``RUN_BUSY`` and the wrong design clears that
bit too. At 6.666 ns the bench failed only because a later ``STATUS`` poll
found the first and third runs neither busy nor done. At 8.333 ns its polls,
2 us apart, missed the 88-cycle window and the bench passed, so only the
monitor caught that grade.

A second copy, built by hand under ``build/tb/collide/no_refusal`` with the
``!run_busy`` term taken out of the register file's reference decode, accepts
every write during a run. The bench failed at both grades (``reference
write accepted during a run``), and the monitor printed ``refused none``,
accepted -8,559 and read -8,291 at 6.666 ns, and -8,563 and -8,295 at
8.333 ns. That copy is not part of the make target.

Not covered
-----------

* The margins are those of the bench's own retries, with the default seed
  and without a stretched ``clk_fab``. An end of the refusal that comes early
  by up to 63 cycles (58 at 8.333 ns), or late by up to 21 cycles (9 at
  8.333 ns), puts no retry in the wrong window and is not seen. These limits
  follow from the figures and were not run as wrong designs.
* Only the RTL was run. No netlist ran with the monitor.
* The refusal of reference writes during MBIST is not measured. The read
  margin counts pass reads, not BIST reads.
* The method behind the 2.1 figure of 22 to 26 cycles is unknown, so the
  2.2 figures are not compared with it.
