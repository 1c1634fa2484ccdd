Timed power of the Release 2.1 slice
====================================

The sign-off power of the slice counts its activity in a simulation without
cell delays, in which a net changes at most once per cycle, so glitches cost
nothing there. Release 2.2 will register the two 19-bit sums of products in
``mac_lane`` and ``doppler_rot`` in place of the four 18-bit products, which
saves flip-flops and leaves the adders free to glitch. The change is judged on
one routed slice over one pass of the workload, simulated once with the
typical corner's delays and once without, in the same window. This record is
the 2.1 side of that comparison.

Commands, at f8132b5 with the files of this record, on the 2.1 release build
(read only)::

    make timed-power TIMED_BUILD=/var/cache/kluang-caf/build-release21
    make timed-power-check TIMED_BUILD=/var/cache/kluang-caf/build-release21

Method
------

The bench of ``tb/`` is built in Verilator as ``make bench`` builds it, with
the monitor ``tests/power/slice_stimulus.sv`` bound into ``caf_slice``. In
the workload run at 6.666 ns, the monitor of ``u_slice0`` writes every input
port and every output port but ``scan_out`` at each rising edge of
``clk_core``, 157,625 edges from reset to the end of the run, all 6.666 ns
apart.

The run issues 24 pass commands, one every 1,040 cycles, where the bench
reads 1,036 cycles of ``PASS_CYCLES``. The first reaches the slice 39 ns before the
bench's batch window opens, so 23 of them fall inside it. The window is pass
12, from its ``cmd_pass`` to the next one:

==========================  ==============================
pass                        12 of 24
cycles                      132,922 to 133,962 (1,040)
bench time (ns)             886,060.152 to 892,992.792
batch window (ns)           809,840 to 978,516
replayed window (ns)        886,064.618 to 892,997.258
==========================  ==============================

The router's timer writes the typical corner's SDF of ``final.def`` with the
typical Liberty of the cells and of the SRAM, the sign-off run's typical
parasitics, ``clk_core`` at 6.666 ns with its routed tree, and the slice's
port drivers and loads. The simulator replays the recorded inputs into
``final.v`` from reset, with the kit's cell models and the SRAM model, once
with the SDF and once with the specify paths off. Both replays compare the
outputs 0.1 ns before every edge of the window with the recorded ones and
dump the cell pins of the window alone. The SRAM model is read without
``FUNCTIONAL``, so that the timed replay takes the macro's clock-to-output
time (3.1 ns) from the SDF.

The inputs change 1.1 ns after each edge at the slice's clock pin. The port
budgets count from the mean clock arrival at the block's registers, and the
top's registers are balanced to it (Kluang-CAF integration notes, Clocks and
Port budgets). In the slice that arrival is 0.78 ns at the typical corner,
and a register's clock-to-output adds about 0.3 ns.

Both dumps go through the router's timer (``scripts/power/power.tcl``):
``read_def``, the typical parasitics, ``clk_core`` at 6.666 ns with
propagated clocks, ``read_vcd`` with the scope of the slice in the replay
bench, ``report_power`` by group and by instance. The scope names of the
dump are escaped first (``scripts/power/vcd_scopes.py``), because the flat
netlist's instance names keep their slashes and brackets. Each dump then
annotates 68,366 pins and leaves none. OpenROAD runs the same script on both
dumps for the comparison with sign-off.

For the units, a cell whose name carries a path belongs to the unit of its
first component (``g_lane[3].u_mac_lane``, ``u_doppler_rot``). Other logic
belongs to the unit whose registers, clock gates or macros it feeds, or, where
it feeds several, to the one among them that feeds it. A lane's adders feed
both its accumulator and ``u_result_hold`` and are fed by the lane alone, so
they stay with the lane. The six lanes hold 1,910 to 1,972 cells each and the
rotator 2,428. The other 849 cells that feed several units, most of them
buffers of the scan enable, the reset and nets broadcast to all lanes, count
in the totals alone (0.725 mW, no glitch).

Results
-------

Both replays matched the recorded outputs in all 1,041 samples of the window::

    replay: 133962 cycles, 1041 compared from cycle 132922, 0 mismatches
    REPLAY PASS 1041 cycles equal to the recorded outputs
    timing-check violations in the timed replay: 0
    vcd_scopes: build/timed_power/zero.vcd, 2572 scopes renamed, 2210 instants and 17306281 changes over 1040 cycles
    vcd_scopes: build/timed_power/timed.vcd, 2572 scopes renamed, 2508212 instants and 49849449 changes over 1040 cycles

Power of pass 12 in the router's timer, with the glitch share as the timed
figure less the figure without delays, over the timed figure:

=============================  ==========  ==========  ==========  ============
group                          no delays   timed       difference  glitch share
                               (mW)        (mW)        (mW)
=============================  ==========  ==========  ==========  ============
total                          25.865      33.215      7.350       22.1%
clock                          6.359       6.359       0.000       0.0%
sequential                     9.634       11.965      2.331       19.5%
combinational                  8.900       13.943      5.043       36.2%
macro                          0.972       0.947       -0.024      -2.6%
lanes, ``g_lane[*]``           12.028      18.252      6.224       34.1%
rotator, ``u_doppler_rot``     2.114       2.816       0.702       24.9%
=============================  ==========  ==========  ==========  ============

The lanes lie between 32.3% and 34.8% each. The clock tree has no glitch, and
the sequential group gains 2.3 mW from glitches at the registers' data pins.
``u_result_hold`` rises from 0.424 to 0.844 mW (49.8%) because its hold
registers take the lanes' sums at their data pins. In OpenROAD the same
dumps give 30.005 and 38.822 mW, a glitch share of 22.7% overall, 33.8% in
the lanes and 24.6% in the rotator.

Against sign-off
----------------

The sign-off figure of the slice is 29.820 mW over the whole batch window,
with activity from its own run without delays:

===============  ===========  ====================  ====================
group (mW)       sign-off,    pass 12, no delays,   pass 12, no delays,
                 batch        OpenROAD              router's timer
===============  ===========  ====================  ====================
total            29.820       30.005                25.865
clock            6.305        6.361                 6.359
sequential       13.660       13.753                9.634
combinational    8.909        8.949                 8.900
macro            0.946        0.942                 0.972
===============  ===========  ====================  ====================

OpenROAD reads the activity of pass 12 at 0.185 mW (0.6%) above sign-off,
which is of the size that the window explains. Sign-off averages 25,304
cycles, which end with about 350 cycles of results and peak refinement after
the last pass, with the lanes idle.

The router's timer reads 4.1 mW less, all of it in the sequential group. It
charges a register's clock pin with the one conditional internal-power group
of the Liberty that applies, and OpenROAD adds the group without a condition
as well. For an idle ``sg13g2_sdfrbpq_1`` (``cfg_addr_q[2]``, 0.047 ns of
clock slew), the tables give 3.19 uW for the group that applies and 3.24 uW for the
unconditional one. The router's timer reports 3.20 uW, OpenROAD 6.44 uW. The
glitch shares of the two timers agree within 0.6 points, so the comparison of
2.1 with 2.2 holds in either, as long as both releases are read in the same
one.

Input delay
-----------

With the inputs 0.3 ns after the edge at the clock pin (``make timed-power
TIMED_INPUT_DELAY=0.3``), the replay without delays passed, and the timed replay failed in all 1,041 samples of the
window. Its timing checks listed 2,589 setup violations at the registers of
``u_ref_port`` (``wdata_q``, ``addr_q``) while the reference was written, so
the reference memory held other data by the batch. At 0.3 ns the inputs
change before the slice's registers see the edge, which lies outside the
port budgets. The 1.1 ns above keeps every check.

Seen to fail
------------

=================================  =============================================
bad input                          result
=================================  =============================================
inputs made one cycle late         REPLAY FAIL 121 of 1041 cycles differ
``_14510_`` made an AND gate       REPLAY FAIL 1041 of 1041 cycles differ
layout folder without a layout     ``timed-power: ...final.def not found``, exit 2
SDF read without its delays        ``only 2113 instants in a run with delays``
the simulator's own scope names    ``54817 pins annotated from the dump and 13549 not``
=================================  =============================================

The first two are the cases of ``make timed-power-check``, each of which
stopped ``make timed-power`` at its replay, before any power was computed.
The third is ``make timed-power TIMED_BUILD=/tmp/empty_build``. The last two
ran ``scripts/power/vcd_scopes.py`` and ``scripts/power/power_table.py`` by
hand on the dumps of a trial over cycles 19,000 to 20,000, one from an SDF
without typical values and one whose scope names had not been escaped.

Times
-----

Wall times of the 2.1 run, the simulations on two threads each:

=================================  =========
step                               time (s)
=================================  =========
bench build, with the monitor      25.1
workload run, recorded             1.8
pass window                        0.6
SDF                                1.3
replay without delays              12.0
timed replay                       243.2
dump names                         12.6
power, router's timer, both        38.1
power, OpenROAD, both              53.0
whole target, bench built          365
=================================  =========

The timed replay runs from reset, 133,962 cycles at 1.8 ms each, and needs no
shortcut to the window at this size. ``make timed-power-check`` took 29 s.
The dumps take 88 MB without delays and 276 MB with them.

Not covered
-----------

- One pass of slice 0. The other 23 passes and the other three slices were
  not replayed, and the figures are not averaged over the batch.
- The typical corner alone, with the interconnect delays that the timer
  derives from the extraction, and no crosstalk.
- Every transition in the timed dump is charged the full energy of the
  cell's tables. Which short pulses reach the dump depends on the
  simulator's pulse handling, and no figure was checked in circuit
  simulation.
- The arcs from asynchronous resets and from tied pins are written with zero
  delay. Neither switches in the window.
- ``scan_out`` is not compared, because the RTL drives it with 0.
- Release 2.2 has not been run. The same command takes its build folder as
  ``TIMED_BUILD``.
