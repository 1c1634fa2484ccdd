# Kluang-CAF

Kluang-CAF is the broadcast-signal TDOA correlator of an opportunistic
positioning receiver, implemented in IHP SG13G2. It channelizes a
24.576 MS/s complex ADC stream into four channels, records a 1,024-sample
snapshot of each, correlates it against a downloaded reference capture over a
grid of Doppler and delay bins in four hardened correlator slices
(`caf_slice`), and reports the power map and an interpolated delay peak per
channel over AHB-Lite. The top level is `kluang_caf`. The current release,
2.1, runs the core clock at 150 MHz.

![kluang_caf layout, Release 2.1](doc/images/kluang_caf.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the notes for chip integration in
`doc/integration.rst`, the review of the plan in `doc/design_review.rst`, the
views handed to chip integration in `doc/handoff.rst`, and the runs that
decided something in `runs/`.

## Releases

| release | commit | grade | sign-off verdicts (`signoff run --release`) | rebuilt by |
|---|---|---|---|---|
| 1.0 | 2941a4b | 120 MHz | caf_slice PASS; kluang_caf FAIL on the mutant draw alone | `git checkout 2941a4b && make signoff` |
| 1.1 | a720d99 | 120 MHz | caf_slice PASS; kluang_caf FAIL on the mutant draw alone | `git checkout a720d99 && make signoff` |
| 1.2 | 6b5fc8a | 120 MHz | caf_slice_eco PASS; kluang_caf_eco FAIL on the mutant draw alone | `git checkout 6b5fc8a && make signoff` (rebuilds 1.1, then the change) |
| 2.0 | 3ea584b | 150 MHz | caf_slice PASS; kluang_caf FAIL on the mutant draw alone | `git checkout 3ea584b && make signoff SIGNOFF_RUN_FLAGS=--release` |
| 2.1 | 553d42d | 150 MHz | caf_slice PASS; kluang_caf FAIL on the mutant draw alone | `git checkout 553d42d && make signoff SIGNOFF_RUN_FLAGS=--release` |

Each release builds from its own commit with an empty build folder, and its
record in `runs/` gives the commands, times, verdicts and the views' sizes and
checksums (`2026-12-25_release.rst`, `2026-12-25_release_1_1.rst`,
`2026-12-25_release_1_2.rst`, `2026-12-26_release_2_0.rst`,
`2026-12-26_release_2_1.rst`). The checksums of the 2.1 views are in
`doc/handoff.sha256`. The sign-off command's `lock` item compares a checkout
with the limits that are locked today: `clk_core` at 6.666 ns in func and
bist, the slice's die area of 824,400 to 825,600 um2, and the top's goals of
at most 24,000 cells after synthesis, at most 140.0 mW (2.2's goal; 150.0 mW
for 2.1) and a die area of 4,991,600 to 4,992,900 um2. A rebuilt 1.0 to 2.1
therefore fails `lock` against them, and its other checks judge it by its
own committed limits.

## Status

**Release 2.1 is the current release.** It keeps the function, ports,
register map and 150 MHz grade of Release 2.0 with a smaller top. Its RTL is
frozen at 293c997, and the release build of 553d42d, from a clean clone with
an empty build folder, built and judged both levels with `make signoff
SIGNOFF_RUN_FLAGS=--release` in 29 minutes
(`runs/2026-12-26_release_2_1.rst`):

- **caf_slice SIGNOFF PASS**, 30 checks passed. Its layout is
  Release 2.0's, byte for byte.
- **kluang_caf SIGNOFF FAIL on the mutant draw alone**: 24 of 30 caught
  against a bar of 26, with the other 30 checks passing, the top's
  three goals (cells, power and die area) among them. The same draw is OPEN
  in a run without `--release`, and it is the one row of `signoff/pending`.
- Own checks 17 of 17, own simulation checks all passing, both final
  netlists EQUIVALENT, hand-off views of both levels agreeing.
- A second clean build of 553d42d gave every stage, final and view file of
  both levels with the release build's SHA-256.

The top is therefore not signed off. The RTL freeze moved from 0e3b799 to
293c997 for one finding: the power unit read `POWER_SHIFT` in each cycle of
a result's squaring, so a write during a run gave a map cell on neither the
old nor the new scale (review T4). What 2.1 changed against 2.0:

- Area by unit (`runs/2026-12-26_area_by_unit_2_0.rst`): synthesis keeps the
  top's units as modules and names every cell by its unit, and the
  specification gives each unit a cell budget (23,814 in all). The CIC
  updates a channel's integrators and combs in one cycle each; the mixer
  reads each half of the sine table once and forms the complex product from
  three multipliers; the FIR pre-adds tap pairs into one multiplier; the
  power unit uses one 8x8 multiplier at the pace of the collection, which
  overlaps the next pass; the peak unit shares one adder. The top
  synthesizes to 22,080 cells (27,696 at 2.0, goal 24,000).
- Seen by a host (interface document): `RUN_DONE` is set in the cycle in
  which `RUN_BUSY` falls; after the last pass the buffers swap at most 298
  cycles after the results (106 in 2.0); `POWER_SHIFT` is taken with `ROWS`
  and `COLS` when `CMD.RUN` is accepted (293c997, checked by `make
  power-shift-check`, which fails on 0e3b799); the mixer reads `NCO_FREQ_c`
  in the cycle after channel `c`'s slot, one cycle later than 2.0, so a
  write that lands in that cycle takes effect one sample sooner.
  `PASS_CYCLES` stays at 1,036.
- Layout (`runs/2026-12-26_strip_placement_2_1.rst`): the channelizer from
  the west edge over slices 0 and 1, the map SRAMs over slices 2 and 3 with
  the result path under their pin rows, the register file, bus and TAP
  between the channelizer and `u_map0` with their pins in the centre of the
  north edge. The strip holds 104 rows, and the top is 3,760.32 by 1,327.62
  um (4,992,276 um2), the outline of Releases 1.0 to 1.2.
- Constraints (c0ca403): every query by pattern or filter in the
  constraints of both levels stops with an error that names the pattern when
  it matches nothing; a misspelt crossing pattern was seen to stop both
  timers (review T6).
- Flow (24665fc, 4dd3ac4, afbfa80): the top's routing stage extracts at the
  technology LEF's via resistances and writes each corner's parasitics scaled
  as sign-off scales them, and repair on global routes estimates from the
  extraction rules (review T7): the repair buffers at global route fell from
  1,148 to none, and the top's setup at sign-off rose from +0.191 to +0.519
  ns. The register file, the bus bridge and the synchronizers keep hard borders
  in synthesis, and a last hold repair runs on the extracted parasitics.
- The review of 2.1 is rows T1 to T7 of `doc/design_review.rst`, each with
  its failing case, fix, check and state (`runs/2026-12-26_closure_2_1.rst`).

### Release 2.1 figures

Every figure is from the release build of 553d42d
(`runs/2026-12-26_release_2_1.rst`): its sign-off runs (`signoff run
signoff/NAME.toml --release` inside `make signoff`), `make own-checks` and
`make own-sim-checks` in the same build, its flow logs, and `make handoff`,
`make spare-lists`, `make spare-trial`, `make density` and `make
endpoint-compare` on its layouts. Power, drop and current density are read in the batch window of the workload
run at 150 MHz. Report excerpts are in `runs/reports/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, func and bist | 150 MHz, slack >= 0 | slice +0.829 ns, top +0.519 ns, flat +0.445 ns | sign-off, slack; own-flat |
| hold, fast corner | slack >= 0 after 50 ps | slice +0.071 ns, top +0.084 ns, flat +0.084 ns | sign-off, slack; own-flat |
| scan shift, 25 MHz | slack >= 0 | slice +13.609 ns, top +3.990 ns setup, flat +3.990 ns; hold as above | sign-off, slack; own-flat |
| flow against sign-off | the top's 20 worst setup ends within 0.05 ns, or explained | all 20 read 0.066 to 0.108 ns worse in the flow, in func and bist, from short nets' capacitance (explained, listed) | make endpoint-compare |
| workload pass | at most 1,040 cycles | 1,036 cycles at both levels | sign-off, goals |
| top cells after synthesis | goal 24,000 (2.1) | 22,080 (2.0: 27,696); placed 31,208; 84,839 logic cells over all levels, buffers and ties aside | sign-off, goals and size |
| power, batch window | goal 150.0 mW (2.1) | 147.95 mW with the four slices at 29.82 mW each (2.0: 152.11) | sign-off, goals and power; runs/reports/power.rst |
| top outline | goal 4,991,600 to 4,992,900 um2 (2.1) | 3,760.32 x 1,327.62 um, 4,992,276 um2; 104 strip rows at 52.33% against 55% | sign-off, goals; own-utilization |
| slice outline | Release 2.0's, byte for byte | 904.80 x 911.82 um (825,015 um2), every file with 2.0's checksum | sign-off, goals; rebuild |
| units in their regions | 95% of each unit's cells | 99.0% or more in the final layout (result path 99.0%) | own-floorplan; CI floorplan check |
| static IR at peak, per level | slice 0.6%, top 1.0% | slice 0.093% VDD, 0.098% VSS; top 0.460% VDD, 0.314% VSS | sign-off, ir; runs/reports/ir.rst |
| static IR at 1.25 x peak, both levels | 2% per rail | 0.69% VDD, 0.51% VSS | runs/reports/ir.rst |
| EM at 1.25 x peak | 35% of the LEF DC limit | top 21.5% (TopMetal1 VDD beside a south tap), slice 20.6% (Metal1 VSS) | own-em; runs/reports/em.rst |
| clock trunks | 2 x width and spacing, 2 um taper at a pin | every trunk wire at twice the rule; longest taper 2.00 um top, 1.67 um slice | own-trunks |
| clock-path slew | 0.35 ns | worst 0.245 ns top, 0.163 ns slice, each at a `clk_core` leaf buffer (slow corner) | own-clock-slew |
| TopMetal2, supply taps | top only, power only; 5 VDD and 5 VSS | slice none; top 5.00 um beside wide lines; 5 + 5 taps alternating at 2.0's places | own-topmetal2, own-taps |
| memory BIST reads from the BIST clock pin | slack >= 0 | worst +0.970 ns (history SRAM); slice SRAMs +1.058 ns and more, map SRAMs +5.901 ns | make bist-read-timing on a byte-for-byte rebuild of 553d42d |
| scan, MBIST, reset, abort, power shift | every chain shifts; every SRAM passes at 150 MHz; one shift per run | 4 + 23 chains; 11 SRAMs; 870 reset samples; abort +2/+4 cycles; every map cell at one shift, writes at offsets -1 to 8 | own-sim-checks; runs/reports/simulations.rst |
| coverage | 90% lines and branches | slice 99.37% / 99.28%, top 98.98% / 98.37% | sign-off, coverage |
| mutants | sign-off bar | slice 90% and 75% (pass); top 24 of 30 against 26 (fails the release run) | sign-off, mutants |
| DRC, LVS, antenna, router | clean | clean at both levels; the kit's extra DRC rules, which a release run leaves out, ran clean on the release layouts in a drc-only run (862 rules); the stricter antenna deck gave no marker on the top's GDS with the slices merged | sign-off; runs/2026-12-26_release_2_1.rst |
| spare cells | about 2% of each level's cells | slice 325 (1.98%), pitch 185 um, reach 181.7 um; top 464 (2.10%), pitch 224 um, reach 227.6 um; a trial change in metal alone at each level passes frozen, routing and antenna | flow spare report; make spare-lists, spare-trial |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC at 6.666 ns | both levels, views agree; wrapper port slacks with the specification's budgets within 0.12 ns of sign-off with ideal clocks | make handoff, handoff-wrapper; doc/handoff.rst |
| rebuild | byte for byte | a second clean build of 553d42d: all 84 stage, final, SPEF and view files and 20 hand-off views equal, the 6 SDC files but for their date line | runs/2026-12-26_release_2_1.rst |
| bench wall time | 40 s guidance | sum of the runs' CPU times 47.2 s slice, 44.9 s top (full pass of afbfa80: 39.65 s top); margin not kept | sign-off, bench |

Closed at 2.1: the three goals of the top (cells, power and die area), one
power shift per run (T4), the `NCO_FREQ` slot in the interface document
(T5), the guarded crossing and other pattern constraints (T6), the flow's
extraction and wire estimate (T7), every timing, power, drop, EM, clock, tap
and layout check of both levels with flat timing, the hand-off views, spare
lists and trials, and the byte-for-byte rebuild. Open for 2.1, each listed:

- The top is not signed off: its mutant draw catches 24 of 30 against 26.
  The survivors are `mark_done` inverted, as in 1.x, and five registers
  with their reset removed (`cfg_wdata_q`, `cfg_we_q`, `expect_pipe`,
  `held_wdata`, `run_cols`), which the bench's runs from an all-zero start
  cannot tell apart; the testbench is locked, so no test can be added there
  (`signoff/pending`).
- The bench's time: the sum of its runs' CPU times was 39.65 s in the full
  pass and 44.9 s (top) and 47.2 s (slice) in the release runs, against the
  sign-off command's 40 s guidance, so no margin is kept. A fixed count of
  instructions goes mostly to the simulator's handling of the design's 208
  clock gates and to the clock-gate model; replacing 44 of them by enable
  flops took 14.5% of the instructions in a trial copy, but it is an RTL
  change after the freeze with a clock-power cost that was not measured, so
  it was not made (`runs/2026-12-26_closure_2_1.rst`).
- The flow reads the top's 20 worst setup ends 0.066 to 0.108 ns worse than
  sign-off, against the 0.05 ns asked, because its extraction gives nets
  under 20 fF 0.15 to 0.48 fF more; the error is on the safe side.
- The strip is crowded at global route (460 gcell edges over their
  adjustment at placement against 127 in 2.0, 582 after repair), mostly
  where the east-west wires cross into the result path under `u_map0`; every
  edge has free tracks and the router finishes with no violation, and the
  floorplan is frozen.
- The sign-off command's RTL check leaves 63 of 16,211 compare points of the
  top (27 FIR product bits, 28 mixer outputs and 8 bits of the power unit's
  product) and 392 of 6,999 of the slice (the lanes' and the rotator's
  product bits) to 20,000 random cycles; the equivalence check proves both
  final netlists in full.
- Seven units stand over their cell budgets of the specification while the
  top is 1,734 cells under the budgets' total of 23,814 (`make unit-cells` on
  the synthesized netlist of 553d42d): the top-level glue 553 against 290,
  `mbist_ctrl` 1,496 against 1,450, `batch_seq` 1,157 against 1,150,
  `power_calc` 915 against 900, `chan_out` 205 against 200, `adc_cdc` 502
  against 500, and the reset and synchronizer wrappers 21 against 14.
- The bench's collide run passed with 22 to 26 cycles to spare around the
  end of a run in the RTL runs before the freeze; the margin was not
  measured for the release.
- Metal fill: the layouts carry none, so every minimum density of the kit's
  deck fails at both levels while every maximum passes (`make density`);
  chip integration fills the block, and the sign-off timing has no fill
  parasitics.
- Not run for the release: LVS of the supply netlist against the GDS, and
  the path classes on the release layouts. The memory BIST read timing ran
  on a byte-for-byte rebuild of the release layouts (worst +0.970 ns, the
  history SRAM).

Weaknesses of the bench found so far: the edge check follows the bench's own
model of the AHB crossing, so a design with one more synchronizer stage would
only shift every reached cycle; the sweep of aborts after CAPTURE starts at
the earliest cycle that a write can reach (9 to 16 at 6.666 ns); at 6.666 ns
the fabric and core edges drift by 1 ps per fabric cycle and a reset release
can fall on a core edge. A drain that skips its wait for `map_busy` survives
every run, because the last map write lands one cycle before the swap
(review S8, open). The gate-level abort run covers an abort of armed slices
only, and it passes a slice that goes idle early (review S7). The power-shift
check reaches its offsets by stretching one low phase of `clk_fab`, and it
runs on the RTL alone.

## Release 2.2, in progress

Release 2.2 keeps the function, ports, register map, testbench and 150 MHz
grade of 2.1 and brings the top's workload power to the specification's
goal of 140.0 mW or less (147.955 mW in the 2.1 release build). Its RTL is
frozen at 16e0438, and both outlines were set again at 22fb75a. It is not
released: 2.1 stays the current release until 2.2's release run.

![kluang_caf layout, full pass of 2.2](runs/images/full_pass_2_2_kluang_caf.png)

The power table of the 2.1 release build (`make power-table`,
`runs/2026-12-26_power_table_2_2.rst`) ranked the levers, and each lever
was measured with the sign-off power check on a layout of that change alone
(`runs/2026-12-26_full_pass_2_2.rst`):

| lever | commit | slice, mW | top, mW |
|---|---|---|---|
| 2.1 release build | 553d42d | 29.820 | 147.955 |
| a: gates for the idle memory-BIST logic (11 march engines, `slice_bist`, `mbist_ctrl`), open from a run's start to its done | e6ef273 | 27.100 | 133.31 (sum of both levels' runs) |
| b: `mac_lane` registers its two 19-bit sums of products | 6de5f40 | 27.333 | about 138.0 |
| c: `doppler_rot` registers its two sums of products | 8151b23 | 28.569 | about 143.0 |
| b and c together | | 26.547 | 135.105 |
| d: gates for the registers that hold through the workload | 16e0438 | 28.955 | 143.55 (sum) |
| all four, full pass | 22fb75a | 23.520 | 119.314 |

The lane and rotator changes put their adders behind the multipliers, so
they were also judged with delays (`make timed-power`: one pass of slice 0's
ports replayed into the routed slice with the typical SDF and without
delays, `runs/2026-12-26_timed_power_2_1.rst`). On that pass the slice reads
30.005 mW at zero delay and 38.822 mW timed in 2.1 (a glitch share of
22.7%), 26.704 and 34.905 mW with both changes (23.5%), and 23.628 and
32.020 mW frozen (26.2%), so both changes keep their gain with the glitches
charged. Merging gates (e) and clustering gated flip-flops in placement (f)
were not made: the table gives them 0.42 and at most 0.88 mW, and the goal
is met without them. The channelizer has no lever (review P5).

The slice synthesizes to 409,692 um2, so at the 52% of the requirements in
whole rows it shrinks from 904.80 x 911.82 um to 904.80 x 874.02 um
(790,813 um2). The top keeps the slices' row and channels, and its strip of
101 rows holds the placed cells at 53.97% against 55%: 3,760.32 x
1,278.48 um (4,807,494 um2) against 3,760.32 x 1,327.62 um. The channel pins
of the slice now count from its north edge, and its spare grid pitch is
170 um (26 clusters, 338 cells).

### Full pass of 2.2

`make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--record` from a clean clone of
22fb75a with an empty build folder and an empty HOME took 58 min 54 s. Both
levels are open on the die-area goal alone, since the specification's goals
are still 2.1's outlines until they move to 2.2's: **caf_slice SIGNOFF
OPEN**, 28 checks passed; **kluang_caf SIGNOFF OPEN**, 28 checks passed, its
`levels` item open because the slice's run is. The first top run of the pass
failed only on the pending row of its mutant draw, which the new draw no
longer needed (26 of 30 against 26). The row went in d5e6e79, and the top's
sign-off ran again on the same layouts in the same clone (`make
signoff-kluang_caf SIGNOFF_RUN_FLAGS=--record`, 33 min 15 s), followed by
`make own-checks` and `make reports`. Own checks 17 of 17 and every own
simulation check passed on the final netlists. Report excerpts are in
`runs/reports/full_pass_2_2/`, and `runs/signoff.csv` holds the figures that
the pass recorded.

| target | specification | measured | run |
|---|---|---|---|
| power, batch window | goal 140.0 mW | **119.314 mW**, each slice 23.520 mW (2.1: 147.955, 29.820); zero delay, and one slice pass shows a glitch share of 26.2% | sign-off, power and goals; make timed-power |
| clk_core setup, slow, func and bist | slack >= 0 | slice +0.636 ns, top +0.275 ns, flat +0.197 ns | sign-off, slack; own-flat |
| hold, fast | slack >= 0 after 50 ps | slice +0.064 ns, top +0.074 ns, flat +0.095 ns | sign-off, slack; own-flat |
| scan shift | slack >= 0 | flat +3.907 ns setup, +0.095 ns hold | own-flat |
| workload pass | at most 1,040 cycles | 1,036 at both levels | sign-off, goals |
| top cells after synthesis | goal 24,000 | 21,967; 82,882 logic cells over all levels | sign-off, goals and size |
| slice and top outlines | 52% at the freeze; strip at 55% | 52.25%; strip of 101 rows at 53.97% | own-utilization |
| die-area goals | 2.1's outlines | both below them, listed in `signoff/pending` until the goals move | sign-off, goals |
| static IR at 1x | slice 0.6%, top 1.0% | slice 0.076% VDD, 0.081% VSS; top 0.311% VDD, 0.243% VSS | sign-off, ir |
| static IR at 1.25x, both levels | 2% per rail | 0.48% VDD, 0.41% VSS | make reports |
| EM at 1.25x | 35% of the LEF DC limit | top 20.5% (Metal1 VDD), slice 17.7% (Metal1 VSS) | own-em |
| clock-path slew | 0.35 ns | top 0.244 ns, slice 0.195 ns | own-clock-slew |
| scan and memory BIST on the final netlists | every chain, every SRAM at 150 MHz | 4 + 23 chains; 11 SRAMs, 11 fault runs | own-sim-checks |
| coverage | 90% lines and branches | slice 99.38% / 99.06%, top 99.00% / 98.34% | sign-off, coverage |
| mutants | sign-off bar | slice 26 of 30 and 15 of 20; top 26 of 30 and 17 of 20 | sign-off, mutants |
| RTL check, random compare points | none; a note of the check | slice 226 of 6,237 (the lanes' and rotator's sum bits, 392 of 6,999 product bits in 2.1), top 63 of 16,211 | sign-off, rtl |
| collide run margin | no negative margin (own check) | 63 / 21 cycles before and after the end of a run at 6.666 ns, 58 / 9 at 8.333 ns | make collide-margin |
| path classes | slack >= 0 in every class | every class of both levels met from the clock trees on | make path-classes |
| bench CPU time | 40 s guidance | slice 64 s, top 62 s | sign-off, bench |

Open for 2.2, each with its reason in `signoff/pending` where the sign-off
command judges it:

- The die-area goals of both levels are 2.1's outlines until they move to
  the 2.2 outlines.
- The bench's runs take 62 to 64 s of CPU in all against the 40 s guidance,
  more than in 2.1 (44.9 to 47.2 s), because the new gates add to the
  simulator's clock-gate handling.
- The top's own logic was not simulated with delays, so its glitch share is
  not known.
- A copy of the design whose `RUN_BUSY` falls 88 cycles before the end of a
  run passes the bench at 8.333 ns; only the collide monitor catches it
  (`runs/2026-12-26_collide_margin_2_2.rst`).
- Not run in this part, and left for the release: the hand-off views, spare
  lists and trials, density, the stricter antenna deck, the memory BIST
  read timing and the flow-to-sign-off endpoint compare.

## Release 2.0

Release 2.0 (3ea584b) hardened the function of Release 1.2 with `clk_core`
at 150 MHz. Its release build passed the slice and failed the top on the
mutant draw alone (`runs/2026-12-26_release_2_0.rst`). Its figures, open
items and status are in this README as it stood before 2.1's release (`git
show 553d42d:README.md`), and Release 1.2's before 2.0's (`git show
78caf39:README.md`).

## Building

| command | what it does |
|---|---|
| `make ci` | the CI checks: RTL, testbench, coverage and mutants of both levels, the slice flow through placement with equivalence and the floorplan check, the top through placement with its floorplan check (units in their regions, seen to fail with the channelizer's region moved), early sign-off of both levels |
| `make bench`, `make bench BENCH_PERIOD=8.333` | the twelve testbench runs at 6.666 ns or at the period given, in Verilator; `make bench-four-state` in the four-state simulator |
| `make bench-wrong-design`, `make bench-edge-check` | the testbench seen to fail at both grades on a wrong design and with the sweeps' stretch taken out |
| `make collide-margin`, `make collide-margin-check` | the collide run at both grades with a monitor of the reference writes around the end of the run, failing on a negative margin; seen to fail on a copy where `RUN_BUSY` falls early and on the bench without the monitor (`make collide-margin-four-state` in the four-state simulator) |
| `make march-engine-proof`, `make march-engine-proof-check` | a proof with sby (abc pdr, no depth bound) that every port of the gated march engine equals that of the 2.1 engine (553d42d, from git) at the three engine sizes of the design, with reset and start at any rising edge and `test_mode` at 0; seen to fail on a copy whose gate opens on `busy` alone, at 2 address bits with the data width and ports of each size |
| `make wrong-design-checks` | the design's assertions (`delay_with_pass`, `no_write_after_swap`) seen to fail in the batch runs at both grades on wrong copies of the sources, and the gate-level abort run on a top with a second configuration register |
| `make slice`, `make top` | each level from RTL to GDS and its views, under `build/`, at the period of `constraints/grade.sdc` |
| `make signoff` | both levels from the sources to GDS, the equivalence of each level's final netlist with the RTL, the sign-off command at each level and the project's own checks; `SIGNOFF_RUN_FLAGS=--release` makes both sign-off runs release runs, and `build/signoff/times.log` gives each step's wall time |
| `make grade-trial` | both levels at another core period (`GRADE_PERIOD`, 6.666 ns) on the same floorplans, the slice to its views and the top through its trees, under `build/grade_PERIOD` |
| `make path-classes`, `make bist-read-timing` | the worst path of each class of both levels, and every memory BIST read timed from its BIST clock pin (`BUILD`, `CORE_PERIOD`, `PATH_STAGES`, `BIST_STAGE` choose the layouts) |
| `make eco-change` | a change in metal alone on a level's final database, from an edit list of spare cells (`LEVEL`, `ECO_EDITS`) |
| `make own-checks`, `make own-sim-checks` | the checks that the sign-off command does not make |
| `make power-shift-check` | `POWER_SHIFT` written during runs at every cycle offset of a result's squaring, every map cell against the specification's formula at one shift (part of `make own-sim-checks`) |
| `make endpoint-compare` | the top's 20 worst setup endpoints in func and bist from the flow's timer on the final layout, beside those of a finished sign-off run |
| `make spare-lists` | the spare cells of both levels, from the final DEFs, written to `doc/spares/LEVEL.csv` |
| `make spare-trial` | a change in metal alone on a spare cell of a copy of each level's final layout, judged by the sign-off command's frozen, routing and antenna checks |
| `make slice-sources`, `make check-slice-sources` | the slice's supply feed points at the top's TopVia2 crossings, written to `signoff/caf_slice.sources.toml` or compared with it |
| `make handoff` | the views of both levels for chip integration, under `build/handoff/`, and the check that they agree (`doc/handoff.rst`) |
| `make density` | the kit's density rules on each level's final GDS, one PASS or FAIL line a rule (the layouts carry no fill, so the minimum densities fail) |
| `make handoff-sums` | the SHA-256 of every hand-off view, written to `doc/handoff.sha256` (`HANDOFF` names another hand-off folder) |
| `make reports` | the delivered report excerpts under `runs/reports/`, from the whole sign-off run of each level |
| `make power-table` | each level's workload power by unit, register group and clock gate, from the finished sign-off runs of a build (`POWER_BUILD`, default `build`), with its totals held to the sign-off figures; written to `POWER_TABLE_OUT` (`build/power_table`) |
| `make timed-power`, `make timed-power-check` | one pass of slice 0's ports from the workload run replayed into a routed slice (`TIMED_BUILD`) with the typical corner's SDF and without delays, the outputs checked against the RTL run, and the power of both with the glitch share; seen to fail with the inputs a cycle late and with one gate changed |
| `make handoff-wrapper` | the top's timing models in a wrapper with the specification's port budgets, against the top's sign-off |
| `make unit-cells`, `make cell-classes`, `make bus-wires`, `make unit-map` | the top's synthesized cells by unit; a DEF's placed cells and area by class (`CLASS_DEFS`); the reach of the slices' result and write buses in the top's placement (`BUS_DEF`); a picture of the top's placement coloured by unit |

`.ci/run` calls `make ci`; from a clean clone with an empty HOME it passed in
12 min 29 s at 574fba3 (2.2 in progress, the later commits change documents
only), in 11 min 18 s at 991e9e7 (2.1 with its documents), in
12 min 40 s at 553d42d, the 2.1 release commit, while the release build ran
beside it, and in 10 min 28 s at d3555e2 for Release 2.0. `make signoff
SIGNOFF_RUN_FLAGS=--release` of Release 2.1 from a clean clone ran as its
release record gives, and a second clean build rebuilt every layout and view
byte for byte. `build/` may be a link to a cache folder; every stage reruns
when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the IHP SG13G2 kit with its SRAM macros, OpenROAD, Verilator
and KLayout, and sby with Yosys for the march engine proof. Synthesis, place
and route, simulation and equivalence use the tools named in
`tools/README.rst`, which also gives their versions and the step that each
runs; every command line of theirs is kept in `tools/`.
