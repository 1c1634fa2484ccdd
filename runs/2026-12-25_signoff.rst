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
