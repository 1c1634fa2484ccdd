Whole sign-off of the final layouts
===================================

Both levels were rebuilt from a clean build folder at commit e93ef68 with
``make slice top`` (1 min 52 s on 8 threads) and signed off one level at a
time with ``signoff run signoff/NAME.toml --record``. The layout is the one
of the clock trunk run (9bea66e), rebuilt exactly: the top's clock tree read
the same latencies (clk_core 2.228 to 2.593 ns at the slow corner).

Slice
-----

``signoff run signoff/caf_slice.toml --record`` (build/signoff/caf_slice)
ended in ``SIGNOFF PASS caf_slice: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. The figures went into runs/signoff.csv.

===========================  ==========================================
figure                       value
===========================  ==========================================
setup, func, slow            +1.114 ns
hold, func, fast             +0.078 ns
setup, shift, slow           +14.248 ns
power, workload              7.89 mW
IR drop                      0.067% (VDD), 0.065% (VSS), limit 0.6%
utilization                  59.5% of the core, cells and memories
cells after synthesis        16,346
coverage                     99.4% lines, 99.3% branches
mutants                      90% of the full draw, 75% of the control
DRC, LVS                     clean, LVS with the memory as a black box
===========================  ==========================================

DRC ran without the density rules, as the check's note says. The slice's
mutant survivors are those of the mutants record.

Top
---

The first whole run of the top on the new supply grid (build/signoff/kluang_caf
at commit 4b2d6c6) passed 28 checks and failed ``electrical``::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_channelizer/u_out/u_instant_gate/u_cell/GATE 2.946 ns (at most 2.507), _22170_/Y 2.934 ns (at most 2.507)

The tree builder had moved 45 of the top's 93 clock gates by more than 50 um
towards their registers, this one from x = 2,202 um to 3,221 um, which left
its ``o21ai_1`` enable driver 1,070 um away on an unbuffered net. Placement
had repaired slew before the tree only. ``repair_design`` now runs again
after the tree (962b800) and put a buffer on that net. The next run also
failed ``design``, on a testbench checker that reached inside the design,
which was withdrawn (see the mutants record).

``signoff run signoff/kluang_caf.toml --record`` at commit dfb59e6 then ended
in ``SIGNOFF OPEN kluang_caf (not signed off): 29 passed; open: mutants; not
applicable: frozen, rebuilt, faults, record``::

  PASS  slack        69 of 69 items passed, 124 s
  PASS  ir           2 of 2 items passed, 506 s
  PASS  lvs          12 of 12 items passed, 563 s
  PASS  drc          3 of 3 items passed, 1799 s
  PASS  levels       1 of 1 items passed, 0 s
        fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

===========================  ==========================================
figure                       value
===========================  ==========================================
setup, func, slow            +0.809 ns
hold, func, fast             +0.049 ns
setup, func, typical         +3.651 ns
power, workload              60.1 mW, of which 34.5 mW in macros
IR drop                      0.282% (VDD), 0.346% (VSS), limit 1.0%
cells after synthesis        26,039 (25,097 logic cells)
placed cells                 33,286 at the top, 107,842 with the slices
clk_core arrival, slow       2.308 ns, skew 0.249 ns
coverage                     99.0% lines, 98.2% branches
mutants                      76.7% of the full draw (open), 90% control
===========================  ==========================================

Both figure sets went into runs/signoff.csv. The top's fast-corner hold of
+0.049 ns is read against the slices' timing views, and flat timing over
both levels reads +0.093 ns (``make own-flat``).

Rebuild from a clean clone
--------------------------

``make signoff`` in a fresh clone of commit 84bc136, with an empty build
folder, took 39 min 47 s on this machine. It rebuilt both levels, then ran
the sign-off command at each level and the own checks. The slice ended in
SIGNOFF PASS and the top in SIGNOFF OPEN on its mutant draw alone, with
``record`` passing at both levels, so every recorded figure came back within
its tolerance. The own checks failed only the two clock trunk tapers, and the
simulation checks passed. The target exits non-zero, as it must while the top
is not signed off::

  signoff: failed steps:
  kluang_caf
  own-checks
