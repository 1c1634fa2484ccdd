# Kluang-CAF

Kluang-CAF is the broadcast-signal TDOA correlator of an opportunistic
positioning receiver, implemented in IHP SG13G2. It channelizes a
24.576 MS/s complex ADC stream into four channels, records a 1,024-sample
snapshot of each, correlates it against a downloaded reference capture over a
grid of Doppler and delay bins in four hardened correlator slices
(`caf_slice`), and reports the power map and an interpolated delay peak per
channel over AHB-Lite. The top level is `kluang_caf`. The released grade runs
the core clock at 120 MHz; Release 2.0, in progress on `main`, runs it at
150 MHz.

![kluang_caf layout, Release 1.2](doc/images/kluang_caf.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the views handed to chip integration in `doc/handoff.rst`, and the runs that
decided something in `runs/`.

## Releases

| release | commit | grade | sign-off verdicts (`signoff run --release`) | rebuilt by |
|---|---|---|---|---|
| 1.0 | 2941a4b | 120 MHz | caf_slice PASS; kluang_caf FAIL on the mutant draw alone | `git checkout 2941a4b && make signoff` |
| 1.1 | a720d99 | 120 MHz | caf_slice PASS; kluang_caf FAIL on the mutant draw alone | `git checkout a720d99 && make signoff` |
| 1.2 | 6b5fc8a | 120 MHz | caf_slice_eco PASS; kluang_caf_eco FAIL on the mutant draw alone | `git checkout 6b5fc8a && make signoff` (rebuilds 1.1, then the change) |
| 2.0 | `main`, in progress (RTL frozen at 8a7675d) | 150 MHz | not released; `signoff run` at e032218: caf_slice PASS, kluang_caf OPEN on the mutant draw alone | `make signoff` on `main` |

Each release builds from its own commit with an empty build folder, and its
record in `runs/` gives the commands, times, verdicts and the views' sizes and
checksums (`2026-12-25_release.rst`, `2026-12-25_release_1_1.rst`,
`2026-12-25_release_1_2.rst`).
The sign-off command's `lock` item compares a checkout with the limits that
are locked today, which are 2.0's (`clk_core` at 6.666 ns in func and bist,
and no die-area goal for the slice until 2.0's RTL freeze): a rebuilt 1.0,
1.1 or 1.2 therefore fails `lock` against them, and its other checks judge
it by its own committed limits.

## Status

**Release 1.2 is the current release.** It adds the capture abort,
`CMD.ABORT` (bit 2), which ends a capture in progress in the core cycle that
decodes the write, clears the channel output's marks, tells every slice
through its configuration address 3 and lets a pending MBIST start
(interface document, Commands, Slice behaviour and Colliding requests). It was
made in metal alone on the Release 1.1 databases, with 12 of the slice's 325
spare cells and 41 of the top's 512, and the masks to make anew are Metal2,
Metal3, Metal4, Via1, Via2 and Via3 (`runs/2026-12-25_abort_eco.rst`). Its
slice passes the sign-off command; its top fails on one item, the mutant draw
(23 of 30 caught against a bar of 26, the draw and survivors of 1.1), with the
other 31 checks passing. The 1.2 figures and open items are below.

**Release 2.0 is in progress on `main`**: the same function hardened with
`clk_core` at 150 MHz (6.666 ns), every other requirement as it stands. The
locked limits and testbench are 2.0's, and `signoff lock` passes. Its RTL is
frozen at 8a7675d, and its layouts of e032218 are signed off at 6.666 ns in
every mode: **caf_slice SIGNOFF PASS**, **kluang_caf SIGNOFF OPEN** on the
mutant draw alone (`runs/2026-12-26_closure_150.rst`). It is not yet
released: no `--release` run, hand-off views or release build were made, and
the integration notes (`doc/integration.rst`) still describe Release 1.2.

![kluang_caf layout, Release 2.0 closure](runs/images/closure_6.666_kluang_caf.png)

What 2.0 changed, each from a report of the 150 MHz trial
(`runs/2026-12-26_grade_150_trial.rst`) or of the full pass
(`runs/2026-12-26_full_pass_150.rst`):

- Sources (05f8200, 2ab5050): the capture abort of 1.2 is written into `rtl/`
  and `tb/`, and the testbench takes the core period as one parameter,
  `+period_ns` (6.666 ns unless given), so all twelve runs pass at 6.666 and
  8.333 ns in Verilator and in the four-state simulator. The 1.2 change's
  patches left `main`; the spare-cell change stage stays (`make eco-change`).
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
  top's -0.314 ns of the full pass. The map SRAMs' engines read in two cycles
  and are placed freely: bands at their pin rows raised the top's placement
  congestion from 148 to 719 gcell edges and took 0.5 ns from the result
  collection.
- Outlines at the freeze (cad13b8): the slice at 52% of its synthesized
  netlist, 904.80 x 911.82 um (825,015 um2), one row taller than 1.x; the
  top's strip sized as at 1.0 (55% after 15% for repair), 3,760.32 x
  1,346.52 um.
- Checks: the gate-level abort run times the slices from the decode cycle and
  runs two passes with a write-order checker at every slice's pins; MBIST and
  its fault runs run at 150 MHz; `make wrong-design-checks` sees the new
  assertions and the abort run fail on wrong designs. The review of the 2.0
  plan and its changes is rows S1 to S8 of `doc/design_review.rst`.

### Release 2.0 figures

From the whole sign-off runs of the layouts of e032218 (`signoff run
signoff/NAME.toml --record`, figures in `runs/signoff.csv`), `make own-checks`
and `make own-sim-checks` on the same layouts, and the flow's logs
(`runs/2026-12-26_closure_150.rst`, excerpts in `runs/reports/`). Power, drop
and current density are read in the batch window of the workload run at
150 MHz.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, func and bist | 150 MHz, slack >= 0 | slice +0.829 ns, top +0.526 ns, flat +0.862 ns | sign-off; own-flat |
| hold, fast corner | slack >= 0 after 50 ps | slice +0.071 ns, top +0.046 ns, flat +0.105 ns | sign-off; own-flat |
| scan shift, 25 MHz | slack >= 0 | slice +13.609 ns, top +3.995 ns setup; hold as above | sign-off |
| placed timing, slow corner | within 5% of the period with scan and OCV | slice +0.432 ns, top +0.090 ns | flow, 3_place |
| workload pass | at most 1,040 cycles | 1,036 cycles | sign-off, bench |
| cells after synthesis | slice 17,000, top 15,000 | slice 16,451, top 27,696; placed 116,210 over all levels | sign-off, size and placement |
| slice utilization of the synthesized netlist | 52% at the RTL freeze | 52.27% of the core; outline 904.80 x 911.82 um (825,015 um2) from whole rows at 52% | own-utilization |
| top outline | follows the slices | 3,760.32 x 1,346.52 um; strip 54.19% with 15% for repair against 55% | own-utilization |
| power, batch window | none | slice 29.95 mW, top 152.11 mW with the four slices | sign-off, power; runs/reports/power.rst |
| static IR at peak, per level | slice 0.6%, top 1.0% | slice 0.093% VDD, 0.098% VSS; top 0.464% VDD, 0.347% VSS | sign-off, ir; runs/reports/ir.rst |
| static IR at 1.25 x peak, both levels | 2% per rail | 0.70% VDD, 0.56% VSS | runs/reports/ir.rst |
| EM at 1.25 x peak | 35% of the LEF DC limit | slice 20.6% (Metal1), top 21.7% (TopMetal1 beside a south tap) | own-em; runs/reports/em.rst |
| clock trunks | 2 x width and spacing, 2 um taper at a pin | no taper over 2 um at either level | own-trunks |
| clock-path slew | 0.35 ns | within the limit at every tree pin, every mode and corner | own-clock-slew |
| memory BIST reads from the BIST clock pin | slack >= 0 | worst +1.058 ns (slice rover SRAM), history SRAM +1.272 ns | make bist-read-timing |
| slice channels, feedthrough | at most 25 um; 2 cycles | 20.16 um; 2 cycles | own-floorplan, own-feedthrough |
| scan, MBIST, reset, abort on the final netlists | every chain shifts; every SRAM passes at 150 MHz | 4 + 23 chains; 11 SRAMs and 11 faults; 870 reset samples; abort +2/+4 cycles | own-sim-checks; runs/reports/simulations.rst |
| coverage | 90% lines and branches | slice 99.37% / 99.28%, top 99.06% / 98.23% | sign-off, coverage |
| mutants | sign-off bar | slice 90% and 75% (pass); top 24 of 30 against 26 (open) | sign-off, mutants |
| DRC, LVS, antenna, router | clean | clean at both levels | sign-off |
| spare cells | about 2% of each level's cells | slice 325 (1.98%), top 480 (1.73%) | own-utilization |

Open for 2.0:

- The top's mutant draw: 24 of 30 caught against 26. The survivors are
  `mark_done` inverted, as in 1.x, and five registers with their reset
  removed, which the bench's runs from an all-zero start cannot tell apart;
  the testbench is locked, so no test can be added there
  (`signoff/pending`).
- The release itself: the `--release` run, the hand-off views and their
  checks, the release build from a clean clone and the integration notes.
- The write stage's two copies are placed by the register file and the
  sequencer, not over their pairs of slices, since the timing-driven placer
  put them there with +1.07 ns or more on the buses into the slices; the
  map engines are not placed at their pin rows (above).
- The sign-off command's bench takes 41 to 42 s at 6.666 ns against its 40 s
  guidance, which slows the gate-level and mutant runs; the bench is locked.

Weaknesses of the bench found so far: the edge check follows the bench's own
model of the AHB crossing, so a design with one more synchronizer stage would
only shift every reached cycle; the sweep of aborts after CAPTURE starts at
the earliest cycle that a write can reach (7 to 14 at 8.333 ns, 9 to 16 at
6.666 ns); at 6.666 ns the fabric and core edges drift by 1 ps per fabric
cycle and a reset release can fall on a core edge. A drain that skips its
wait for `map_busy` survives every run, because the last map write lands one
cycle before the swap. The gate-level abort run covers an abort of armed
slices only, and it passes a slice that goes idle early.

### Release 1.2 figures

Figures come from the whole sign-off runs of the change's configurations in
the release build of 6b5fc8a (`signoff run signoff/NAME_eco.toml`,
build/signoff/NAME_eco, recorded in that commit's `runs/signoff.csv`), from its
`make eco-own-checks eco-own-sim-checks` and final-netlist equivalence on the
same layouts, and from the flow's logs; where the change leaves a figure as
it was, the table says so. The make targets named in this part are those of
6b5fc8a. Power, drop and current density are read in the
batch window of the workload run, the specification's peak workload
(`runs/2026-12-25_peak_power.rst`). The delivered report excerpts are in
`runs/reports/`, and the integration notes in `doc/integration.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, every mode | 120 MHz, slack >= 0 | slice +0.900 ns, top +0.660 ns (1.1: +0.661 ns), flat +0.916 ns; the abort's slowest path +0.804 ns | sign-off; own-flat; runs/reports/timing_eco.rst |
| hold, fast corner | slack >= 0 after 50 ps | slice +0.078 ns, top +0.029 ns, flat +0.091 ns | sign-off; own-flat; runs/reports/timing_eco.rst |
| scan shift, 25 MHz | slack >= 0 | slice +14.067 ns, top +5.182 ns setup; hold as above | sign-off |
| placed timing, slow corner, before the tree | slack >= 0 with scan and 5% OCV | slice +0.853 ns, top +0.744 ns | flow, 3_place |
| workload pass | at most 1,040 cycles | 1,036 cycles | sign-off, bench |
| cells after synthesis | slice 17,000, top 15,000 | Release 1.1: slice 16,346 (LANES = 6), top 25,860, all levels 86,886 logic cells; the change adds no cell and wires 12 and 41 spares | sign-off, size; runs/2026-12-25_lanes.rst |
| placed cells | about 83,000 | 110,699 (top 34,671, slices 4 x 19,007), spare cells included | sign-off, placement |
| slice utilization of the synthesized netlist | 52% +- 1 point | 52.38% of the core, 52.85% with the 325 spare cells; 59.94% with the tree and repairs | own-utilization |
| slice outline | fixed at the RTL freeze | die 904.80 x 908.04 um (821,595 um2), core 901.92 x 903.42 um, taken as fixed figures | sign-off, goals; runs/2026-12-25_fixed_outline.rst |
| top outline | fixed at Release 1.0 | die 3,760.32 x 1,327.62 um, taken as fixed figures; the strip holds 47.34% of the netlist, 54.44% with 15% for repair against the 55% that sized it, and the 512 spare cells add 0.63 points | own-utilization |
| power, batch window | none | slice 23.15 mW, top 121.54 mW with the four slices | sign-off, power; runs/reports/power_eco.rst |
| static IR at peak, per level | slice 0.6%, top 1.0% | slice 0.079% VDD, 0.081% VSS; top 0.358% VDD, 0.255% VSS | sign-off, ir; runs/reports/ir_eco.rst |
| static IR at 1.25 x peak, both levels | 2% per rail | 0.547% VDD, 0.419% VSS (the slice's drop from its TopVia2 crossings adds to the top's) | runs/reports/ir_eco.rst |
| EM at 1.25 x peak current | 35% of the LEF DC limit | slice 16.8% (Metal1 rails); top 17.2% (Metal1), every via class at 7.8% or less (TopVia2 beside a south tap) | own-em; runs/reports/em_eco.rst; runs/2026-12-25_tap_em.rst |
| clock-path slew | 0.35 ns at every tree pin, every mode and corner | worst 0.191 ns slice, 0.203 ns top (slow corner) | own-clock-slew |
| clk_core across both levels | slice registers at the top's latency | spread over every register of both levels 0.395 ns slow, 0.174 ns fast; hold across slice edges +0.204 ns fast | flat timing; runs/2026-12-25_clock_balance.rst |
| clock trunks | 2 x width and spacing, 2 um taper at a pin | slice 1 taper of 2.42 um; top 3, longest 2.51 um (open) | own-trunks; runs/2026-12-25_trunk_tapers.rst |
| TopMetal2 | top only, power only, TM2.bR | slice none; top 5 um beside wide lines | own-topmetal2 |
| supply taps | 5 VDD and 5 VSS, north and south | 5 + 5, alternating, even pitch | own-taps |
| slice channels | at most 25 um | 20.16 um | own-floorplan |
| pin order | written, by interface | both levels from `flow/LEVEL/pin_order.txt`, checked on the final layouts | own-floorplan; runs/2026-12-25_pin_order.rst |
| feedthrough latency | at most 3 cycles, equal in all slices | 2 cycles; channel nets have no top cell | own-feedthrough |
| scan, final netlists | every chain shifts | 4 slice chains, 23 top chains; no wired spare flip-flop, so no flop off the chains | own-sim-checks; runs/reports/simulations_eco.rst |
| MBIST, final netlists | every SRAM passes through the TAP | 11 SRAMs | own-sim-checks; runs/reports/simulations_eco.rst |
| MBIST faults, final netlists | a stuck SRAM pin sets that SRAM's FAIL bit alone | 11 faults in all three SRAM types and all four slices, each with its reference signature; 2 runs with a wrong expectation fail | own-sim-checks, mbist-faults |
| reset, four-state | no control output unknown | 870 samples, patched RTL and top netlist | own-sim-checks; runs/reports/simulations_eco.rst |
| capture abort, final netlists | a stalled capture ends on CMD.ABORT | stalled 600 us, aborted with no flag and the slices idle, then a good capture | eco-own-sim-checks, abort-check |
| coverage | 90% lines and branches | with the abort runs: top 99.0% / 98.3%, slice 99.4% / 99.3% | sign-off, coverage |
| mutants | sign-off bar | slice 90% and 75% (pass); top 76.7% of the full draw, bar 85% (open); the change adds no survivor | sign-off, mutants |
| DRC, LVS, antenna, router | clean | clean at both levels | sign-off |
| change in metal alone | base layers, pins, outline, netlist kept | frozen passes at both levels (0 cells added, moved or resized; 29 and 93 nets rerouted); masks Metal2 to Metal4 and Via1 to Via3 | sign-off, frozen; make eco-masks; runs/2026-12-25_abort_eco.rst |
| equivalence of the final netlists | none | both changed levels proved equal to the patched RTL with test_mode at 0 and free, no point open; the proof fails on the change with one connection wrong | make eco-signoff; runs/2026-12-25_abort_eco.rst |
| spare cells | about 2% of each level's cells | slice 325 (1.99%), top 512 (1.98%), reach 182 and 204 um; the abort uses 12 and 41 | own-utilization; doc/spares; runs/2026-12-25_spare_cells.rst |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | both changed levels, views agree | make handoff; runs/2026-12-25_release_1_2.rst |

Open:

- The top's mutant draw: seven survivors, which the mutants record traces
  through the RTL; none changes a port under the specified resets. A checker
  bound inside the design caught the lost resets in RTL simulation, but the
  testbench must stay at the ports, and it was withdrawn. With `patience`
  the sign-off command still runs the proofs at 20 s; run by hand for up to
  1,800 s, two end with a difference in the proof model and five stay
  undecided, so none is replaced by a new draw.
- Clock trunk tapers over the 2 um that the specification allows at a load
  pin: one in the slice (2.42 um) and three at the top (up to 2.51 um), each
  beside another net's wire within the trunk rule's spacing, after three
  attempts (`runs/2026-12-25_trunk_tapers.rst`).
- The top has 25,860 cells against the plan's 15,000, most of them in the
  channelizer.
- The sign-off's rtl check leaves 392 compare points of the slice (lane and
  rotator products) and 147 of the top (channelizer products) to random
  runs; the flow's equivalence proves both final netlists in full.
- The result-path logic is placed freely rather than in a band under the map
  SRAMs, which kept the strip's only east-west routing corridor open.
- The align run covers five sample offsets, not every cycle of a transfer
  between clocks. The RTL runs start from zero, so resets from a random
  start state are run only on the netlists: in the sign-off gate-level runs,
  from three random starts and all ones, and in the own four-state reset
  simulation.
- The SIG_SEL walk of the MBIST run fails with no wait in Run-Test/Idle, but
  still passes with the one tck period that the old read left (4.8 core
  periods), since a slice signature trails its SIG_SEL by 4 core cycles and
  the good signatures of the 512x32 and 256x64 SRAMs are equal.
- Some abort windows cannot be reached from the bus: a write reaches the core
  at least 18 core cycles after CAPTURE, so an abort while the slices are
  configured or armed before the mark, the clear of the mark request in the
  abort cycle and the arming that waits for idle slices after an abort are
  not exercised at the ports. A scratch mutant that drops the mark request's
  clear survives the testbench. No port shows the core cycle that decodes a
  write, so the abort's end-cycle run checks both sides of the boundary
  rather than the cycle itself. The rover SRAM's contents after an abort are
  not observable at the ports.
- The change's frozen check counts Metal1 and the Metal4 and Via3 of the
  change, although the mask XOR finds Metal1 unchanged (new Via1 cuts lie
  inside cell pins) and Metal4 and Via3 change only where a rerouted net lost
  its old via.
- The top's netlist comparison (`equiv`) of the change uses the 1.1
  synthesized netlist with the same edits as its reference, since against
  the patched RTL's own synthesis it leaves 19 multiplier registers
  undecided; the change's final netlist is proved against the patched RTL
  by the rtl check and the flow's equivalence.
- A spare flip-flop wired in by a later change would be off the scan chains;
  the scan check passes one only when `doc/spares/wired_flops.txt` lists it.

## Building

| command | what it does |
|---|---|
| `make ci` | the CI checks: RTL, testbench, coverage and mutants of both levels, the slice flow through placement with equivalence and the floorplan check, early sign-off of both levels |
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
| `make reports` | the delivered report excerpts under `runs/reports/`, from the whole sign-off run of each level |
| `make handoff-wrapper` | the top's timing models in a wrapper with the specification's port budgets, against the top's sign-off |

`.ci/run` calls `make ci`; from a clean clone with an empty HOME it passed in
11 min 10 s at commit 8a4a560 (2.0 frozen RTL, limits at 6.666 ns; later
commits change documents only). `make signoff` of Release 1.2 from a clean
clone ran as its release record gives, and rebuilt every layout byte for
byte; on `main` it builds the 2.0 sources at the locked 6.666 ns, whose steps
the closure record gives (there with `--record`). `build/` may be a
link to a cache folder; every stage reruns when the content of its inputs
changes.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the IHP SG13G2 kit with its SRAM macros, OpenROAD, Verilator
and KLayout. Synthesis, place and route, simulation and equivalence use the
tools named in `tools/README.rst`, which also gives their versions and the
step that each runs; every command line of theirs is kept in `tools/`.
