# Kluang-CAF

Kluang-CAF is the broadcast-signal TDOA correlator of an opportunistic
positioning receiver, implemented in IHP SG13G2. It channelizes a
24.576 MS/s complex ADC stream into four channels, records a 1,024-sample
snapshot of each, correlates it against a downloaded reference capture over a
grid of Doppler and delay bins in four hardened correlator slices
(`caf_slice`), and reports the power map and an interpolated delay peak per
channel over AHB-Lite. The top level is `kluang_caf`. The current release,
2.0, runs the core clock at 150 MHz.

![kluang_caf layout, Release 2.0](doc/images/kluang_caf.png)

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

Each release builds from its own commit with an empty build folder, and its
record in `runs/` gives the commands, times, verdicts and the views' sizes and
checksums (`2026-12-25_release.rst`, `2026-12-25_release_1_1.rst`,
`2026-12-25_release_1_2.rst`, `2026-12-26_release_2_0.rst`). The checksums
of the 2.0 views are in `doc/handoff.sha256`. The sign-off command's `lock`
item compares a checkout with the limits that are locked today, which are
2.0's (`clk_core` at 6.666 ns in func and bist, and the slice's die area of
824,400 to 825,600 um2) with the top's 2.1 goals (`synth_cells` at most
24,000 and `power_mw` at most 150.0): a rebuilt 1.0, 1.1, 1.2 or 2.0
therefore fails `lock` against them, and its other checks judge it by its
own committed limits.

## Status

**Release 2.0 is the current release.** Release 2.1, a smaller top with the
same function, has its RTL frozen at 0e3b799 and a full pass at c9c904b
(Release 2.1, in work, below). Release 2.0 hardens the function of Release
1.2 with `clk_core` at 150 MHz (6.666 ns) in func and bist, shift at 25 MHz
and every other requirement as it stands. Its RTL is frozen at 8a7675d and its
layouts are those of e032218. The release build of 3ea584b, from a clean
clone with an empty build folder, rebuilt both levels byte for byte and
judged them with `make signoff SIGNOFF_RUN_FLAGS=--release` in 26 minutes
(`runs/2026-12-26_release_2_0.rst`):

- **caf_slice SIGNOFF PASS**, 30 checks passed, its die-area goal met at
  825,015 um2.
- **kluang_caf SIGNOFF FAIL on the mutant draw alone**: 24 of 30 caught
  against a bar of 26, with the other 30 checks passing. The same draw is
  OPEN in a run without `--release`, and it is listed in `signoff/pending`.
- Own checks 17 of 17, own simulation checks all passing, both final
  netlists EQUIVALENT, hand-off views of both levels agreeing.

The top is therefore not signed off. What 2.0 changed against 1.2, each from
a report of the 150 MHz trial (`runs/2026-12-26_grade_150_trial.rst`) or of
the full pass (`runs/2026-12-26_full_pass_150.rst`):

- Sources (05f8200, 2ab5050): the capture abort of 1.2 is written into `rtl/`
  and `tb/`, and the testbench takes the core period as one parameter,
  `+period_ns` (6.666 ns unless given), so all twelve runs pass at 6.666 and
  8.333 ns in Verilator and in the four-state simulator.
- RTL (8a7675d): configuration and reference writes reach the slices through
  a register stage on the free-running core clock, one copy for each pair of
  slices, one cycle later than before (the abort reaches the slices 2 cycles
  after its decode and they are idle after 4); `power_calc` registers the
  partial products of both squares (one more cycle of power latency, none on
  the pass); `peak_refine` selects the difference by the borrow. The pass
  stays at 1,034 cycles in the slice and measures 1,036 at the bench against
  1,040. The slice asserts the delay write's order against `cmd_pass` (review
  S6), and the map writer that no write follows the buffer swap (S8).
- Layout (250d1fa, 161d782, cffcd1e): the SRAMs' BIST clock pins hang on the
  function pins' early tap, and the single-port SRAMs' march engines and the
  history read register stand in bands at their pin rows; trunk runs left
  narrow beside another wire are routed again; each corner's wire estimates
  carry sign-off's capacitance factor (1.12 slow, 0.88 fast), which closed the
  top's -0.314 ns of the full pass.
- Outlines at the freeze (cad13b8): the slice at 52% of its synthesized
  netlist, 904.80 x 911.82 um (825,015 um2), one row taller than 1.x; the
  top's strip sized as at 1.0 (55% after 15% for repair), 3,760.32 x
  1,346.52 um.
- Checks: the gate-level abort run times the slices from the decode cycle and
  runs two passes with a write-order checker at every slice's pins; MBIST and
  its fault runs run at 150 MHz; `make wrong-design-checks` sees the new
  assertions and the abort run fail on wrong designs. The review of the 2.0
  plan and its changes is rows S1 to S8 of `doc/design_review.rst`, each with
  its state.

### Release 2.0 figures

Every figure is from the release build of 3ea584b (`runs/2026-12-26_release_2_0.rst`):
its sign-off runs (`signoff run signoff/NAME.toml --release` inside `make
signoff`), `make own-checks` and `make own-sim-checks` in the same build, its
flow logs, and `make handoff`, `make spare-lists` and `make spare-trial` on its
layouts. Rows marked closure come from the closure run of the same layouts at
e032218 (`runs/2026-12-26_closure_150.rst`), for what the release build does
not make. Every figure of the release runs equals the closure's, but the
bench's wall time. Power, drop and current density are read in the batch
window of the workload run at 150 MHz. Report excerpts are in `runs/reports/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, func and bist | 150 MHz, slack >= 0 | slice +0.829 ns, top +0.526 ns, flat +0.862 ns | sign-off, slack; own-flat |
| hold, fast corner | slack >= 0 after 50 ps | slice +0.071 ns, top +0.046 ns, flat +0.105 ns | sign-off, slack; own-flat |
| scan shift, 25 MHz | slack >= 0 | slice +13.609 ns, top +3.995 ns setup, flat +4.004 ns; hold as above | sign-off, slack; own-flat |
| placed timing, slow corner | within 5% of the period with scan and OCV | slice +0.432 ns, top +0.090 ns | flow, 3_place |
| workload pass | at most 1,040 cycles | 1,036 cycles at both levels | sign-off, goals |
| cells after synthesis | slice 17,000, top 15,000 | slice 16,451, top 27,696; placed 19,733 and 37,278, 116,210 over all levels | sign-off, size and placement |
| slice outline | 52% of the synthesized netlist at the RTL freeze; die 824,400 to 825,600 um2 | 904.80 x 911.82 um (825,015 um2); the synthesized netlist fills 52.27% of the core | sign-off, goals; own-utilization |
| top outline | follows the slices | 3,760.32 x 1,346.52 um; strip 54.19% with 15% for repair against 55% | own-utilization |
| power, batch window | none | slice 29.95 mW, top 152.11 mW with the four slices | sign-off, power; runs/reports/power.rst |
| static IR at peak, per level | slice 0.6%, top 1.0% | slice 0.093% VDD, 0.098% VSS; top 0.464% VDD, 0.347% VSS | sign-off, ir; runs/reports/ir.rst |
| static IR at 1.25 x peak, both levels | 2% per rail | 0.70% VDD, 0.56% VSS | runs/reports/ir.rst |
| EM at 1.25 x peak | 35% of the LEF DC limit | slice 20.6% (Metal1 VSS); top 21.7% (TopMetal1 beside a south tap), TopVia2 10.1% | own-em; runs/reports/em.rst |
| clock trunks | 2 x width and spacing, 2 um taper at a pin | every trunk wire at twice the rule, no taper over 2 um at either level | own-trunks |
| clock-path slew | 0.35 ns | worst 0.142 ns slice, 0.182 ns top (slow corner) | own-clock-slew |
| TopMetal2, supply taps | top only, power only; 5 VDD and 5 VSS | slice none; top 5 um beside wide lines; 5 + 5 taps alternating at an even pitch | own-topmetal2, own-taps |
| memory BIST reads from the BIST clock pin | slack >= 0 | worst +1.058 ns (slice rover SRAM), history SRAM +1.272 ns | closure, make bist-read-timing |
| slice channels, feedthrough | at most 25 um; 2 cycles | 20.16 um; 2 cycles | own-floorplan, own-feedthrough |
| scan, MBIST, reset, abort on the final netlists | every chain shifts; every SRAM passes at 150 MHz | 4 + 23 chains; 11 SRAMs and 11 faults; 870 reset samples; abort +2/+4 cycles | own-sim-checks; runs/reports/simulations.rst |
| coverage | 90% lines and branches | slice 99.37% / 99.28%, top 99.06% / 98.23% | sign-off, coverage |
| mutants | sign-off bar | slice 90% and 75% (pass); top 24 of 30 against 26 (fails the release run) | sign-off, mutants |
| DRC, LVS, antenna, router | clean | clean at both levels; the release runs leave the kit's extra DRC rules out, which the closure runs passed | sign-off |
| spare cells | about 2% of each level's cells | slice 325 (1.98%), pitch 185 um, reach 181.7 um; top 480 (1.73%), pitch 208 um, reach 275.3 um; a trial change in metal alone passes frozen, routing and antenna | flow spare report; make spare-lists, spare-trial |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC at 6.666 ns | both levels, views agree; wrapper port slacks with the specification's budgets within 0.41 ns of sign-off with ideal clocks | make handoff, handoff-wrapper; doc/handoff.rst |
| bench wall time | 40 s guidance | 35.8 s slice, 38.5 s top (closure: 41.4 and 41.7 s) | sign-off, bench |

Closed at 2.0: timing, power, drop, EM, clocks, trunks, outlines, checks and
views at both levels, and the slice's sign-off. Open for 2.0, each listed:

- The top's mutant draw: 24 of 30 caught against 26. The survivors are
  `mark_done` inverted, as in 1.x, and five registers with their reset
  removed, which the bench's runs from an all-zero start cannot tell apart;
  the testbench is locked, so no test can be added there
  (`signoff/pending`).
- The map SRAMs' march engines are placed freely, not at their pin rows. The
  closure's trial with both in bands gave their BIST inputs no setup back
  (+2.675 / +2.422 ns against +2.834 / +2.579 ns free), raised the top's
  congestion from 127 to 232 gcell edges at placement and from 351 to 739 at
  global route, and took 0.34 ns from the result collection
  (`runs/2026-12-26_closure_150.rst`).
- The write stage's two copies are placed by the register file and the
  sequencer, not over their pairs of slices; the worst path from them into a
  slice keeps +0.537 ns at sign-off.
- The top's spares are 1.73% of its synthesized cells, against about 2%: the
  208 um pitch keeps two lines of clusters in the taller strip.
- The top has 27,696 cells after synthesis against the plan's 15,000.
- The bench's wall time follows the machine's load: 35.8 and 38.5 s in the
  release runs, 41.4 and 41.7 s in the closure's, against the sign-off
  command's 40 s guidance; the bench is locked.
- Metal fill: the layouts carry none, so every minimum density of the kit's
  deck fails at both levels (top Metal2 14.58% and Metal5 12.23% against
  35%, Activ 34.09%), while every maximum passes (`make density`); chip
  integration fills the block, and the sign-off timing has no fill
  parasitics. The stricter antenna deck of the sign-off command's notes,
  run by hand on the top's GDS with the slices merged, gave no marker.
- Not run for the release: the kit's extra DRC rules, which the sign-off
  command leaves out of a release run over 10,000 cells (the closure's runs
  passed them); LVS of the supply netlist against the GDS.

Weaknesses of the bench found so far: the edge check follows the bench's own
model of the AHB crossing, so a design with one more synchronizer stage would
only shift every reached cycle; the sweep of aborts after CAPTURE starts at
the earliest cycle that a write can reach (7 to 14 at 8.333 ns, 9 to 16 at
6.666 ns); at 6.666 ns the fabric and core edges drift by 1 ps per fabric
cycle and a reset release can fall on a core edge. A drain that skips its
wait for `map_busy` survives every run, because the last map write lands one
cycle before the swap (review S8, open). The gate-level abort run covers an
abort of armed slices only, and it passes a slice that goes idle early
(review S7).

## Release 2.1, in work

Release 2.1 keeps the function, ports, register map and 150 MHz grade of
Release 2.0 with a smaller top, laid out by its data flow. Its first part
ends here, at the RTL freeze and a full pass; closure and the release
follow. The plan is reviewed in rows T1 to T3 of `doc/design_review.rst`.

**RTL freeze of 2.1: commit 0e3b799.** The sources of the full pass at
c9c904b are those of 0e3b799, and the reports of the full passes asked for
layout and constraint changes only. A later RTL change needs a reason from a
report, a review or a failing test.

- Area by unit (`runs/2026-12-26_area_by_unit_2_0.rst`): synthesis keeps the
  top's units as modules and names every cell by its unit, and the
  specification gives each unit a cell budget (23,814 in all).
- RTL, each unit in commits of its own with its cells before and after and
  the locked bench passing at 6.666 and 8.333 ns in both simulators: the CIC
  updates a channel's integrators and combs in one cycle each (8,105 to
  6,684 cells); the mixer reads each half of the sine table once and forms
  the complex product from three multipliers (3,532 to 3,106); the FIR
  pre-adds tap pairs into one multiplier (4,386 to 3,040); the power unit
  uses one 8x8 multiplier at the pace of the collection, which overlaps the
  next pass (2,293 to 918); the peak unit shares one adder and returns the
  peak registers as one word to the register file (2,398 to 1,585). The top
  synthesizes to 21,924 cells, against the goal of 24,000 and 27,696 at 2.0.
- Visible changes: `RUN_DONE` is set in the cycle in which `RUN_BUSY` falls;
  after the last pass the buffers swap at most 298 cycles after the results
  (106 in 2.0); `PASS_CYCLES` stays at 1,036 (interface document).
- Layout (`runs/2026-12-26_strip_placement_2_1.rst`): the channelizer from
  the west edge over slices 0 and 1, the map SRAMs over slices 2 and 3 with
  the result path under their pin rows and in the gap, the register file,
  bus and TAP between the channelizer and `u_map0` with their pins, the write
  stages between their slices' pins. The plan's register file in the map gap
  failed global routing (1,306 nets across 951 tracks under `u_map0`).
- Outline: the strip holds 104 rows, from the 2.1 placement's cells by class
  at 55% (102 rows) and a full TopMetal2 pair at the north edge; the top is
  3,760.32 by 1,327.62 um, the outline of Releases 1.0 to 1.2.

### Release 2.1 figures

Every figure is from the full pass at c9c904b (`make signoff
SIGNOFF_RUN_FLAGS=--record` from a clean clone, `runs/2026-12-26_full_pass_2_1.rst`),
against the release build of 2.0. Report excerpts are in
`runs/reports/full_pass_2_1/`.

| target | specification | measured at c9c904b | run |
|---|---|---|---|
| top cells after synthesis | goal 24,000 (2.1) | 21,924 (2.0: 27,696); placed 31,347 (37,278), 84,769 over all levels | sign-off, goals and size |
| power, batch window | goal 150.0 mW (2.1) | 147.59 mW with the four slices (2.0: 152.11); the top's own cells 25.83 mW (29.83) | sign-off, goals and power |
| clk_core setup, slow corner, func and bist | 150 MHz, slack >= 0 | slice +0.829 ns, top +0.191 ns, flat +0.486 ns | sign-off, slack; own-flat |
| hold, fast corner | slack >= 0 after 50 ps | slice +0.071 ns, top +0.068 ns, flat +0.089 ns | sign-off, slack; own-flat |
| scan shift, 25 MHz | slack >= 0 | top +3.977 ns setup, flat +3.981 ns | sign-off, slack; own-flat |
| workload pass | at most 1,040 cycles | 1,036 cycles at both levels | sign-off, goals |
| top outline | from the 2.1 placement at 55% by class | 3,760.32 x 1,327.62 um, 104 strip rows at 52.2% (the rule needs 102) | own-utilization |
| units in their regions | 95% of each unit's cells | every region at 98.9% or more in the final layout, 99.0% at placement | own-floorplan; CI floorplan check |
| static IR at 1.25 x peak, both levels | 2% per rail | 0.69% VDD, 0.50% VSS | runs/reports/full_pass_2_1/ir.rst |
| EM at 1.25 x peak | 35% of the LEF DC limit | top 21.5% (TopMetal1 beside a south tap), slice 20.6% | own-em |
| clock trunks, clock-path slew | 2 x width and spacing; 0.35 ns | every trunk wire at twice the rule; worst slew 0.185 ns top, 0.142 ns slice | own-trunks, own-clock-slew |
| TopMetal2, supply taps | power only; 5 VDD and 5 VSS on the north and south edges | 5.00 um beside wide lines; 5 + 5 taps alternating at 2.0's places | own-topmetal2, own-taps |
| scan, MBIST, reset, abort on the final netlists | every chain shifts; every SRAM passes at 150 MHz | 4 + 23 chains; 11 SRAMs and their faults; reset and abort runs pass | own-sim-checks |
| coverage, mutants | 90%; sign-off bar | top 98.98% / 98.37%; top mutants 24 of 30 against 26 (open, listed) | sign-off |
| DRC, LVS, antenna, router | clean | clean at both levels, the kit's extra DRC rules included | sign-off |
| spare cells | about 2% | top 464 (2.1%), pitch 224 um, reach 227.6 um; slice as 2.0 | flow spare report |
| slice | Release 2.0's layout | SIGNOFF PASS, every file byte for byte as 2.0's | sign-off |
| bench wall time | 40 s guidance | 39.7 s top, 35.6 s slice | sign-off, bench |

Closed in this part: the unit budgets' total, both goals of the lock (cells
and power), the strip by data flow with its CI check, the outline rule, and
every timing, power, drop, EM, clock, tap and layout check of both
levels. Open, each listed:

- The top is not signed off: its verdict is OPEN on the mutant draw alone,
  24 of 30 caught against 26, with 2.0's six survivors (`signoff/pending`).
- Five units stand over their budgets of the specification while the top is
  1,890 cells under the budgets' total: the top-level glue at 589 against
  290 (the wiring of the paced collection), `mbist_ctrl` at 1,501 against
  1,450 (its three march engines are shared with the slice and unchanged),
  `power_calc` at 918 against 900, `chan_mixer` at 3,106 against 3,100 and
  `adc_cdc` at 503 against 500 (`make unit-cells` at 0e3b799).
- The strip is more crowded at global route than 2.0's (527 gcell edges
  over their adjustment at placement against 127, all with free tracks),
  mostly at the west end of `u_map0`; it routes without violations.
- Repair buffers do not fall with the wire length: 4,383 in the final layout
  against 4,394, since repair after the tree and at global route adds 894.
- The top's worst setup path is the 1.7 mm result wire from slice 0
  (+0.191 ns); the flow's extraction reads such wires about 0.3 ns better
  than sign-off.
- The equivalence check leaves 62 of 16,199 compare points, the FIR's
  product bits, to 20,000 random cycles.
- Weaknesses found in the recovery: the bench's collide run passes with 22
  to 26 cycles to spare around the end of a run; a `POWER_SHIFT` write during
  a run can give one result whose I and Q are shifted differently; an
  `NCO_FREQ` write while the channelizer runs takes effect one cycle later in
  the slot sequence than in 2.0, which the interface document does not give.
- Not run for 2.1: the hand-off views, the spare lists and the spare trial,
  the density deck and the stricter antenna deck, which belong to its
  release; the open items of 2.0 below stand where 2.1 does not change them.

### Release 1.2 figures

Release 1.2 (6b5fc8a, 120 MHz) is recorded in `runs/2026-12-25_release_1_2.rst`,
and its figures table and open items are in this README before the 2.0
release (`git show 78caf39:README.md`).

## Building

| command | what it does |
|---|---|
| `make ci` | the CI checks: RTL, testbench, coverage and mutants of both levels, the slice flow through placement with equivalence and the floorplan check, the top through placement with its floorplan check (units in their regions, seen to fail with the channelizer's region moved), early sign-off of both levels |
| `make bench`, `make bench BENCH_PERIOD=8.333` | the twelve testbench runs at 6.666 ns or at the period given, in Verilator; `make bench-four-state` in the four-state simulator |
| `make bench-wrong-design`, `make bench-edge-check` | the testbench seen to fail at both grades on a wrong design and with the sweeps' stretch taken out |
| `make wrong-design-checks` | the design's assertions (`delay_with_pass`, `no_write_after_swap`) seen to fail in the batch runs at both grades on wrong copies of the sources, and the gate-level abort run on a top with a second configuration register |
| `make slice`, `make top` | each level from RTL to GDS and its views, under `build/`, at the period of `constraints/grade.sdc` |
| `make signoff` | both levels from the sources to GDS, the equivalence of each level's final netlist with the RTL, the sign-off command at each level and the project's own checks; `SIGNOFF_RUN_FLAGS=--release` makes both sign-off runs release runs, and `build/signoff/times.log` gives each step's wall time |
| `make grade-trial` | both levels at another core period (`GRADE_PERIOD`, 6.666 ns) on the same floorplans, the slice to its views and the top through its trees, under `build/grade_PERIOD` |
| `make path-classes`, `make bist-read-timing` | the worst path of each class of both levels, and every memory BIST read timed from its BIST clock pin (`BUILD`, `CORE_PERIOD`, `PATH_STAGES`, `BIST_STAGE` choose the layouts) |
| `make eco-change` | a change in metal alone on a level's final database, from an edit list of spare cells (`LEVEL`, `ECO_EDITS`) |
| `make own-checks`, `make own-sim-checks` | the checks that the sign-off command does not make |
| `make spare-lists` | the spare cells of both levels, from the final DEFs, written to `doc/spares/LEVEL.csv` |
| `make spare-trial` | a change in metal alone on a spare cell of a copy of the final slice, judged by the sign-off command's frozen, routing and antenna checks |
| `make slice-sources`, `make check-slice-sources` | the slice's supply feed points at the top's TopVia2 crossings, written to `signoff/caf_slice.sources.toml` or compared with it |
| `make handoff` | the views of both levels for chip integration, under `build/handoff/`, and the check that they agree (`doc/handoff.rst`) |
| `make density` | the kit's density rules on each level's final GDS, one PASS or FAIL line a rule (the layouts carry no fill, so the minimum densities fail) |
| `make handoff-sums` | the SHA-256 of every hand-off view, written to `doc/handoff.sha256` (`HANDOFF` names another hand-off folder) |
| `make reports` | the delivered report excerpts under `runs/reports/`, from the whole sign-off run of each level |
| `make handoff-wrapper` | the top's timing models in a wrapper with the specification's port budgets, against the top's sign-off |
| `make unit-cells`, `make cell-classes`, `make bus-wires`, `make unit-map` | the top's synthesized cells by unit; a DEF's placed cells and area by class (`CLASS_DEFS`); the reach of the slices' result and write buses in the top's placement (`BUS_DEF`); a picture of the top's placement coloured by unit |

`.ci/run` calls `make ci`; from a clean clone with an empty HOME it passed in
10 min 11 s at commit 10c5547 (Release 2.1's full pass and freeze; the later
commits change documents only), and in 10 min 28 s at d3555e2 for Release
2.0. `make signoff SIGNOFF_RUN_FLAGS=--release` of
Release 2.0 from a clean clone ran as its release record gives, and rebuilt
every layout byte for byte. `build/` may be a link to a cache folder; every
stage reruns when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the IHP SG13G2 kit with its SRAM macros, OpenROAD, Verilator
and KLayout. Synthesis, place and route, simulation and equivalence use the
tools named in `tools/README.rst`, which also gives their versions and the
step that each runs; every command line of theirs is kept in `tools/`.
