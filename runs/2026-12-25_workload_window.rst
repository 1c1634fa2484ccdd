Workload batch window
=====================

The power figure averaged the whole workload run, which is mostly power-on,
the 500 us capture and the reference downloads, with the batch only in its
last 212 us. The workload run of commit 17ae72b now prints the bounds of its
batch as ``FIGURE batch_start_ns`` and ``FIGURE batch_end_ns``, so that the
power analysis can average the batch alone. It also checks at the ports that
the channel bus ran through the window. The rules and the tolerance are in the
specification (Kluang-CAF specification, Peak workload).

Window
------

The start is the ``clk_fab`` edge that ends the ``CMD.RUN`` write with OKAY,
and the end is the rise of ``irq``. The workload run now sets ``IRQ_EN``.
Before, the end of the run was taken from the 2 us polling of ``STATUS``. The
polling is kept, so the host's bus traffic during the batch is unchanged.

.. code-block:: text

   FIGURE batch_start_ns 810840
   FIGURE batch_end_ns 1020631
   run of 24 passes: 209.8 us, 1049 cycles per pass
   output instants between the captures: 2026, 2025.91 from the time between them
   FIGURE pass_cycles 1036
   simulated 1102.1 us of 3000 us allowed

Each figure appears once. The window is 209.79 us, of which 24 passes of
1,036 cycles take 207.2 us, and the rest is the row starts and the peak
refinement. The second capture's write took 133 ns, inside the 150 ns that
the tolerance assumes.

=============================  ===================  ===================
workload run                   before (3f45aa2)     after (17ae72b)
=============================  ===================  ===================
averaged span                  0 to 1,101.3 us      810.840 to 1,020.631 us
run time, as measured          211.7 us (polled)    209.79 us (irq)
simulated time                 1,101.3 us           1,102.1 us
wall time in the sign-off      1.41 s               1.68 s
instants counted, expected     not checked          2,026, 2,025.91
=============================  ===================  ===================

The second capture is ended by a core reset after its ``CAPTURE_TIME`` has
been read, which costs 0.8 us of simulated time where letting it finish
would cost about 400 us.

Bad input
---------

``+stall_adc_us=N`` stops the ADC stream for N us, 50 us after the start.
The run with 5 us fails:

.. code-block:: text

   $ build/tb/verilator/Vkluang_caf_tb +test=workload +stall_adc_us=5
   ADC stream stopped for 5 us at 860.840 us
   MISMATCH 1022.564 us: ADC stimulus idle for 123 clk_adc cycles inside the batch window
   output instants between the captures: 2016, 2025.91 from the time between them
   MISMATCH 1101.611 us: channel bus stopped: 2016 output instants between the captures, 2025.91 +- 2 expected from the time between them
   BENCH FAIL workload: 2 mismatches, first printed above

The same run in the simulator of ``tools/sim.mk`` printed the same lines.
Shorter stops show where the port check starts to see a stop, as derived:

=======  ====================  ==============  =============
stop     instants counted      driver check    port check
=======  ====================  ==============  =============
none     2,026 (+0.09)         pass            pass
1 us     2,024 (-1.91)         fail            pass
2 us     2,022 (-3.91)         fail            fail
3 us     2,020 (-5.91)         fail            fail
5 us     2,016 (-9.91)         fail            fail
=======  ====================  ==============  =============

A stop of 1 us is caught only by the driver's own count. A stall inside the
core of that length is caught by ``FIFO_OVERFLOW``, which the fifo_full run
shows setting.

Checks
------

``make bench`` passed all nine runs in Verilator, and the same nine runs
passed in the simulator of ``tools/sim.mk``. The sign-off command with
``--only lock,design,bench -j 4`` ended SIGNOFF PARTIAL at both levels with
those three checks passing (top 15 of 15 bench items, slice 12 of 12), and it
read ``bench_batch_start_ns=8.1084e+05`` and ``bench_batch_end_ns=1.0206e+06``.
The top's coverage check (``--only coverage``) passed with 98.97% of lines
and 98.22% of branches, as before.

Not run: the power, IR and EM checks on the window, which need the window
named in the power table of the sign-off configuration, and the mutant check,
whose draws run the workload run too.
