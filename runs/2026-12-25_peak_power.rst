Power, drop and current density at the peak workload
====================================================

The sign-off configurations had no ``[power]`` window, so power, IR drop and
the own EM check read the average of the whole workload run: power-on, the
500 us capture and the reference downloads, when the lanes are idle, and then
the batch. The specification's peak workload is the batch on all four slices
with the channelizer running. The workload run now prints
``FIGURE batch_start_ns`` when the RUN command is accepted and
``FIGURE batch_end_ns`` when ``irq`` rises at the end of the run, and fails
if the ADC stream or the channel bus stops inside that window
(``runs/2026-12-25_workload_window.rst``). Both configurations set
``[power] from_ns`` and ``to_ns`` to those figures, and the top counts each
slice at the power of the slice's own run, so at its batch power. The slice's
run is fed at the 180 TopVia2 crossings a net that the top's grid makes over
it (``runs/2026-12-25_slice_feed.rst``).

Runs
----

All on the final layouts of 0409676:

* slice, whole sign-off with ``--record`` (``build/signoff/caf_slice``):
  SIGNOFF PASS; activity counted from 810,840 to 1,020,630 ns of the
  1,102,080 ns run (209.8 us);
* top, whole sign-off with ``--record`` (``build/signoff/kluang_caf``):
  SIGNOFF OPEN on the mutant draw alone, the same window;
* whole-run figures for comparison: ``--only power`` with the window taken
  out of a copy of each configuration (``build/signoff/slice_whole``,
  ``build/signoff/top_whole``; the top's copy counts each slice at the
  slice's whole-run 7.863 mW);
* EM: ``make own-em-caf_slice own-em-kluang_caf`` on the two whole runs, at
  1.25 times the window's currents, against 35% of the technology LEF's DC
  limit.

Power
-----

=====================  =============  ===============  =================
level                  whole run      batch window     ratio
=====================  =============  ===============  =================
caf_slice              7.86 mW        22.86 mW         2.9
kluang_caf, all        60.32 mW       120.69 mW        2.0
kluang_caf, own logic  28.87 mW       29.24 mW         about 1
=====================  =============  ===============  =================

In the slice's window the clock takes 4.33 mW, sequential cells 10.91 mW,
combinational cells 6.86 mW and the two SRAMs 0.77 mW; leakage is 4 uW at
the typical corner. The top's own logic, the channelizer most of it, runs the
same in the window as over the whole run, so the top's share barely changes.

Drop
----

===============  ==================  ==================  =================
rail             slice, 1 x          top, 1 x            both, 1.25 x
===============  ==================  ==================  =================
VDD              0.103% (1.23 mV)    0.627% (7.53 mV)    0.91%
VSS              0.107% (1.28 mV)    0.418% (5.02 mV)    0.66%
limit            0.6%                1.0%                2%
===============  ==================  ==================  =================

Before the window, at the whole run's power, the figures were 0.067% and
0.065% in the slice and 0.282% and 0.346% at the top (layouts of 962b800).
The top's drop runs up to the slices' pins and the slice's from its TopVia2
crossings, so a cell in a slice sees both: the sum at 1.25 times is the
figure that the specification bounds.

Current density
---------------

Worst share of the LEF limit at 1.25 times the current of the window, by
class, the larger of VDD and VSS:

=============  ===================  ===================
class          caf_slice            kluang_caf
=============  ===================  ===================
Metal1 rails   18.3% (VDD)          22.4% (VSS)
Via1 to Via4   4.1%                 2.5%
Metal4         0.1%                 4.1%
Metal5         0.1%                 6.6%
TopVia1        2.7%                 6.5%
TopMetal1      0.6%                 18.7%
TopVia2        1.3% (feed arrays)   32.3% (VDD)
TopMetal2      none                 24.3%
=============  ===================  ===================

At the whole run's current the worst figures had been 10.6% in the slice and
18.9% at the top (Metal1) and 11.7% on a TopVia2 array. The worst cut at the
top is the three-cut TopVia2 array at x = 1,135.92 um on the first TopMetal2
pair over slice 1, 7.8 um from the south VDD tap at 1,128.1 um: it takes
9.69 mA of that tap's current into the slice's nearest TopMetal1 strap. It
stays under the bound with 2.7 points to spare. Moving each tap midway between
two TopMetal1 straps of its net would share that current over two arrays; it
was not done, because the bound holds.

Every figure stays within its limit, so the grid is unchanged.

Not checked: glitch power (the activity comes from a run without cell
delays), the drop at other corners than the typical one, and the TopVia2 and
TopMetal2 resistance inside the slice's run, which the top's run counts up to
the slices' pins.
