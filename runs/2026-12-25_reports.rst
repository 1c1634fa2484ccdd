Delivered report excerpts
=========================

``make reports`` runs ``scripts/reports.py`` on a finished whole sign-off run
of each level (``REPORT_RUN_caf_slice`` and ``REPORT_RUN_kluang_caf``,
build/signoff/LEVEL by default), the own checks' logs in build/checks and the
simulation logs in build/simchecks. It writes five excerpts under
runs/reports: timing, IR, EM, power and the netlist simulations. Every
report is built before any file is written, so a failure leaves the
committed set as it was.

The generator reads every line of the tables it takes figures from and
stops on one it cannot read. The worst slack of each mode and corner is
recomputed from the endpoint table and must match the session's own worst
line and the figure in report.json. A log of the EM check or of a netlist
simulation that is older than the run or the netlist it should have read is
refused.

First run
---------

The first run on the seeded runs stopped on the
top's EM log::

  reports: build/checks/own-em-kluang_caf.log is older than the currents of build/signoff/kluang_caf/ir, so it read another run; nothing written

The log dated from 07:29, and the top's sign-off run wrote its ir folder at
08:09. ``make own-em-kluang_caf`` was run again on that folder (44 s) and
printed the same figures line for line (worst 18.9% of the LEF limit on a
VSS Metal1 rail). The next run wrote all five excerpts, which were
committed as the first version (5b38313).

Seen to fail
------------

A copy of the top's run folder without its ir folder
(build/reports_bad/kluang_caf, links to every other entry) was given as the
top's run::

  $ make reports REPORT_RUN_kluang_caf=build/reports_bad/kluang_caf
  reports: build/reports_bad/kluang_caf: no ir folder; nothing written
  make: *** [mk/reports.mk:7: reports] Error 1

No file under runs/reports was written.

Not checked
-----------

The power figures are those of the whole workload run, since the runs set
no window. The EM check prints its worst figure per layer and rail, which
the EM excerpt takes as it is, so ``scripts/checks/em.py`` was left
unchanged. The excerpts were checked to build as reStructuredText without
a warning.

Final runs
----------

The excerpts and the integration notes were refreshed from the whole sign-off
runs of the layouts and sources of 0409676. The slice ended in SIGNOFF PASS
and the top in SIGNOFF OPEN on its mutant draw (23 of 30 against 26). Both
runs now average power over the workload run's batch, from 810,840 to
1,020,631 ns, and judge drop and current on that window.

The excerpts are written after the layouts' commit, so ``make reports`` takes
``REPORT_COMMIT`` (HEAD by default) and the header names both commits. The
generator compares every tracked input in each run's report.json with that
commit, and the run's final.def with the layout in the build folder, which
the own checks and the netlist simulations read. The first refresh stopped on
two new lines of the slice's EM log, the feed points at the top's TopVia2
crossings (``caf_slice VDD: 180 sources carry 19.1 mA at the workload's
power``), and then on the top's power total, which the run prints to 0.1 mW
above 100 mW::

  reports: build/signoff/kluang_caf: power item 120.7 mW against 120.687 mW; nothing written

The EM excerpt now reads the feed lines and counts a feed via array as a via,
and the power total is held to half a unit of its last printed digit.

Own checks on the final layouts
-------------------------------

The top's layout was written again from 0409676 at 11:03, after the own skew
and flat timing logs of 10:51 and 10:52. The own checks but EM, the EM check
of both levels on the ir folders of the two runs and ``make own-sim-checks``
were therefore run again on the final layouts (1 min 23 s for the own
checks). The top's skew moved and the slice's did not:

===============================  =====================  =====================
figure                           10:51 logs             final layouts
===============================  =====================  =====================
top clk_core insertion, slow     2.061 to 2.269 ns      2.116 to 2.312 ns
top clk_core skew, slow / fast   0.209 / 0.067 ns       0.196 / 0.077 ns
top SRAM clock pins, slow        0.665 to 1.129 ns      0.631 to 1.184 ns
top tck insertion, slow          0.896 to 0.914 ns      0.919 to 0.937 ns
flat shift setup, slow           +5.192 ns              +5.172 ns
===============================  =====================  =====================

The top's EM log, run on the top's final ir folder, gave a worst of 32.3% of
the LEF limit on a TopVia2 stack at a south VDD tap. The slice's log came out
line for line as the earlier one.

Before and after
----------------

=============================  ==========================  ==========================
figure                         962b800, whole workload     0409676, batch window
=============================  ==========================  ==========================
power, slice / top             7.89 / 60.12 mW             22.86 / 120.69 mW
IR at 1x, slice                0.067% (VDD)                0.107% (VSS)
IR at 1x, top                  0.346% (VSS)                0.627% (VDD)
IR at 1.25x, both levels       0.513% (VSS)                0.912% (VDD)
EM, slice / top                10.6% / 18.9%               18.3% / 32.3%
setup, slow, slice / top       +1.114 / +0.809 ns          +0.836 / +0.656 ns
hold, fast, slice / top        +0.078 / +0.049 ns          +0.056 / +0.059 ns
top cells after synthesis      26,039                      25,893
=============================  ==========================  ==========================

Seen to fail
~~~~~~~~~~~~

The commit check, given the layouts of an older commit::

  $ make reports REPORT_COMMIT=962b800
  reports: build/signoff/caf_slice/report.json: the run read tb/caf_bench_pkg.sv other than at commit 962b800; nothing written

The layout check stopped the first try, while the build folder held the final
layouts and the top's run was still the earlier one::

  reports: build/kluang_caf/final.def is not the layout that build/signoff/kluang_caf signed off, so the checks beside it read another; nothing written

The window check, on a copy of the top's run whose activity command starts
the window at 800,000 ns::

  $ make reports REPORT_COMMIT=0409676 REPORT_RUN_kluang_caf=build/reports_bad/kluang_caf
  reports: build/reports_bad/kluang_caf: window 800000 to 1020631 ns against 209791 ns of workload; nothing written

Not checked
~~~~~~~~~~~

The pin order tables in the integration notes were compared with both pin
order files and the pins of the final DEF files by a script outside the
repository. Every group matched in edge, layer, first and last position and
order, and the slice's north pins leave the strap via stacks and the clock
clearance free. The top cell count changed from 26,039 to 25,893 between the
two runs, and the cause was not traced.
