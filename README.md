# Kluang-CAF

Kluang-CAF is the broadcast-signal TDOA correlator of an opportunistic
positioning receiver, implemented in IHP SG13G2. It channelizes a
24.576 MS/s complex ADC stream into four channels, records a 1,024-sample
snapshot of each, correlates it against a downloaded reference capture over a
grid of Doppler and delay bins in four hardened correlator slices
(`caf_slice`), and reports the power map and an interpolated delay peak per
channel over AHB-Lite. The top level is `kluang_caf`. The current release,
2.3, runs the core clock at 150 MHz.

![kluang_caf layout, Release 2.3](doc/images/kluang_caf.png)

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
| 2.3 | 4508fab | 150 MHz | **caf_slice PASS; kluang_caf PASS** | `git checkout 4508fab && make signoff SIGNOFF_RUN_FLAGS=--release` |

Each release builds from its own commit with an empty build folder, and its
record in `runs/` gives the commands, times, verdicts and the views' sizes and
checksums (`2026-12-25_release.rst`, `2026-12-25_release_1_1.rst`,
`2026-12-25_release_1_2.rst`, `2026-12-26_release_2_0.rst`,
`2026-12-26_release_2_1.rst`, `2026-12-26_release_2_2.rst`,
`2026-12-27_release_2_3.rst`). The checksums of the 2.3 views are in
`doc/handoff.sha256`. The sign-off command's `lock` item compares a checkout
with the limits that are locked today, which are those of 2.2 and 2.3: `clk_core` at 6.666 ns in func and bist, the slice's die area of
790,200 to 791,400 um2, and the top's goals of at most 24,000 cells after
synthesis, at most 140.0 mW in the workload window and a die area of
4,806,900 to 4,808,100 um2. A rebuilt 1.0 to 2.1 therefore fails `lock`
against them, and its other checks judge it by its own committed limits.

## Status

**Release 2.3 is the current release, and both levels are signed off.** It
mends seven defects of Release 2.2 that were found at the top's ports against
the specification and the interface document, with the slice, the outlines,
the ports, the register map and the 150 MHz grade of 2.2. The RTL and
constraints of the top changed in one commit (0e4408d), the top was laid out
again, and the release build of 4508fab, from a clean clone with an empty build
folder and an empty HOME, built and judged both levels with `make signoff
SIGNOFF_RUN_FLAGS=--release` in 43 minutes
(`runs/2026-12-27_release_2_3.rst`):

- **caf_slice SIGNOFF PASS**, 30 checks passed. Its layout and views are
  those of 2.2 byte for byte.
- **kluang_caf SIGNOFF PASS**, 31 checks passed, with its goals (cells,
  power and die area) met.
- Own checks 17 of 17, own simulation checks all passing, both final
  netlists EQUIVALENT, hand-off views of both levels agreeing.

What 2.3 changes against 2.2 (each defect has a testbench run that fails on
47c9e48, the last 2.2 commit, and passes now; `make bench-added-check` shows
the failures again):

| defect of 2.2 | mend | run |
|---|---|---|
| after `rst_fab_n`, address phases on the third to fifth `clk_fab` edge were ignored, and on a shared bus their data phases ended OKAY with no data | the slave's reset state is IDLE; a transfer taken before the bridge half is up waits, as one during a core reset does | `fabric_reset_exit` |
| a fabric reset while a reference write waited for its slice wrote 0 to half-word 0 | the register file takes the address and data as it accepts the write | `fabric_reset_reference` |
| a capture across `CTRL.CHAN_EN` cleared and set again was reported good | the channelizer's clear at the enable fails the capture as an ADC flush does | `capture_chan_en` |
| an ADC reset in the cycle after the marked channel-0 word left the capture busy for good | the channel output register is kept through a flush, like the mark state | `flush_mark` |
| `DOPPLER_START` written during a run was never used, and `DOPPLER_STEP` accumulated | each row starts at `DOPPLER_START + r * DOPPLER_STEP` from the registers of that moment | `doppler_row` |
| a reset of one domain cleared both flops of a crossing half asynchronously to its clock, so reset-tree skew could pass a pulse to logic that is not reset | each half takes the other domain's reset through `reset_cross`, on its own clock, and the crossings' held data have no reset | `reset_skew` |
| the MBIST status bits into the TAP were bounded to 40 ns, while FAIL must lead DONE by one `clk_core` cycle | bounded to one `clk_core` period, with the reason in the constraint | constraints |

Beside the mends, the route stage now routes a clock trunk again, clear of
the shape, where the router ran it within the rule's spacing of a supply
shape (6224167; the first layout of the mended top failed the trunk check
there), and three added runs catch mutants that the twelve runs of 2.2 let
survive. The testbench's reaches into the design, which the added runs need,
sit in `tests/bench/design_probes.sv`, outside the files that the sign-off
command reads.

### Release 2.3 figures

Every figure is from the release build of 4508fab
(`runs/2026-12-27_release_2_3.rst`) unless its run says otherwise: its
sign-off runs (`signoff run signoff/NAME.toml --release` inside `make
signoff`), `make own-checks` and `make own-sim-checks` in the same build, its
flow logs, and the targets named on its layouts. The slice's layout and
views are those of 2.2 byte for byte, so its figures are 2.2's. Power, drop
and current density are read in the batch window of the workload run at
150 MHz. Report excerpts are in `runs/reports/`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, func and bist | 150 MHz, slack >= 0 | slice +0.657 ns, top +0.361 ns, flat +0.297 ns (2.2: +0.657, +0.235, +0.142) | sign-off, slack; own-flat |
| hold, fast corner | slack >= 0 after 50 ps | slice +0.095 ns, top +0.084 ns, flat +0.090 ns | sign-off, slack; own-flat |
| scan shift, 25 MHz | slack >= 0 | flat +3.982 ns setup, +0.090 ns hold | own-flat |
| flow against sign-off | the top's 20 worst setup ends within 0.05 ns, or explained | all 20 read 0.051 to 0.125 ns worse in the flow in func and bist (2.2: 0.065 to 0.096), on the safe side (listed) | make endpoint-compare |
| workload pass | at most 1,040 cycles | 1,036 cycles at both levels | sign-off, goals |
| top cells after synthesis | goal 24,000 | 22,265 (2.2: 21,819; the per-row product and the crossing resets) | sign-off, goals and size |
| power, batch window | goal 140.0 mW | **117.613 mW**, each slice 23.118 mW (2.2: 118.212), at zero delay | sign-off, goals and power; runs/reports/power.rst |
| power with cell delays, one pass | none (the goal is judged at zero delay) | OpenROAD over slice 0's pass 12: top's own logic 25.371 mW zero delay, 39.008 mW timed (35.0%, the channelizer 47.9%); slice 23.233 / 31.489 mW; chip 118.303 / **164.964 mW** (28.3%); the router's timer reads the chip 142.883 mW timed | make timed-power, timed-power-top on the build of 6224167 (the same layouts) |
| outlines | goals 790,200 to 791,400 um2 (slice), 4,806,900 to 4,808,100 um2 (top) | slice 904.80 x 874.02 um (790,813 um2); top 3,760.32 x 1,278.48 um (4,807,494 um2), strip of 101 rows at 54.91% against 55% | sign-off, goals; own-utilization |
| units in their regions | 95% of each unit's cells | write stages 100%, every region 98.2% or more | own-floorplan; CI floorplan check |
| static IR at peak, per level | slice 0.6%, top 1.0% | slice 0.076% VDD, 0.082% VSS; top 0.308% VDD, 0.260% VSS | sign-off, ir; runs/reports/ir.rst |
| static IR at 1.25 x peak, both levels | 2% per rail | 0.48% VDD, 0.43% VSS | runs/reports/ir.rst |
| EM at 1.25 x peak | 35% of the LEF DC limit | top 17.6% (Metal1 VDD), slice 17.6% (Metal1 VSS) | own-em; runs/reports/em.rst |
| clock trunks | 2 x width and spacing, 2 um taper at a pin | every trunk wire at twice the rule, nearest Metal5 neighbour 0.420 um; longest taper 1.98 um top, 1.67 um slice | own-trunks |
| clock-path slew | 0.35 ns | worst 0.206 ns top (a `clk_core` buffer), 0.189 ns slice (the rover SRAM's BIST clock pin), slow corner | own-clock-slew |
| TopMetal2, supply taps | top only, power only; 5 VDD and 5 VSS | slice none; top 5.00 um beside wide lines; 5 + 5 taps alternating | own-topmetal2, own-taps |
| memory BIST reads from the BIST clock pin | slack >= 0 | worst +0.785 ns (slice reference SRAM), top +1.085 ns (history SRAM) | make bist-read-timing |
| path classes | slack >= 0 in every class | every class of both levels met at placement, after the trees and routed; worst routed class the mixer, +0.297 ns | make path-classes |
| scan, MBIST, reset, abort, power shift, collide margin, added runs | every chain shifts; every SRAM passes at 150 MHz; one shift per run; no negative margin; the added runs pass and fail on 2.2 | 4 + 23 chains; 11 SRAMs and 11 fault runs; every map cell at one shift; margins 63 / 21 / 292 cycles at 6.666 ns and 58 / 9 / 277 at 8.333 ns; the nine added runs pass at both grades in both simulators, and the six for the 2.2 defects fail on 47c9e48 | own-sim-checks; runs/reports/simulations.rst |
| coverage | 90% lines and branches | slice 99.38% / 99.06%, top 99.00% / 98.23% | sign-off, coverage |
| mutants | sign-off bar (85%, control 70%) | slice 26 of 30 and 15 of 20; top 26 of 30 and 17 of 20 | sign-off, mutants |
| DRC, LVS, antenna, router | clean | clean at both levels; the kit's extra DRC rules, which a release run leaves out, passed on these layouts in non-release runs (slice 786 s at 0e4408d, top 2,197 s at 0c51f74); the stricter antenna deck was not run again | sign-off; runs/2026-12-27_release_2_3.rst |
| supply netlist view against GDS | LVS match | not run again for 2.3; the slice's views are 2.2's, whose LVS matched (runs/2026-12-26_handoff_lvs_2_2.rst) | make handoff-lvs |
| global route crowding | no overflow | no overflow; top 962 gcell edges over their adjustment at placement, 1,813 at global route and 2,863 after repair, all with free tracks (2.2: 1,097, 1,932, 1,960); slice none | flow logs |
| spare cells | about 2% of each level's cells | slice 338 in 26 clusters, pitch 170 um; top 464 in 29 clusters, pitch 224 um; a trial change in metal alone at each level passes frozen, routing and antenna | make spare-lists, spare-trial |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC at 6.666 ns | both levels, views agree; wrapper port slacks with the specification's budgets within 0.11 ns of sign-off with ideal clocks at every functional interface, but the scan outputs' hold reads 0.437 ns (slow) and 0.190 ns (fast) above sign-off | make handoff, handoff-wrapper; doc/handoff.rst |
| rebuild | byte for byte | the release build's layouts equal a build of 6224167 on the same machine, and the slice's equal 2.2's; no second clean build of 4508fab was made | runs/2026-12-27_release_2_3.rst |
| bench CPU time | 40 s guidance | 60 s top, 62 s slice for the twelve runs of the sign-off command (2.2: 64 and 59); margin not kept | sign-off, bench |

Closed at 2.3: the seven defects of the 2.2 top, each with a run that fails
on 47c9e48 (the MBIST status bound in the constraints), a clock trunk that
the router ran within the rule's spacing of a supply shape, and three
mutants that the bench let survive, each caught by an added run. Open for
2.3, each with its reason:

- The sign-off command takes twelve bench runs and refuses a bench that
  reaches inside the design, so its bench, coverage, gate-level and mutant
  items see the twelve runs of 2.2; the nine added runs, whose probes reach
  inside, are judged by `make own-sim-checks` and CI. The three mutants that
  they catch therefore still survive the sign-off draw, which passes at 26 of
  30 against 26; the fourth survivor (`cfg_wdata_q` of a write stage without
  its reset) is equivalent.
- The bench's twelve runs take 60 to 62 s of CPU against the 40 s guidance.
- With cell delays the chip reads 165.0 mW over one workload pass in
  OpenROAD (142.9 mW in the router's timer), above the 140.0 mW goal that
  sign-off judges at zero delay; the channelizer holds most of the top's
  glitches. IR and EM are checked at 1.25 times the zero-delay figure.
- A crossing half is cleared by another domain's reset two stages after that
  reset reaches it, and the toggle that the same reset clears on the far
  side passes more cells to the half's synchronizer, so at worst both arrive
  at one edge. That order is argued in the run record, not timed: the
  constraints bound the reset's path from above only.
- A TAP held without `tck` through a `rst_core_n` pulse that follows an odd
  number of MBIST Update-DRs lets the core take the last update again; the
  specification asks for every clock running during a reset.
- `rst_core_n` asserts asynchronously in the core, so a register that drives
  an SRAM input can clear at any point of a cycle; an access in flight then
  was not analysed against the specification's promise that the SRAM
  contents stay.
- The flow reads the top's worst setup ends 0.051 to 0.125 ns worse than
  sign-off, on the safe side, against the 0.05 ns asked.
- The top's timing models, in the wrapper with ideal clocks, read the scan
  outputs' hold 0.437 ns (slow) and 0.190 ns (fast) above sign-off; every
  functional interface lies within 0.11 ns.
- The strip is crowded at global route (2,863 edges after repair, all with
  free tracks) and its cells fill 54.91% of its rows against 55%.
- Metal fill: the layouts carry none, so every minimum density of the kit's
  deck fails (not run again for 2.3); chip integration fills the block.
- The sign-off command's RTL check leaves 226 of the slice's 1,851 register
  next states and 73 of the top's 16,211 compare points to 20,000 random
  cycles; the equivalence check proves both final netlists in full.
- The supply netlist LVS, the stricter antenna deck and `make density` were
  not run again for 2.3, and the LVS compares the kit's SRAMs at their pins.
- The specification's FIR section gives the 120 MHz figure of 14.6 cycles an
  output (18.3 at 150 MHz).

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
the bench at 8.333 ns; the collide margin of `make signoff` fails it. The
top's timed replay lets a bus check or a channel word match one cycle early
or late at a crossing, capped per transfer and per word. The `doppler_row`
run relies on its write landing in row 1, `flush_mark` prints CAPTURE_TIME
without checking it, and `reset_skew` models the skew of one flop's clear
(and of the bridge's request fields) in zero-delay simulation.

## Release 2.2

Release 2.2 (2e167d7) brought the top's workload power from 147.955 to
118.212 mW and was the first release whose top passed its release sign-off
(`runs/2026-12-26_release_2_2.rst`). Its figures, closed and open items are
in this README as it stood before 2.3's release (`git show 47c9e48:README.md`),
and its views in `git show 47c9e48:doc/handoff.rst`.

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
| `make ci` | the CI checks: RTL, testbench, coverage and mutants of both levels, the added bench runs and their check against 2.2, the slice flow through placement with equivalence and the floorplan check, the top through placement with its floorplan check (units in their regions, seen to fail with the channelizer's region moved), early sign-off of both levels |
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

`.ci/run` calls `make ci`, which runs the collide margin and the added bench
runs with their check against 2.2 as well; from a clean clone with an empty
HOME it passed in 16 min 52 s at 63d83c7 (2.3 with its documents; the later
commits change the README only) and in 16 min 58 s at 4508fab, the 2.3
release commit, while the release build shared the machine, in 14 min 48 s at 50af176 (2.2), in 12 min 40 s at
553d42d (2.1) and in 10 min 28 s at d3555e2 (2.0). `make signoff
SIGNOFF_RUN_FLAGS=--release` of Release 2.3 from a clean clone ran as its
release record gives. `build/` may be a link to a cache folder; every stage
reruns when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the IHP SG13G2 kit with its SRAM macros, OpenROAD, Verilator
and KLayout, and sby with Yosys for the march engine proof. Synthesis, place
and route, simulation and equivalence use the tools named in
`tools/README.rst`, which also gives their versions and the step that each
runs; every command line of theirs is kept in `tools/`.
