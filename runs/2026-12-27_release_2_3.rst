Release 2.3
===========

Release 2.3 is commit 4508fab. It mends seven defects of the Release 2.2 top
that were found at its ports (0e4408d, with 5553f30 in the synthesis script),
adds a testbench run for each of the first six and three runs for mutants
that the bench let survive, routes clock trunks clear of supply shapes
(6224167), and records the new top's figures. The slice is that of 2.2 byte
for byte. A clean clone of 4508fab was made with ``build/`` a link to an
empty folder and with an empty HOME, and built and judged there with 8
threads for the flow and ``-j 8`` for the sign-off command::

  make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release
  make handoff THREADS=8 HANDOFF_JOBS=4
  make handoff-wrapper
  make handoff-sums HANDOFF=build/handoff
  make reports REPORT_COMMIT=4508fab
  make pictures
  make congestion-map CONGESTION_IMAGE=build/congestion_kluang_caf.png
  make spare-lists
  make path-classes PATH_STAGES="3_place 4_clock final" THREADS=8
  make bist-read-timing
  make endpoint-compare
  make spare-trial THREADS=8

``make signoff`` took 43 min 14 s and exits 0. ``make reports`` stopped at
once on the names of the added simulation checks, whose logs it does not
read, and ran again in the same clone with the report target of 96d68bb,
which leaves them out; its excerpts therefore name the working tree as
changed. CI (``.ci/run``) ran from another clean clone of 4508fab with an
empty HOME at the same time and passed in 16 min 58 s. Times are UTC,
2026-12-27.

=====================================================  ========  ======  ==========================================
step                                                   start     time    verdict
=====================================================  ========  ======  ==========================================
``make slice``, synthesis to GDS and views             13:08:52  43 s    every stage file as in 2.2's release
slice final-netlist equivalence                        13:09:35  49 s    both jobs EQUIVALENT
``signoff run signoff/caf_slice.toml --release``       13:10:24  851 s   SIGNOFF PASS, 30 passed
``make top``                                           13:24:35  118 s   final files as in the build of 6224167
top final-netlist equivalence                          13:26:33  14 s    both jobs EQUIVALENT
``signoff run signoff/kluang_caf.toml --release``      13:26:47  1078 s  SIGNOFF PASS, 31 passed
``make own-checks``                                    13:44:45  230 s   17 run, all pass
``make own-sim-checks``                                13:48:35  210 s   all pass, the added runs and their check
                                                                         against 47c9e48 included
``make handoff``                                       13:52:20  54 s    both levels' views agree
``make handoff-wrapper``, ``handoff-sums``             13:53:14  5 s     port slacks below
``make reports``                                       13:53:19  1 s     stopped on the added checks' names; run
                                                                         again with the target of 96d68bb
``make pictures``, ``congestion-map``                  13:53:20  6 s     pictures under ``doc/images/`` and
                                                                         ``runs/images/``
``make spare-lists``                                   13:53:26  3 s     338 slice and 464 top spares, all tied
``make path-classes``                                  13:53:29  10 s    every class met at both levels
``make bist-read-timing``                              13:53:39  3 s     worst +0.785 ns, every read met
``make endpoint-compare``                              13:53:42  4 s     20 of 20 ends 0.051 to 0.125 ns apart
``make spare-trial``                                   13:53:46  255 s   SIGNOFF PARTIAL at both levels, frozen,
                                                                         routing and antenna pass
=====================================================  ========  ======  ==========================================

Both runs end in SIGNOFF PASS::

  SIGNOFF PASS caf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kluang_caf: 31 passed; not applicable: frozen, rebuilt, faults

The slice's layout, netlist and views equal those of the 2.2 release build
(final.def 73bf4eab, final.gds 3a28bb08, final.v fbb8d58d), and its run
passes as in 2.2. The top's final files equal, byte for byte, those of the
build of 6224167 on which the record figures, the kit's extra DRC rules and
the timed power below were measured (final.def f31a8529, final.gds
6010a171, final.v ddbebdac). The ``record`` item of both runs compares every
main figure with ``runs/signoff.csv`` of 4508fab and passes.

Defects of Release 2.2
----------------------

Seven defects of the top were found at its ports against the specification
and the interface document. The RTL and constraints were mended in one
change (0e4408d, with the synthesis script keeping ``reset_cross`` whole at
5553f30), and each of the first six got a testbench run (501ab9c) that fails
on the Release 2.2 RTL (47c9e48) and passes on the mended RTL at 6.666 and
8.333 ns, in Verilator and in the four-state simulator. The runs fail on
47c9e48 with these lines, at 6.666 ns (8.333 ns gives the same lines):

======================  =============================================================
run                     first line on 47c9e48
======================  =============================================================
fabric_reset_exit       read of CTRL with its address phase on clk_fab edge 3 after
                        rst_fab_n rose: OKAY with 0x00000000 after 3 wait states,
                        expected OKAY with 0x00000002 after at least one
fabric_reset_reference  6 of 6 map words of slice 1 do not fit the reference, and all
                        fit it with half-word 0 written as 0
capture_chan_en         capture across CHAN_EN cleared and set again ended with STATUS
                        0x0000f00a, expected CAPTURE_ERROR without CAPTURE_DONE or
                        CAPTURE_VALID
flush_mark              capture still busy 1028 instants after an ADC reset in the
                        cycle of its marked channel-0 word, STATUS 0x0000f001
doppler_row             DOPPLER_START written during row 1: row 2, 24 of 24 map words
                        do not fit PASS_FREQ 0x7e01 and first delay 100
reset_skew              fabric reset alone after a write of CMD 0x5, acknowledge
                        cleared last: STATUS 0x0000f000, the capture of that write no
                        longer busy
======================  =============================================================

AHB slave after a fabric reset. The slave waited in a warm-up state for four
``clk_fab`` cycles after its synchronizer released it, with ``hreadyout`` low
and no address phase registered, so on a bus whose HREADY came from another
slave an address phase on the third to fifth edge was lost and its data
phase then ended OKAY with no data. The reset state is now IDLE. A transfer
taken before the bridge half is up waits in the state that already held a
transfer for a core in reset, and the bridge half is released with the
slave, one edge before it reports itself up.

Reference write and fabric reset. The register file loaded the reference
address and data when the slice was ready, from the bridge's held fields,
which a fabric reset cleared in between, so half-word 0 of the slice was
written with 0. Both are now taken in the cycle that accepts the write. The
map reads already took their address at acceptance, and no other core-side
user reads the held fields later.

Capture across ``CTRL.CHAN_EN``. The batch sequencer failed a capture on the
ADC flush alone. The channelizer's clear in the first cycle of an enable now
fails it too, so a capture across a disable and an enable ends with
``CAPTURE_ERROR``. The same clear follows an MBIST run, which cannot overlap
a capture.

ADC reset after the marked word. The mark state survived a flush, but the
output register did not, so a flush in the cycle after the marked channel-0
word was taken removed that word and the slices of channel 0 waited for
ever. The output register is now cleared by the core reset alone.

Per-row Doppler frequency. ``PASS_FREQ`` was loaded from ``DOPPLER_START``
when the run was accepted and stepped at each row end. Each row now starts
at ``DOPPLER_START + r * DOPPLER_STEP`` from the registers at that moment, an
8 by 16-bit product of the row number.

Reset crossings. Each crossing half cleared both flops of its handshake from
the other domain's raw reset, asynchronously to its own clock, while the
logic that reads them stayed out of reset, so a reset tree's skew could turn
into a pulse that the other side acted on. Every half now takes the other
domain's reset through ``reset_cross``, two flops on its own clock that
assert as well as release it, and keeps only its own raw reset
asynchronous: the bridge, the TAP and MBIST update crossing, and the ADC
FIFO with the channelizer, whose core half drives the FIR history SRAM's
inputs. Because a half now learns of the other domain's reset two or three
of its edges later, the held data of each crossing lost its reset: the
bridge's request fields and response and the TAP's update fields. The first
trial showed why (``reset_sweep`` of the existing bench): an ID read cut by a
core reset ended OKAY with 0, because the response register was cleared
while the fabric side could still take it.

MBIST status bound. The status bits into the TAP were bounded to one
``tck`` period (40 ns), which would let a slow FAIL path arrive after DONE.
They are now bounded to one ``clk_core`` period, with the reason beside the
constraint, and the raw resets that enter a ``reset_cross`` on ``clk_core``
are bounded to one ``clk_core`` period with their hold cut.

Layout of the top
-----------------

The top was synthesized and laid out again on the 2.2 outline, floorplan,
pins and taps. The first layout of 0e4408d routed with 0 violations, but
``make own-checks`` failed its trunk check on one segment::

  FAIL 1 trunk segments closer than twice the minimum spacing to another net,
  nearest 0.416 um from clknet_4_1_0_clk_core to VSS on Metal5 at 2818.13 1007.80

A 0.35 um full-width run ended 0.416 um, corner to corner, from the Metal5
fill of a VSS via stack that the router tapered past, where the rule asks
0.42 um; the router flagged the same place (DRT-9801). Routing the net again
on its own gave the same wire, and making the run part of the taper left a
0.02 um notch against the via beside it. The route stage now finds every
full-width trunk run closer to a supply shape than the rule's spacing and
routes those nets again with the shapes grown by the spacing as a routing
obstruction, taken away after the route (6224167). The net then routes
clear, the router's warning is gone, and own-trunks passes with the nearest
Metal5 neighbour at 0.420 um. The slice has no such run, and its layout is
unchanged.

============================================  ==================================  ==================================
figure                                        Release 2.2 (2e167d7)               Release 2.3 (4508fab)
============================================  ==================================  ==================================
setup, slow, slice / top                      +0.657 / +0.235 ns                  +0.657 / +0.361 ns
hold, fast, slice / top                       +0.095 / +0.081 ns                  +0.095 / +0.084 ns
flat setup / hold (own-flat)                  +0.142 / +0.085 ns                  +0.297 / +0.090 ns
flat shift setup                              +3.983 ns                           +3.982 ns
power, workload window, top / slice           118.21 / 23.12 mW                   117.61 / 23.12 mW
cells after synthesis, top / slice            21,819 / 15,740                     22,265 / 15,740
placed cells, top                             --                                  32,264
wire, top                                     2.709 m                             2.612 m
static IR at 1x, top VDD / VSS                0.308 / 0.263%                      0.308 / 0.260%
EM at 1.25x, worst                            24.3% (top Metal1 VDD)              17.6% (top Metal1 VDD, and slice
                                                                                  Metal1 VSS)
clock-path slew, top / slice                  0.218 / 0.189 ns                    0.206 / 0.189 ns
strip utilization                             54.99% of 101 rows                  54.91% of 101 rows
gcell edges over adjustment, placement /      1,097 / 1,932 / 1,960               962 / 1,813 / 2,863
GR / after repair
exceptions over endpoints, top                42 over 10,770                      44 over 10,344
bench, sum of CPU times, top / slice          64 / 59 s                           60 / 62 s
mutants, top all / control                    26 of 30 / 17 of 20                 26 of 30 / 17 of 20
coverage, top lines / branches                99.00 / 98.34%                      99.00 / 98.23%
============================================  ==================================  ==================================

The top's setup rose by 0.13 ns at sign-off and 0.16 ns flat. Every gcell
edge over its adjustment still has free tracks and no layout has an
overflow. After the repair at global route the count rose from 1,960 to
2,863 edges; where the new edges lie was not mapped. The sign-off command's
RTL check now leaves 73 of the top's 16,211 compare points to random cycles
(62 in 2.2), among them bits of ``u_batch_seq.pass_freq`` behind the new
product, and the final netlists are proved EQUIVALENT in full.

Testbench
---------

The sign-off command builds the bench from the four files that
``design.json`` lists, takes at most twelve runs, and refuses a bench that
reaches inside the design; it also builds that bench against the
gate-level netlists and the mutants. The first record run failed on all of
these, so every reach into the design moved to ``tests/bench/design_probes.sv``,
which the project's own bench builds bind in (5d8a19b), and ``design.json``
keeps the twelve runs of 2.2. The nine added runs run in ``make bench``,
``make bench-added`` (both grades, both simulators) and ``make
bench-added-check`` (the six runs for the defects, each seen to fail on the
RTL of 47c9e48 with its expected line), which ``make own-sim-checks`` and
``make ci`` include. Built from the four files alone, each added run ends at
once with ``design probes missing from this build``.

Three of the added runs (1eca338) catch mutants that the twelve runs let
survive in the sign-off command's draws, each shown on a scratch copy of the
RTL with the mutation applied, at both grades and in both simulators:

==============================================  ====================  ==========================================================
survivor                                        run                   line on the mutant
==============================================  ====================  ==========================================================
``u_channelizer.u_out.mark_done`` inverted      capture_time_cycle    CAPTURE_TIME 0x00000005 in the cycle after the marked
                                                                      channel-0 word, loaded a cycle early
``u_channelizer.u_adc_reset``, ``own_rst_n``    scan_adc_reset        ADC write pointer 5 (Gray 0x7) with rst_adc_n low in scan
stuck at 1 in the scan bypass                                         mode, expected 0
``u_slice0.cfg_we_q`` never reset               slice_config_reset    CHANNEL 3 in slice 0 after the core reset, expected 0
==============================================  ====================  ==========================================================

The fourth, ``u_write_stage_west.cfg_wdata_q`` never reset, is equivalent:
its value after a reset reaches a slice only with ``cfg_we_q``, which is
reset, and the register loads again one edge before that strobe can rise.
Because the sign-off command's draw runs only the twelve runs, the three
caught mutants still survive its draw, which catches 26 of 30 at the bar of
26 as in 2.2.

Hand-off views
--------------

``make handoff`` wrote both levels' views from the release layouts, and the
agreement check passed every item. The slice's views are 2.2's; ``make
handoff-sums`` wrote the new checksums to ``doc/handoff.sha256``. ``make
handoff-wrapper`` timed the top's slow and fast models in the wrapper with
the specification's port budgets. With ideal clocks every functional
interface lies within 0.11 ns of the top's sign-off (the JTAG inputs' setup
0.011 ns below it, the AHB-Lite outputs' setup 0.107 ns above), but the
scan outputs' hold reads 0.437 ns (slow) and 0.190 ns (fast) above sign-off,
where 2.2 read 0.027 and 0.014 ns; the models were not examined further.

Spare cells and the trial change in metal alone are as in 2.2: 338 in the
slice and 464 at the top, and the trial passes frozen, routing and antenna
at both levels.

Timed power
-----------

``make timed-power`` and ``make timed-power-top`` ran on the build of
6224167, whose layouts the release build repeats byte for byte, and both
replays passed (REPLAY PASS, 4,576 checks equal to the recorded run). Over
slice 0's pass, in OpenROAD:

==================================  ===================  ===================
figure                              2.2, zero / timed    2.3, zero / timed
==================================  ===================  ===================
top's own logic                     25.958 / 41.443 mW   25.371 / 39.008 mW
glitch share, top / channelizer     37.4% / 50.1%        35.0% / 47.9%
slice                               23.233 / 31.489 mW   23.233 / 31.489 mW
chip                                118.890 / 167.399    118.303 / 164.964
chip in the router's timer, timed   145.115 mW           142.883 mW
==================================  ===================  ===================

Not run, open and weaknesses
----------------------------

- Not repeated for 2.3: the LVS of the supply netlist views (the slice's
  views are 2.2's byte for byte; the top's were not run), ``make density``
  (no fill, so every minimum still fails), the stricter antenna deck, and a
  second clean build. The kit's extra DRC rules, which a release run leaves
  out, ran clean on these layouts in the non-release sign-off runs of the
  slice (786 s, at 0e4408d) and the top (2,197 s, at 0c51f74).
- The sign-off command's bench, coverage, gate-level and mutant items see
  only the twelve runs of 2.2; the nine added runs are judged by
  ``make own-sim-checks`` and CI.
- Bench CPU time: 60 s at the top and 62 s at the slice for the twelve
  runs, against the 40 s guidance, as in 2.2.
- The chip's power with cell delays, 165.0 mW over one pass, stays above the
  140.0 mW goal, which sign-off judges at zero delay.
- A crossing half is cleared by the other domain's reset two stages after
  that reset reaches it. A toggle that the same reset clears on the far side
  reaches the half's data synchronizer through more cells, so it can at
  worst arrive at the same edge; that order is argued, not timed, since the
  constraints bound the raw reset's path only from above.
- A TAP held without ``tck`` through a ``rst_core_n`` pulse that follows an
  odd number of MBIST Update-DRs lets the core take the last update again;
  the specification rules it out by asking for every clock running during a
  reset.
- A ``CMD.CAPTURE`` decoded in the first two ``clk_core`` cycles after
  ``BIST_ACTIVE`` falls is reported failed, because the channelizer restarts
  then; the specification's Flush section says so.
- ``rst_core_n`` asserts asynchronously in the core, so a register that
  drives an SRAM input clears at any time in the cycle. The specification
  keeps the SRAM contents through a core reset; an access in flight at that
  moment was not analysed, and this release does not change it.
- The specification's FIR section still gives the 120 MHz figure of 14.6
  cycles an output (18.3 at 150 MHz); it was left as it stands.
- The ``doppler_row`` run relies on its write landing in row 1 (rows take
  about 1,040 cycles), and ``flush_mark`` prints CAPTURE_TIME without
  checking it.
