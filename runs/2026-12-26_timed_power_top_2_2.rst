Timed power of the 2.2 top
==========================

The top's own logic (channelizer, register file, AHB slave and bridge, TAP,
MBIST controller, batch sequencer, map writer, power unit, peak logic and the
three SRAMs) takes about 25 mW of the 119.3 mW sign-off figure. Sign-off
counts its activity in a run without cell delays, so glitches cost nothing
there. This record replays the top's pins over one pass of the workload into
the routed top, once with the typical corner's delays and once without, and
compares the power of both. The slice's own timed figure comes from ``make
timed-power`` on the same layouts.

Commands, at 0d1240b with the files of this record, on the layouts of
``/var/cache/kluang-caf/build-t7`` (read only; ``kluang_caf/final.v``
949e4074, ``caf_slice/final.v`` fbb8d58d, the first eight digits of each
SHA-256)::

    make timed-power TIMED_BUILD=/var/cache/kluang-caf/build-t7 TIMED_OUT=build/timed_power
    make timed-power-top TOP_TIMED_BUILD=/var/cache/kluang-caf/build-t7 TOP_TIMED_SLICE_OUT=build/timed_power
    make timed-power-top-check TOP_TIMED_BUILD=/var/cache/kluang-caf/build-t7

The build folder holds no sign-off run, so the parasitics are the flow's own
``kluang_caf/final_typ.spef`` and ``caf_slice/final_typ.spef``.

Method
------

The bench of ``tb/`` is built in Verilator as ``make bench`` builds it, with
two monitors bound into it. ``tests/power/top_stimulus.sv`` is bound into
``kluang_caf`` and writes every change of an input pin with its time in ps,
the clocks among them, and the bus outputs and ``irq`` at every rising edge
of ``clk_fab`` and ``tdo`` at every rising edge of ``tck``.
``tests/power/slice_stimulus.sv``, given the scope ``*``, writes the ports
of each of the four slices at every rising edge of ``clk_core``. The workload
run at 6.666 ns passes and ends at 1,050.7 us.

``scripts/power/top_replay.py`` turns the record into one list of events.
The pins, clocks included, are driven at their recorded instants, so no
clock is regenerated and ``clk_fab``, ``clk_adc`` and ``tck`` keep their
recorded phases to ``clk_core``. ``ahb_hready`` is tied to ``ahb_hreadyout``,
as in the bench. The bench drives its pins at the ``clk_core`` edges ahead of
the edge in the same instant, so a reset taken at a rising edge by a
``clk_core`` synchronizer is seen at that edge. The 10 reset changes that
fall on a rising ``clk_core`` edge are replayed at the falling edge before it
instead. Every other change must lie 1.0 ns or more from a rising edge of
each clock that takes it, which is above the clocks' arrival at the top's
registers at the typical corner:

========  ==================================  ================================
clock     arrival at the registers (ns)       closest pin change (ns)
========  ==================================  ================================
clk_core  0.48 (slice pins) to 1.53           resets only, moved as above
clk_fab   0.50 to 0.52                        1.001 after (bus pins)
clk_adc   0.60 to 0.62                        20.345 (ADC pins)
tck       0.33 to 0.35                        JTAG pins and tck idle
========  ==================================  ================================

The window is slice 0's pass 12, as in the slice's record, from cycle
132,922 to 133,962 (886,060.152 to 892,992.792 ns of the bench). Both
replays dump the window from 0.1 ns before its first edge to 0.1 ns before
its last, 1,040 periods.

The router's timer writes the typical SDF of ``final.def``
(``scripts/power/top_sdf.tcl``) with the typical Liberty of the cells, the
SRAMs and the slice's typical view, the four clocks with their routed trees
and the top's port drivers and loads. The simulator replays the events into
``kluang_caf/final.v`` with the kit's cell and SRAM models and the slices as
their RTL. The timed run annotates all 29,454 cells and times the slices at
their pins from the view's arcs::

    cells 29454/29454 matched; IOPATH 108506 (108010 applied); INTERCONNECT/PORT 77984 (77925 applied);
    TIMINGCHECK 90727 (90727 applied); macro shells: 4/4 matched (IOPATH 496 applied, TIMINGCHECK 1520)

Both replays are checked in every cycle of the window:

=============================================  ===========  ==================
check                                          count        at
=============================================  ===========  ==================
hreadyout, hresp, hrdata, irq                  416          0.1 ns before each
                                                            clk_fab edge
110 input ports of each slice (all but         4 x 1,040    each edge at the
scan_in, which the netlist's chains drive)                  slice's clock pin
tdo                                            0            tck idle
=============================================  ===========  ==================

The slice ports cover what the top's own logic delivers to the slices every
cycle: the channelizer's words, the configuration and reference writes and
the pass commands.

Crossings
---------

The first timed replay, with the comparison exact in every cycle, differed
in one of 4,576 checks::

    MISMATCH clk_fab at 891752.862 ns: hreadyout, hresp, hrdata, irq 40001e030, recorded 00001e030

The status read whose address phase ends at 891,686.298 ns ends one
``clk_fab`` cycle early. The ``clk_core`` edge at 891,686.256 ns comes
0.042 ns before the ``clk_fab`` edge that toggles the bridge's request, so
the RTL run takes the toggle one edge later. In the routed top the toggle
reaches ``u_request_sync/stage1`` at 0.773 ns and the clock at 1.461 ns, and
that edge takes it. A trial with each clock driven ahead by its mean arrival
at the registers (1.444, 0.511, 0.605 and 0.454 ns) moved the error to the
other side: 2 bus checks and 128 slice edges differed, the channelizer's
words a cycle late, because the ADC write pointer reaches its synchronizer
0.87 ns after its clock and that clock reaches the synchronizer at
1.479 ns. No choice of phases makes every synchronizer resolve as the RTL
run's, so the check now takes a bounded slip. A bus check that equals the
recorded word of the clock edge before or after, or a slice edge whose
``ch_in_valid`` and ``ch_in_data`` equal those of the edge before or after
with every other port equal, counts as a slip. A replay passes with at most
one slip for every two transfers that end in the window (1 of 3) and one
slipped slice edge for every channel word (228). A register too many or too
few on either path would slip every transfer and word.

The timed replay reports its timing checks and leaves the registers as they
are. From the first release of the resets on (302,070 ps), no check fails at
the top's own cells other than the first stages of the synchronizers (15 at
the request, 1 at the acknowledge, 171 at the ADC write pointer). The
58,532 hold rows inside the slices are the SRAMs of the RTL slices, whose
inputs change at their clock edge without delays. The 28 rows before the
release come from the unknown start.

Results
-------

Both replays passed::

    replay zero: clk_fab, 416 compared, 0 mismatches, 0 slips; slice, 4160 compared, 0 mismatches, 0 slips
    replay timed: clk_fab, 416 compared, 0 mismatches, 1 slips; slice, 4160 compared, 0 mismatches, 0 slips
    timing-check violations in the timed replay from 302070 ps: 0, and 58719 at synchronizers and inside the slices
    vcd_scopes: build/timed_power_top/zero.vcd, 19031 scopes renamed, 3253 instants and 12437094 changes over 1040 cycles
    vcd_scopes: build/timed_power_top/timed.vcd, 19031 scopes renamed, 3177510 instants and 40904579 changes over 1040 cycles

The slip is the status read described above. Power of the top's own cells
over the pass, with the glitch share as the timed figure less the figure
without delays, over the timed figure (mW):

==============================  ======  ======  ======  ========  ========  ========
group                           router  router  router  OpenROAD  OpenROAD  OpenROAD
                                zero    timed   share   zero      timed     share
==============================  ======  ======  ======  ========  ========  ========
total                           21.674  31.324  30.8%   25.788    38.836    33.6%
clock                           5.766   5.772   0.1%    5.778     5.786     0.2%
sequential                      6.357   10.041  36.7%   10.457    17.494    40.2%
combinational                   7.053   13.014  45.8%   7.078     13.080    45.9%
macro                           2.498   2.497   0.0%    2.476     2.475     0.0%
channelizer, ``u_channelizer``  11.901  21.502  44.7%   14.784    27.766    46.8%
the rest                        9.773   9.822   0.5%    11.004    11.070    0.6%
==============================  ======  ======  ======  ========  ========  ========

Every pin of the top's cells is annotated from each dump (108,961 in the
router's timer, 109,367 in OpenROAD, none left). The four slice instances
count with the switching power of the top's nets that they drive (6 uW).
Cells are placed in units as for the slice: by the first component of their
name, else by the registers they feed. The channelizer holds 17,020 cells.
The rest includes 2,650 cells that feed no unit's logic, most of them the
clock tree's buffers (5.496 mW, no glitch), and ``u_fir_hist`` (2.304 mW).
Outside the channelizer only the power unit glitches noticeably, 0.194 to
0.258 mW in OpenROAD. Of the 13.05 mW of
glitch power in OpenROAD, 12.98 mW is the channelizer's. By group, 7.04 mW
lands in the sequential group, at the registers' data pins, and 6.00 mW in
the combinational logic.

Chip
----

The chip's figure over the pass is the top's own logic plus four times the
slice's, from ``build/timed_power`` (``make timed-power`` on the same
layouts, slice 0's pass 12, replay passed in all 1,041 samples):

================  ========  ========  ======
mW                zero      timed     share
================  ========  ========  ======
top, OpenROAD     25.788    38.836    33.6%
slice, OpenROAD   23.457    31.788    26.2%
chip, OpenROAD    119.616   165.988   27.9%
chip, router      105.366   144.208   26.9%
================  ========  ========  ======

Without delays the chip reads 119.616 mW in OpenROAD, 0.3 mW from the
sign-off figure of 119.314 mW over the whole batch window. With the typical
delays it reads 165.988 mW, above the specification's goal of 140.0 mW,
which sign-off judges on the activity without delays. The top adds 13.05 mW
of glitch power and the four slices 33.32 mW.

Seen to fail
------------

==================================================  ===============================================
bad input                                           result
==================================================  ===============================================
bus and ADC pins one period of their clock late     REPLAY FAIL 1477 of 4576 checks differ
``u_channelizer/u_cic/_04941_`` made an AND gate    REPLAY FAIL 4160 of 4576 checks differ
a channel slip above the limit (edited events)      REPLAY FAIL 0 bus and 1 channel slips, above the 0 and 0 allowed
==================================================  ===============================================

The first two are the cases of ``make timed-power-top-check`` (242 s), each
of which stopped ``make timed-power-top`` at its replay without delays. The
third ran the replay without delays by hand on a copy of the events with one
slice edge's recorded channel word taken from the next edge and both limits
set to 0; with its limit at 2 the same replay passed with 1 slip.

Times
-----

Wall times, the simulations on two threads, on a machine that other work
kept at a load of about 10 of 15 cores:

==================================  =========
step                                time (s)
==================================  =========
bench build, with both monitors     20.6
workload run, recorded              3.3
SDF                                 2.7
pass window and events              12.1
replay without delays               73.0
timed replay                        1,534.9
dump names                          13.6
power, router's timer, both         42.3
power, OpenROAD, both               88.8
whole target, bench built           1,774
``make timed-power``, slice         276
==================================  =========

The bench build and the recording come from the first run of the target;
the last run found both up to date. The timed replay runs from reset,
133,962 cycles of ``clk_core`` at 11.5 ms each (87 cycles per second), and
finished within the hour, so no shortcut to the window was needed. A trial
of the first 60 us took 78 s with its compile. Without delays the replay
takes 73 s, of which all but 9 s is the dump. The dumps take 71 MB without
delays and 248 MB with them.

On the release layouts
----------------------

The top was laid out again after these runs (c2a87e7: the write stages held
in their regions through repair, and the clock trunks that could not be
widened routed again), and the slice is unchanged. Both targets ran again
at 415a12d on the release build of 2e167d7 (run record Release 2.2), with
the sign-off runs' typical parasitics of both levels::

    make timed-power TIMED_BUILD=/var/cache/kluang-caf/build-release22 TIMED_OUT=build/timed_power_release
    make timed-power-top TOP_TIMED_BUILD=/var/cache/kluang-caf/build-release22 TOP_TIMED_OUT=build/timed_power_top_release TOP_TIMED_SLICE_OUT=build/timed_power_release

Both replays passed: 4,576 checks equal to the recorded run without delays,
and with delays one status read a ``clk_fab`` cycle early at 891,752.862 ns,
the one slip of the earlier run. No timing check of the top's own cells
failed from the first reset release on. In mW over the pass:

==========================  =======  =======  ======  ========  ========  ======
group                       router   router   share   OpenROAD  OpenROAD  share
                            zero     timed            zero      timed
==========================  =======  =======  ======  ========  ========  ======
top's own logic             21.833   33.435   34.7%   25.958    41.443    37.4%
channelizer                 12.437   23.987   48.1%   15.330    30.744    50.1%
other units of the top      9.396    9.448    0.5%    10.628    10.699    0.7%
slice                       20.698   27.920   25.9%   23.233    31.489    26.2%
chip, top and four slices   104.625  145.115  27.9%   118.890   167.399   29.0%
==========================  =======  =======  ======  ========  ========  ======

The chip reads 118.890 mW at zero delay against 118.212 mW at sign-off over
the whole batch window, and 167.399 mW with delays, 1.41 times as much and
above the specification's 140.0 mW goal, which sign-off judges at zero delay.
The channelizer holds 15.41 of the top's 15.49 mW of glitch power, 8.0 mW of
it at the registers' data pins. The timed replay took 1,828 s from reset and
the whole target 2,145 s.

Not covered
-----------

- One pass of the batch. The other passes, the capture and the peak
  refinement after the last pass were not replayed.
- The slices ran as RTL, timed only at their pins, so the slice's own
  glitches are taken from slice 0's separate replay, and the four slices are
  counted alike.
- ``tck`` does not run in the workload, so no ``tdo`` check was made and the
  TAP's power is its leakage and clock idle.
- The typical corner alone, without crossing noise. Every transition in the
  timed dump is charged the full energy of the cell's tables, and which short
  pulses reach the dump depends on the simulator's pulse handling.
- The channelizer's own units (CIC, FIR, mixer, ADC crossing) are not split,
  because the table groups cells by the first component of their names.
- ``scan_out`` and the slices' ``scan_in`` are not compared, because the RTL
  leaves the chains out.
