# Kluang-CAF

Kluang-CAF is the broadcast-signal TDOA correlator of an opportunistic
positioning receiver, implemented in IHP SG13G2. It channelizes a
24.576 MS/s complex ADC stream into four channels, records a 1,024-sample
snapshot of each, correlates it against a downloaded reference capture over a
grid of Doppler and delay bins in four hardened correlator slices
(`caf_slice`), and reports the power map and an interpolated delay peak per
channel over AHB-Lite. The top level is `kluang_caf`. The current release,
2.2, runs the core clock at 150 MHz.

![kluang_caf layout, Release 2.2](doc/images/kluang_caf.png)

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
| 2.2 | 2e167d7 | 150 MHz | **caf_slice PASS; kluang_caf PASS** | `git checkout 2e167d7 && make signoff SIGNOFF_RUN_FLAGS=--release` |

Each release builds from its own commit with an empty build folder, and its
record in `runs/` gives the commands, times, verdicts and the views' sizes and
checksums (`2026-12-25_release.rst`, `2026-12-25_release_1_1.rst`,
`2026-12-25_release_1_2.rst`, `2026-12-26_release_2_0.rst`,
`2026-12-26_release_2_1.rst`, `2026-12-26_release_2_2.rst`). The checksums
of the 2.2 views are in `doc/handoff.sha256`. The sign-off command's `lock`
item compares a checkout with the limits that are locked today, which are
2.2's: `clk_core` at 6.666 ns in func and bist, the slice's die area of
790,200 to 791,400 um2, and the top's goals of at most 24,000 cells after
synthesis, at most 140.0 mW in the workload window and a die area of
4,806,900 to 4,808,100 um2. A rebuilt 1.0 to 2.1 therefore fails `lock`
against them, and its other checks judge it by its own committed limits.

## Status

**Release 2.2 is the current release, and both levels are signed off.** It
keeps the function, ports, register map, testbench and 150 MHz grade of
Release 2.1 and brings the top's workload power from 147.955 to 118.212 mW,
under the specification's goal of 140.0 mW. Its RTL is frozen at 16e0438,
both outlines were set at 22fb75a, and the release build of 2e167d7, from a
clean clone with an empty build folder and an empty HOME, built and judged
both levels with `make signoff SIGNOFF_RUN_FLAGS=--release` in 39 minutes
(`runs/2026-12-26_release_2_2.rst`):

- **caf_slice SIGNOFF PASS**, 30 checks passed.
- **kluang_caf SIGNOFF PASS**, 31 checks passed, the first signed-off top
  of any release. Its mutant draw catches 26 of 30 against the bar of 26,
  and its three goals (cells, power and die area) pass.
- Own checks 17 of 17, own simulation checks all passing with the collide
  margin among them, both final netlists EQUIVALENT, hand-off views of both
  levels agreeing.
- A second clean build of 2e167d7 gave all 87 synthesis, stage, final, SPEF
  and view files with the release build's SHA-256, and 20 of the 26
  hand-off views; the six SDC views differ only in the date line that the
  timer writes.

What 2.2 changed against 2.1:

- Power (`runs/2026-12-26_power_table_2_2.rst`,
  `runs/2026-12-26_full_pass_2_2.rst`): `make power-table` ranked the
  levers from the 2.1 release build, and each was measured with the sign-off
  power check on a layout of that change alone.

  | lever | commit | slice, mW | top, mW |
  |---|---|---|---|
  | 2.1 release build | 553d42d | 29.820 | 147.955 |
  | a: gates for the idle memory-BIST logic, open from a run's start to its done | e6ef273 | 27.100 | 133.31 (sum of both levels' runs) |
  | b: `mac_lane` registers its two 19-bit sums of products | 6de5f40 | 27.333 | about 138.0 |
  | c: `doppler_rot` registers its two sums of products | 8151b23 | 28.569 | about 143.0 |
  | b and c together | | 26.547 | 135.105 |
  | d: gates for the registers that hold through the workload | 16e0438 | 28.955 | 143.55 (sum) |
  | all four, release build | 2e167d7 | 23.118 | 118.212 |

  The lane and rotator changes put their adders behind the multipliers, so
  they were judged with delays as well (`make timed-power`): they keep their
  gain with the glitches charged (review P3).
- Outlines: at the freeze the slice synthesizes to 409,692 um2, so at the
  requirements' 52% in whole rows it is 904.80 x 874.02 um (790,813 um2;
  2.1 904.80 x 911.82 um), and its channel pins now count from its north
  edge. The top keeps the slices' row and channels, and its strip of 101 rows
  makes it 3,760.32 x 1,278.48 um (4,807,494 um2; 2.1 3,760.32 x 1,327.62
  um). The north supply taps stand one TopMetal2 pitch lower; every pin keeps
  its place along its edge (`doc/integration.rst`, Release 2.2).
- Flow: the slice's routing stage is now the top's (review T7): extraction at
  the technology's cut resistances, each corner's parasitics scaled as
  sign-off scales them, repair on estimates from the extraction rules, and a
  last hold repair on the extraction. Repair at global route inserts no
  buffer where it inserted 968, and the slice's three corner SPEF views now
  differ (`runs/2026-12-26_slice_route_2_2.rst`). The top's placement holds
  the write stages in their regions through repair, and a clock trunk that
  cannot be widened into its pin is routed again on its own (c2a87e7), after
  both own checks failed on the first layout with the new slice.
- Checks: `make signoff` runs the collide margin at both grades among its
  own simulation checks, so a copy whose `RUN_BUSY` falls 88 cycles early,
  which the locked bench passes at 8.333 ns, fails it. `make timed-power-top`
  times the top's own logic with delays, and `make march-engine-proof` proves
  the gated march engine equal to 2.1's at every port.
- The review of 2.2 is rows P1 to P5 of `doc/design_review.rst`, each with
  its state at the release.

### Release 2.2 figures

Every figure is from the release build of 2e167d7
(`runs/2026-12-26_release_2_2.rst`) unless its run says otherwise: its
sign-off runs (`signoff run signoff/NAME.toml --release` inside `make
signoff`), `make own-checks` and `make own-sim-checks` in the same build, its
flow logs, and the targets named on its layouts. Power, drop and current
density are read in the batch window of the workload run at 150 MHz. Report
excerpts are in `runs/reports/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, func and bist | 150 MHz, slack >= 0 | slice +0.657 ns, top +0.235 ns, flat +0.142 ns (2.1: +0.829, +0.519, +0.445) | sign-off, slack; own-flat |
| hold, fast corner | slack >= 0 after 50 ps | slice +0.095 ns, top +0.081 ns, flat +0.085 ns | sign-off, slack; own-flat |
| scan shift, 25 MHz | slack >= 0 | flat +3.983 ns setup, +0.085 ns hold | own-flat |
| flow against sign-off | the top's 20 worst setup ends within 0.05 ns, or explained | all 20 read 0.065 to 0.096 ns worse in the flow in func and bist (2.1: 0.066 to 0.108), on the safe side (listed) | make endpoint-compare |
| workload pass | at most 1,040 cycles | 1,036 cycles at both levels | sign-off, goals |
| top cells after synthesis | goal 24,000 | 21,819 (2.1: 22,080) | sign-off, goals and size |
| power, batch window | goal 140.0 mW | **118.212 mW**, each slice 23.118 mW (2.1: 147.955 and 29.820), at zero delay | sign-off, goals and power; runs/reports/power.rst |
| power with cell delays, one pass | none (the goal is judged at zero delay) | OpenROAD over slice 0's pass 12: top's own logic 25.958 mW zero delay, 41.443 mW timed (37.4%, the channelizer 50.1%); slice 23.233 / 31.489 mW (26.2%); chip 118.890 / **167.399 mW** (29.0%); the router's timer reads the chip 145.115 mW timed | make timed-power, timed-power-top; runs/2026-12-26_timed_power_top_2_2.rst | make timed-power, timed-power-top |
| outlines | goals 790,200 to 791,400 um2 (slice), 4,806,900 to 4,808,100 um2 (top) | slice 904.80 x 874.02 um (790,813 um2) at 52.25%; top 3,760.32 x 1,278.48 um (4,807,494 um2), strip of 101 rows at 54.99% against 55% | sign-off, goals; own-utilization |
| units in their regions | 95% of each unit's cells | write stages 100%, every region 99.3% or more | own-floorplan; CI floorplan check |
| static IR at peak, per level | slice 0.6%, top 1.0% | slice 0.076% VDD, 0.082% VSS; top 0.308% VDD, 0.263% VSS | sign-off, ir; runs/reports/ir.rst |
| static IR at 1.25 x peak, both levels | 2% per rail | 0.48% VDD, 0.43% VSS | runs/reports/ir.rst |
| EM at 1.25 x peak | 35% of the LEF DC limit | top 24.3% (Metal1 VDD), slice 17.6% (Metal1 VSS) | own-em; runs/reports/em.rst |
| clock trunks | 2 x width and spacing, 2 um taper at a pin | every trunk wire at twice the rule; longest taper 1.98 um top, 1.67 um slice | own-trunks |
| clock-path slew | 0.35 ns | worst 0.218 ns top (a `clk_core` buffer), 0.189 ns slice (the rover SRAM's BIST clock pin), slow corner | own-clock-slew |
| TopMetal2, supply taps | top only, power only; 5 VDD and 5 VSS | slice none; top 5.00 um beside wide lines; 5 + 5 taps alternating, the north ones one pitch lower than 2.1 | own-topmetal2, own-taps |
| memory BIST reads from the BIST clock pin | slack >= 0 | worst +0.785 ns (slice reference SRAM), top +0.938 ns (history SRAM) | make bist-read-timing |
| path classes | slack >= 0 in every class | every class of both levels met at placement, after the trees and routed; worst routed class the mixer, +0.142 ns | make path-classes |
| scan, MBIST, reset, abort, power shift, collide margin | every chain shifts; every SRAM passes at 150 MHz; one shift per run; no negative margin | 4 + 23 chains; 11 SRAMs and 11 fault runs; every map cell at one shift; margins 63 / 21 / 292 cycles at 6.666 ns and 58 / 9 / 277 at 8.333 ns | own-sim-checks; runs/reports/simulations.rst |
| coverage | 90% lines and branches | slice 99.38% / 99.06%, top 99.00% / 98.34% | sign-off, coverage |
| mutants | sign-off bar (85%, control 70%) | slice 26 of 30 and 15 of 20; top 26 of 30 and 17 of 20 | sign-off, mutants |
| DRC, LVS, antenna, router | clean | clean at both levels; the kit's extra DRC rules, which a release run leaves out, ran clean on the release layouts in drc-only runs (862 rules, 1,359 s slice, 2,154 s top); the stricter antenna deck gave no marker in its 31 rules on the top's GDS with the slices merged | sign-off; runs/2026-12-26_release_2_2.rst |
| supply netlist view against GDS | LVS match | both levels' `LEVEL_pg.v` match their GDS in the kit's KLayout LVS deck with the SRAMs compared at their pins: slice 174,038 devices (14 min), top 1,046,492 with the slices (56 min, 1.7 GB); not run for 2.1 | make handoff-lvs; runs/2026-12-26_handoff_lvs_2_2.rst |
| global route crowding | no overflow | no overflow; top 1,097 gcell edges over their adjustment at placement, 1,932 at global route and 1,960 after repair, all with free tracks (2.1: 460, 615, 582); slice none | flow logs; `runs/images/congestion_2_2_kluang_caf.png` |
| spare cells | about 2% of each level's cells | slice 338 in 26 clusters, pitch 170 um; top 464 in 29 clusters, pitch 224 um; a trial change in metal alone at each level passes frozen, routing and antenna | make spare-lists, spare-trial |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC at 6.666 ns | both levels, views agree; wrapper port slacks with the specification's budgets within 0.15 ns of sign-off with ideal clocks | make handoff, handoff-wrapper; doc/handoff.rst |
| rebuild | byte for byte | a second clean build of 2e167d7: all 87 stage, final, SPEF and view files and 20 hand-off views equal, the 6 SDC views but for their date line | runs/2026-12-26_release_2_2.rst |
| bench CPU time | 40 s guidance | 59 s slice, 64 s top in the release runs (2.1: 47.2 and 44.9); margin not kept | sign-off, bench |

Closed at 2.2: the top's power goal and both die-area goals on the 2.2
outlines, the top's sign-off (its mutant draw now reaches the bar), the
slice's corner parasitics (review T7 at the slice), the collide margin in
`make signoff`, the top's glitch share (measured), LVS of both levels'
supply netlist views against their GDS and the byte-for-byte rebuild. Open
for 2.2, each with its reason:

- The bench's runs take 59 to 64 s of CPU in all against the sign-off
  command's 40 s guidance, more than in 2.1 (44.9 to 47.2 s), because the
  new clock gates add to the simulator's clock-gate handling. Cutting it
  needs an RTL change, which the freeze rules out without a failing check.
- With cell delays the chip reads 167.4 mW over one workload pass in
  OpenROAD (145.1 mW in the router's timer), above the 140.0 mW goal that
  sign-off judges at zero delay; the top's own logic has a glitch share of
  37.4%, and 15.4 of its 15.5 mW of glitches are in the channelizer (run
  record Timed power of the 2.2 top). IR and EM are checked at 1.25 times
  the zero-delay figure; at the timed figure, 1.41 times it, both levels'
  drop is about 0.54% against 2% and the worst EM about 27.5% against 35%.
  The chip's supply is to be planned on the timed figure. A lever on the
  channelizer's glitches is an RTL change, which the freeze leaves to a later
  release.
- 4.32 mW of the 2.1 table sit in registers behind closed gates whose data
  pins still toggle (`u_result_hold` and the CIC's comb stages). It was not
  a lever of the plan and is left for a later release.
- The flow reads the top's 20 worst setup ends 0.065 to 0.096 ns worse than
  sign-off, against the 0.05 ns asked, from its extraction of short nets;
  the error is on the safe side.
- The strip is crowded at global route where the east-west wires cross into
  the result path under `u_map0` (x 1,750 to 2,750 um): 1,097 gcell edges
  over their adjustment at placement against 460 in 2.1, because the strip
  is 3 rows lower and the top's netlist follows the slice's new timing
  views. Every edge has free tracks, the router finishes with no violation,
  and the floorplan is frozen (`runs/images/congestion_2_2_kluang_caf.png`
  beside `congestion_2_1_kluang_caf.png`).
- The strip's final cells fill 54.99% of its rows against the 55% of the
  outline rule, so the 2.2 outline has no room for more repair or spares.
- Metal fill: the layouts carry none, so every minimum density of the kit's
  deck fails at both levels while every maximum passes (`make density`), and
  the slice's whole-die Activ now fails too (34.97% against 35%); chip
  integration fills the block, and the sign-off timing has no fill
  parasitics.
- The sign-off command's RTL check leaves 226 of the slice's 1,851 register
  next states and 62 of the top's 4,979 to 20,000 random cycles (the lanes'
  and rotator's sums, and the FIR, mixer and power-unit products); the
  equivalence check proves both final netlists in full.
- The supply netlist LVS compares the kit's SRAM macros at their pins: at
  the transistor level the kit's 256x64 macro does not match its own CDL,
  and the deck then compares nothing above it. The top's other macros were
  not run at the transistor level. The LVS takes about 70 minutes for both
  levels and is not part of CI.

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
runs on the RTL alone. A copy whose `RUN_BUSY` falls 88 cycles early passes
the locked bench at 8.333 ns; the collide margin of `make signoff` fails it.
The top's timed replay lets a bus check or a channel word match one cycle
early or late at a crossing, capped per transfer and per word; its
late-input copy fails on other mismatches, within 3 of the channel cap.

## Release 2.1

Release 2.1 (553d42d) shrank the top at the 150 MHz grade of 2.0 and passed
the slice, with the top failing its release run on the mutant draw alone
(24 of 30 against 26; `runs/2026-12-26_release_2_1.rst`). Its figures,
closed and open items are in this README as it stood before 2.2's release
(`git show 2e167d7:README.md`), and its views in `git show
2e167d7:doc/handoff.rst`.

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
| `make bench`, `make bench BENCH_PERIOD=8.333` | every testbench run at 6.666 ns or at the period given, in Verilator; `make bench-four-state` in the four-state simulator |
| `make bench-added`, `make bench-added-check` | the nine runs added after Release 2.2 at both grades in Verilator and the four-state simulator, with the design probes of `tests/bench/design_probes.sv` bound into the testbench; the six written for the defects of 2.2 seen to fail at both grades on its RTL (47c9e48, from git). The sign-off command builds the testbench without the probes and runs the twelve others, and the added runs stop at once in such a build |
| `make bench-wrong-design`, `make bench-edge-check` | the testbench seen to fail at both grades on a wrong design and with the sweeps' stretch taken out |
| `make collide-margin`, `make collide-margin-check` | the collide run at both grades with a monitor of the reference writes around the end of the run, failing on a negative margin; seen to fail on a copy where `RUN_BUSY` falls early and on the bench without the monitor (`make collide-margin-four-state` in the four-state simulator) |
| `make march-engine-proof`, `make march-engine-proof-check` | a proof with sby (abc pdr, no depth bound) that every port of the gated march engine equals that of the 2.1 engine (553d42d, from git) at the three engine sizes of the design, with reset and start at any rising edge and `test_mode` at 0; seen to fail on a copy whose gate opens on `busy` alone, at 2 address bits with the data width and ports of each size |
| `make wrong-design-checks` | the design's assertions (`delay_with_pass`, `no_write_after_swap`) seen to fail in the batch runs at both grades on wrong copies of the sources, and the gate-level abort run on a top with a second configuration register |
| `make slice`, `make top` | each level from RTL to GDS and its views, under `build/`, at the period of `constraints/grade.sdc` |
| `make signoff` | both levels from the sources to GDS, the equivalence of each level's final netlist with the RTL, the sign-off command at each level and the project's own checks; `SIGNOFF_RUN_FLAGS=--release` makes both sign-off runs release runs, and `build/signoff/times.log` gives each step's wall time |
| `make grade-trial` | both levels at another core period (`GRADE_PERIOD`, 6.666 ns) on the same floorplans, the slice to its views and the top through its trees, under `build/grade_PERIOD` |
| `make path-classes`, `make bist-read-timing` | the worst path of each class of both levels, and every memory BIST read timed from its BIST clock pin (`BUILD`, `CORE_PERIOD`, `PATH_STAGES`, `BIST_STAGE` choose the layouts) |
| `make eco-change` | a change in metal alone on a level's final database, from an edit list of spare cells (`LEVEL`, `ECO_EDITS`) |
| `make own-checks`, `make own-sim-checks` | the checks that the sign-off command does not make; the simulation checks include the collide margin at both grades |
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
| `make timed-power-top`, `make timed-power-top-check` | the top's pins from the workload run replayed into the routed top (`TOP_TIMED_BUILD`) with the slices as RTL, with the typical corner's SDF and without delays, the bus outputs and the ports of all four slices checked against the RTL run over slice 0's pass, and the power of the top's own logic in both with the glitch share, and the chip's timed figure with four slices of a finished `make timed-power` (`TOP_TIMED_SLICE_OUT`); seen to fail with the bus and ADC inputs a clock period late and with one gate of the CIC filter changed |
| `make handoff-wrapper` | the top's timing models in a wrapper with the specification's port budgets, against the top's sign-off |
| `make handoff-lvs`, `make handoff-lvs-check` | each level's hand-off supply netlist against its hand-off GDS with the kit's KLayout LVS deck, the SRAM macros compared at their pins (`LVS_SRAM=devices` to the transistor), and seen to fail on a slice view with an inverter's input and output swapped and on one with a gate taken out (`doc/handoff.rst`) |
| `make unit-cells`, `make cell-classes`, `make bus-wires`, `make unit-map` | the top's synthesized cells by unit; a DEF's placed cells and area by class (`CLASS_DEFS`); the reach of the slices' result and write buses in the top's placement (`BUS_DEF`); a picture of the top's placement coloured by unit |
| `make congestion-map` | a picture of the top's crowded gcells at placement over its cells and macros, with their count by 250 um column (`CONGESTION_LAYOUT` another top) |

`.ci/run` calls `make ci`, which now runs the collide margin as well; from a
clean clone with an empty HOME it passed in 14 min 48 s at 50af176 (2.2 with
its documents; the later commits change documents only), in 17 min 0 s at
2b8fbac while the release's LVS and timed runs shared the machine, in
12 min 29 s at 574fba3, in 12 min 40 s at 553d42d, the 2.1 release commit,
and in 10 min 28 s at d3555e2 for Release 2.0. `make signoff
SIGNOFF_RUN_FLAGS=--release` of Release 2.2 from a clean clone ran as its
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
