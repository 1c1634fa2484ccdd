Full pass of Release 2.1
========================

The full pass builds both levels from a clean clone with an empty build
folder and judges them as ``make signoff`` does: the slice and the top to
GDS, the equivalence of each final netlist with the RTL, the sign-off command
at each level in every mode and corner, and the project's own checks (flat
timing, IR and EM at 1.25 times the 2.1 workload, trunks, taps, TopMetal2
spacing, clock-path slew, feedthrough, utilization, scan, memory BIST at
150 MHz, the four-state reset and the abort run on the final netlists). Each
pass ran with 8 threads for the flow and ``-j 8`` for the sign-off command::

  git clone <checkout> pass && ln -s <empty folder> pass/build && cd pass
  make signoff THREADS=8 SIGNOFF_JOBS=8 [SIGNOFF_RUN_FLAGS=--record]

The clones stood outside the lock folder's parent, so the sign-off command's
``lock`` item was not applicable in them; ``signoff lock`` in the working
checkout passed at each commit (0 of 7 locked files missing or changed). The
slice rebuilt byte for byte as Release 2.0's in every pass: its 16 stage,
final and view files have the SHA-256 of the closure build of e032218.

Passes
------

Four passes ran. The first three failed on layout and constraint faults,
and each fix went into the next.

===  ========  ==================================================  ==============================================
run  commit    verdicts                                            cause and fix
===  ========  ==================================================  ==============================================
1    bc86695   caf_slice PASS (29); kluang_caf FAIL on sdc,        The crossing constraints matched no cell in the
               exceptions, slack (setup -4.172, hold -0.952 ns)    sign-off timer, which does not know the
               and electrical (u_map1 A_CLK slew 0.504 ns at       property ``is_hierarchical`` that their pattern
               typical, 0.433 at fast); stopped during the         proc filtered on (f838a39). The tap of u_map1's
               top's extra DRC rules, own checks not run           clock stood near the root under u_map0 and
                                                                   drove 1.3 mm; taps are now bounded at 0.2 ns
                                                                   of slew at the memory pin (83ae094).
2    4c9bdfc   caf_slice PASS (29); kluang_caf FAIL on record      The record moved with the recovery, so the
               alone (synth_cells, power, cell area, wire length   next passes record. own-taps failed: at 102
               and endpoints off runs/signoff.csv), mutants open;  strip rows the outermost TopMetal2 VDD strap
               own checks 16 of 17 (own-taps), own simulation      was cut by the north edge and the north VDD
               checks pass                                         taps stood 61 um inside; the strip now holds
                                                                   104 rows, and the write stages' regions are
                                                                   filled to a third (71562da).
3    71562da   caf_slice PASS (28); kluang_caf FAIL on slack       One endpoint missed by 0.185 ns, slice 0's
               alone (setup -0.185 ns), mutants open; own checks   res_i[9] into the sequencer over 1.7 mm with a
               16 of 17 (own-trunks: a taper of 3.26 um on         buf_1 and an a22oi_1 on the wire; each slice
               Metal2 at a mixer clock gate's trunk), own          result output now drives a buffer at its pin
               simulation checks pass                              (c9c904b). The taper was not present in the
                                                                   second pass's layout.
4    c9c904b   caf_slice PASS (28); kluang_caf OPEN on the        This is the full pass of 2.1; the run
               mutant draw alone (pending); own checks 17 of 17,   recorded its figures in runs/signoff.csv.
               own simulation checks pass; both final netlists
               EQUIVALENT
===  ========  ==================================================  ==============================================


The fourth pass
---------------

``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_RUN_FLAGS=--record`` at
c9c904b took 41 min 14 s. Times are UTC on 2026-12-26::

  step slice-layout end 11:23:01 seconds 28 exit 0
  step slice-equivalence end 11:23:16 seconds 15 exit 0
  step caf_slice end 11:33:27 seconds 611 exit 0
  step top-layout end 11:34:47 seconds 80 exit 0
  step top-equivalence end 11:34:56 seconds 9 exit 0
  step kluang_caf end 12:00:13 seconds 1517 exit 2
  step own-checks end 12:02:55 seconds 162 exit 0
  step own-sim-checks end 12:03:46 seconds 51 exit 0

``make signoff`` ends in error because the top's verdict is OPEN, not PASS::

  SIGNOFF PASS caf_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kluang_caf (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record
  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  goals: bench_pass_cycles 1036 (at most 1040), synth_cells 21924 (at most 24000), power_mw 147.59 (at most 150)

The report excerpts are in ``runs/reports/full_pass_2_1/`` (``make reports
REPORTS=runs/reports/full_pass_2_1 REPORT_COMMIT=c9c904b`` in the pass's
clone, whose only uncommitted file was the recorded ``runs/signoff.csv``),
and the picture of the top's final layout is
``runs/images/full_pass_2_1_kluang_caf.png``.

================================  ==============================  ==============================
figure                            2.0 (release build of 3ea584b)  2.1 (full pass at c9c904b)
================================  ==============================  ==============================
top synthesized cells             27,696                          21,924 (goal 24,000)
top placed cells                  37,278                          31,347
cells over all levels             116,210                         84,769
top die                           3,760.32 x 1,346.52 um          3,760.32 x 1,327.62 um
power, workload window            152.11 mW                       147.59 mW (goal 150.0)
top's own cells and SRAMs         29.83 mW and 2.48 mW            25.83 mW and 2.48 mW
setup, slow, func and bist        top +0.526 ns, flat +0.862 ns   top +0.191 ns, flat +0.486 ns
hold, fast                        top +0.046 ns, flat +0.105 ns   top +0.068 ns, flat +0.089 ns
shift setup, slow                 top +3.995 ns                   top +3.977 ns
static IR, top at 1x              0.464% VDD, 0.347% VSS          0.460% VDD, 0.301% VSS
static IR, both at 1.25x          0.70% VDD, 0.56% VSS            0.69% VDD, 0.50% VSS
EM at 1.25x, worst                21.7% (TopMetal1)               21.5% (TopMetal1 VDD beside a
                                                                  south tap)
clock-path slew, top slow         0.182 ns                        0.185 ns
coverage, top                     99.06% lines, 98.23% branches   98.98%, 98.37%
mutants, top                      24 of 30                        24 of 30, one proved equivalent
bench wall time, top              38.5 s                          39.7 s
slice                             PASS, +0.829 / +0.071 ns,       PASS, the same layout byte for
                                  29.95 mW                        byte, 29.82 mW in the 2.1 window
================================  ==============================  ==============================

The slice's power differs from 2.0's only because the workload's batch
window ends 867 ns later: after the last pass the 2.1 top swaps the maps up
to 298 cycles after the results, where 2.0 took 106.

The equivalence check notes that 62 of its 16,199 compare points, the FIR's
product bits, rest on 20,000 random cycles rather than a full proof; the
check passes. The own checks ran on the final layouts: flat timing in every
mode, IR and EM at 1.25 times the workload, trunks, taps (five of each
supply alternating along both edges), TopMetal2 spacing (5.00 um), clock
slew, floorplan (units in their regions), feedthrough and utilization (the
strip's 104 rows at 52.2%), the slice's feed points, and the scan, memory
BIST, MBIST fault, four-state reset and abort runs on the final netlists.

Not run in these passes: ``make handoff`` and the hand-off views, the spare
lists and the spare trial, which belong to the release, and the sign-off
command's ``lock`` item in the clones (run in the checkout instead).
