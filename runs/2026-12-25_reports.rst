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
