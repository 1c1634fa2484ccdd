Power recovery and full pass of Release 2.2
===========================================

Release 2.2 keeps the function, ports, register map, testbench and 150 MHz
grade of Release 2.1 and brings the top's workload power from 147.955 mW
(release build of 553d42d) to the specification's goal of 140.0 mW or less.
The levers were ranked on the power table of the 2.1 release build (run
record Power table of Release 2.1), made one commit each, and measured with
the sign-off command's power check on a layout of each change. The RTL froze
at 16e0438, both outlines were set again at 22fb75a, and the full pass ran
from a clean clone of 22fb75a with an empty build folder.

Levers
------

Each lever was measured alone on a layout of the 2.1 sources with that
change, with ``signoff run signoff/caf_slice.toml --only power`` and the
top's power run. The top's run counts a slice only after a whole slice run,
so the top figures of a single lever are the top's own logic plus four
times the slice's figure, except for the lanes and rotator together, whose
slice had a whole run.

=====  ========================================  =======  ============  ==============  =================
lever  change (commit)                           slice    slice change  top             top change
=====  ========================================  =======  ============  ==============  =================
a      gates for the idle BIST logic (e6ef273)   27.100   -2.720        133.31 (sum)    -14.65
b      ``mac_lane`` sums of products (6de5f40)   27.333   -2.487        about 138.0     about -9.9
c      ``doppler_rot`` sums of products          28.569   -1.251        about 143.0     about -5.0
       (8151b23)
b, c   both                                      26.547   -3.273        135.105         -12.85
d      gates for holding registers (16e0438)     28.955   -0.865        143.55 (sum)    -4.40
all    frozen RTL, full pass of 22fb75a          23.520   -6.300        119.314         -28.64
=====  ========================================  =======  ============  ==============  =================

Figures in mW at zero delay. The 2.1 slice reads 29.820 mW. Layouts of
single levers move the clock tree by up to about 0.5 mW a slice from layout
to layout, so the gains of b and c do not add (3.74 mW alone against 3.27
together). The BIST gates gained more than the table's 12.96 mW estimate,
mostly in the clock trees that no longer reach the engines; the holding
registers gained 4.40 mW against 2.23 mW, about half of it in the
repair and clock buffers of those layouts.

In the rotator the round stage reads bits 17 to 7 of each registered sum,
so synthesis drops the other 8 flip-flops of each sum: lever c removes 50
flip-flops a slice, not 34.

Two levers of the plan were not made. Replacing or merging gates that clock
in nearly every cycle (e) is worth 0.42 mW at the top by the table, and at
the top each replacement costs more than it saves. Clustering gated
flip-flops under their gate in placement (f) is worth at most 0.88 mW by
the table, if every gated subtree reached the best quarter's wire per sink.
The goal is met by 20.7 mW without either, and both would change placement
after the freeze. The channelizer has no lever (review P5).

The table also showed 4.32 mW in registers behind closed gates whose
``D`` inputs still toggle (``u_result_hold`` and the CIC's comb stages). It
is not a lever of the plan and was left for a later release.

Timed power of one slice
------------------------

``make timed-power`` replays slice 0's ports of pass 12 of the workload
(1,040 cycles) into the routed slice, once with the typical corner's SDF and
once without delays, checks the slice's outputs against the RTL run in every
cycle of the window, and computes both powers on the sign-off run's typical
parasitics (run record Timed power of one slice). Figures from OpenROAD,
which the sign-off power check runs:

==========================  ============  ============  ============  =====================
slice                       zero delay    timed         glitch share  timed: lanes, rotator
==========================  ============  ============  ============  =====================
2.1 (release build)         30.005        38.822        22.7%         19.28, 2.81
levers b and c              26.704        34.905        23.5%         19.28, 2.77
2.2, frozen (22fb75a)       23.628        32.020        26.2%         19.47, 2.87
==========================  ============  ============  ============  =====================

Figures in mW for the one pass. The lanes and the rotator keep their gain
with their glitches charged: the slice with both changes is 3.92 mW lower
timed against 3.30 mW at zero delay. The glitch share of the lanes rose
from 33.8% to 36.2%, and the frozen slice is 6.80 mW lower than 2.1 timed,
against 6.38 mW at zero delay. The router's timer reads every figure lower
(28.405 mW timed for the frozen slice, 25.7% glitches) because it charges a
flip-flop's clock pin with one Liberty group where OpenROAD adds two. The
top's own logic was not simulated with delays.

The sign-off power of the workload is at zero delay. At the frozen slice's
timed-to-zero ratio of 1.36, IR and EM scale to 1.36 times the sign-off
figure, above the 1.25 times at which they are checked; both stay far inside
their limits at that scale (below).

Outlines
--------

The frozen RTL synthesizes to 409,692 um2 of slice cells and memories.
At 52% in whole rows of 3.78 um at 2.0's width with the rails' 0.42 um
inset, the slice is 904.80 x 874.02 um (230 rows in its core) against 904.80 x 911.82 um
in 2.1, and its core holds the netlist at 52.25%. The top keeps the slices'
row at 20.16 um above its south edge and its 20.16 um channels. A layout
with the new slice needed 101 strip rows at 55% of its placed cells outside
the memories and halos, and at 101 rows the outermost full TopMetal2 straps
of both supplies lie within 50 um of the north edge, where the taps go (so
they do from 98 to 104 rows, and at 105 the VSS strap falls outside that
band), so the top is 3,760.32 x
1,278.48 um against 3,760.32 x 1,327.62 um.

=====  =========================  ===========  =========================  ===========
level  2.1 outline                um2          2.2 outline                um2
=====  =========================  ===========  =========================  ===========
slice  904.80 x 911.82 um         825,015      904.80 x 874.02 um         790,813
top    3,760.32 x 1,327.62 um     4,992,276    3,760.32 x 1,278.48 um     4,807,494
=====  =========================  ===========  =========================  ===========

The SRAM places and the grid follow the outline through their queries. The
channel pins now start 183.12 um below the north edge, 13.94 um under the
reference memory's halo as in 2.1; at their 2.1 height they ran into the
memory's edge and the floorplan check failed on their order. The slice's
spare grid pitch went from 185 to 170 um, which places 26 clusters (338
cells, 1.75% of the slice's placed cells) where 185 um placed 17 in the
smaller outline. The specification's die-area goals are 2.1's until they
move to these outlines, so both are listed in ``signoff/pending``.

The full pass
-------------

``make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--record`` in a clean clone of
22fb75a with an empty build folder and an empty HOME took 58 min 54 s::

  step slice-layout end 19:12:02 seconds 38 exit 0
  step slice-equivalence end 19:12:47 seconds 45 exit 0
  step caf_slice end 19:28:32 seconds 945 exit 2
  step top-layout end 19:30:26 seconds 114 exit 0
  step top-equivalence end 19:30:39 seconds 13 exit 0
  step kluang_caf end 20:05:49 seconds 2110 exit 2
  step own-checks end 20:09:14 seconds 205 exit 0
  step own-sim-checks end 20:10:18 seconds 64 exit 0

  SIGNOFF OPEN caf_slice (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL kluang_caf (not signed off): 27 passed; failed: mutants; open: levels, goals; not applicable: frozen, rebuilt, faults, record
  fail pending/all: nothing fails under the pending row kluang_caf:mutants:all: remove the row
  goals: bench_pass_cycles 1036 (at most 1040), synth_cells 21967 (at most 24000), power_mw 119.31 (at most 140)

The top's mutant draw moved with the new text and caught 26 of 30 against
the bar of 26, so the row that listed it since 1.0 covered nothing and the
top failed on that row alone. The row went in d5e6e79, and the top's
sign-off ran again on the same layouts in the same clone, at d5e6e79,
with ``make signoff-kluang_caf SIGNOFF_RUN_FLAGS=--record`` (33 min 15 s),
and ``make own-checks`` and ``make reports`` after it::

  SIGNOFF OPEN kluang_caf (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record

Both levels are open on
the die-area goal alone, and the top's ``levels`` item is open because the
slice's run is. The top counts each slice with the 23.52 mW of the slice's
own run.

================================  ==============================  ==============================
figure                            2.1 (release build of 553d42d)  2.2 (full pass of 22fb75a)
================================  ==============================  ==============================
power, workload window            147.955 mW                      119.314 mW (goal 140.0)
slice, each                       29.820 mW                       23.520 mW
slice clock, sequential,          6.305, 13.660, 8.909, 0.946     4.205, 9.007, 9.367, 0.941
combinational, SRAMs
top's own clock, sequential,      6.078, 12.536, 7.584, 2.476     5.355, 10.360, 7.040, 2.479
combinational, SRAMs
top synthesized cells             22,080                          21,967 (goal 24,000)
slice synthesized cells           16,451                          15,740
cells over all levels             84,839                          82,882
slice die                         904.80 x 911.82 um              904.80 x 874.02 um
top die                           3,760.32 x 1,327.62 um          3,760.32 x 1,278.48 um
setup, slow, func and bist        slice +0.829, top +0.519 ns,    slice +0.636, top +0.275 ns,
                                  flat +0.445 ns                  flat +0.197 ns
hold, fast                        slice +0.071, top +0.084 ns,    slice +0.064, top +0.074 ns,
                                  flat +0.084 ns                  flat +0.095 ns
shift setup, slow                 top +3.990 ns                   flat +3.907 ns
static IR at 1x                   slice 0.093 / 0.098%,           slice 0.076 / 0.081%,
                                  top 0.460 / 0.314%              top 0.311 / 0.243%
EM at 1.25x, worst                21.5% (TopMetal1)               20.5% (Metal1 VDD, top)
clock-path slew, worst            top 0.245, slice 0.163 ns       top 0.244, slice 0.195 ns
coverage lines / branches         slice 99.37 / 99.28%,           slice 99.38 / 99.06%,
                                  top 98.98 / 98.37%              top 99.00 / 98.34%
mutants                           slice 27 of 30, top 24 of 30    slice 26 of 30, top 26 of 30
RTL check, random compare points  slice 392 of 6,999, top 63 of   slice 226 of 6,237, top 63 of
                                  16,211                          16,211
bench runs' CPU time              slice 47.2 s, top 44.9 s        slice 64 s, top 62 s
================================  ==============================  ==============================

The figures of 2.2 are from runs S2 (the slice's sign-off in the pass), T2
(the top's rerun), the own checks and own simulation checks of
the pass, and ``make reports`` in the pass's clone. IR is the static drop
per rail, VDD / VSS. The static drop of both levels together at 1.25 times
the workload is 0.48% on VDD and 0.41% on VSS, against 2% a rail. The
report excerpts are in ``runs/reports/full_pass_2_2/`` (``make reports
REPORTS=runs/reports/full_pass_2_2 REPORT_COMMIT=22fb75a`` in the pass's
clone, whose only uncommitted file was the recorded ``runs/signoff.csv``),
and the pictures of the final layouts are
``runs/images/full_pass_2_2_kluang_caf.png`` and ``_caf_slice.png``. Every own check passed (17 of 17): flat timing
in every mode, EM at 1.25 times, trunks, taps (five of each supply
alternating on both edges, at 2.1's places along the edges), TopMetal2
spacing (5.00 um), clock skew and slew, floorplan, feedthrough, utilization
and the slice's feed points. The own simulation checks passed on the final
netlists: scan (4 and 23 chains), memory BIST of all 11 SRAMs at 150 MHz,
the 11 MBIST fault runs and both wrong runs, the four-state reset (870
samples), the abort run and the power-shift check.

The slice's RTL check leaves 226 of its 6,237 compare points, the lanes'
and rotator's sum bits, to 20,000 random cycles (392 of 6,999 in 2.1, the
product bits); a whole slice run on the same netlist in the lever trial gave
212, so the count moves from run to run. The top's 63 of 16,211 (27 FIR
product bits, 28 mixer outputs and 8 bits of the power unit's product) are
unchanged. The equivalence check proves both final netlists in full.

New mutant survivors
--------------------

The testbench is locked, so no test can be added, and both draws pass, so
no row lists them. Against the draws of the 2.1 release build, each draw
has one survivor of a new kind:

- slice, ``u_bist.selected[0]`` stuck at 1: the run selection, behind its
  own gate since lever a, matters only when an SRAM fails, and the bench's
  MBIST run has no failing SRAM. The gate-level MBIST fault runs of ``make
  own-sim-checks`` fail each SRAM alone with the other selected, on the
  final netlists.
- top, a slice's ``cfg_we_q`` stuck at 1 in the condition of its channel
  write: since lever d the slice's configuration address and data registers
  hold the last write, so the stuck strobe repeats a channel write only when
  the last write was that one, and writes the value that the register
  already holds. The 2.1 slice draw had the same mutant in the delay write.

The other survivors are of the kinds that 2.1's draws had: registers with
their reset removed, ``mark_done`` inverted, ``test_mode`` stuck at 0 at a
gate's test pin, two march engine conditions that change only the cycles of
a failing compare, the slice's reset synchronizer, the reference port's
block, ``cmd_pass_q`` in the BIST accept, and a slice's ``rover_index`` and
reference issue window seen through the top.

Path classes and the collide margin
-----------------------------------

``make path-classes PATH_STAGES="3_place 4_clock final"`` ran on a build of
22fb75a whose layouts equal the pass's byte for byte. On the routed layouts
with the flow's extraction the worst setup is the slice's rotator into a
lane's sum register (+0.705 ns) and the top's mixer (+0.197 ns), and the
worst hold is +0.093 ns (a slice's channel input) and +0.095 ns (the AHB
write data). Every class of both levels met at every stage from the clock
trees on; at placement, before hold repair, the SRAM input classes showed
hold up to -0.259 ns, as in 2.1.

``make collide-margin`` on the frozen RTL (run record Collide margin):
63 / 21 / 292 cycles at 6.666 ns and 58 / 9 / 277 at 8.333 ns for the last
refusal before the end of the run, the first accepted write after it, and
that write's arrival at a slice after the last pass read. The bench passes
a copy where ``RUN_BUSY`` falls 88 cycles early at 8.333 ns, which only the
monitor catches; this is a weakness of the bench, listed.

Not run or open
---------------

- The die-area goals of both levels, until they move to the 2.2 outlines.
- The bench's runs take 62 to 64 s of CPU in all against the 40 s guidance
  (44.9 to 47.2 s in 2.1). The new gates add to the simulator's clock-gate
  handling.
- The top's own logic was not simulated with delays, so its glitch share is
  not known; the slice's is 26.2% in one pass.
- Not run in this part: the hand-off views, spare lists and trials,
  density, the stricter antenna deck, the memory BIST read timing from the
  BIST clock pin, and the flow-to-sign-off endpoint compare, which belong to
  the release.
- ``make march-engine-proof`` proves with PDR and no depth bound that every
  port of the gated march engine equals that of the 2.1 engine at the
  design's three sizes (256x64 and 256x32 single-port, 512x32 two-port), with
  reset and start at any rising edge and ``test_mode`` at 0. It passed in
  26 s of wall time on b8606b6 (23, 7 and 17 s a size, two jobs at a time),
  and ``make march-engine-proof-check`` (44 s) fails the same proof on a
  copy whose gate opens on ``busy`` alone. That copy differs only after a
  whole march, 5,600 solver steps or more at the design's sizes, and PDR
  reached 200 to 290 frames in the first minute of a trial there, slowing,
  so the trial was stopped and the check runs at 2 address bits, where the
  current engine passes and the copy fails at every size. The engine's two
  concurrent assertions are left to simulation, because the proof's reader
  does not take them, and ``test_mode`` at 1 is not proved.
