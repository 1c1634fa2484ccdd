# Kluang-CAF

Kluang-CAF is the broadcast-signal TDOA correlator of an opportunistic
positioning receiver, implemented in IHP SG13G2 at 120 MHz. It channelizes a
24.576 MS/s complex ADC stream into four channels, records a 1,024-sample
snapshot of each, correlates it against a downloaded reference capture over a
grid of Doppler and delay bins in four hardened correlator slices
(`caf_slice`), and reports the power map and an interpolated delay peak per
channel over AHB-Lite. The top level is `kluang_caf`.

![kluang_caf layout](doc/images/kluang_caf.png)

The specification is in `doc/specification.rst`, the ports and registers in
`doc/interface.rst`, the review of the plan in `doc/design_review.rst`, and
the views handed to chip integration in `doc/handoff.rst`, and the runs that
decided something in `runs/`.

## Status

**Release 1.1** is commit a720d99, which gave every figure below. From a
clean clone of it with an empty build folder, `make signoff` rebuilt both
levels to GDS byte for byte as recorded, and the release runs ended:
caf_slice **SIGNOFF PASS** (30 checks); kluang_caf **SIGNOFF FAIL** on one
item, the mutant draw (23 of 30 caught against a bar of 26), with the other
30 checks passing. `make handoff` built and checked the views of both
levels. The record, with commands, times, verdicts and the views' sizes and
checksums, is `runs/2026-12-25_release_1_1.rst`. Release 1.0 stays at commit
2941a4b with its record, `runs/2026-12-25_release.rst`.

Changes from 1.0:

- Spare cells for metal-only changes in both levels: 25 clusters of 13 cells
  in the slice (pitch 185 um) and 32 of 16 in the top's strip (pitch
  200 um), fixed before placement, tied off and off the scan chains, listed
  in `doc/spares/` (`runs/2026-12-25_spare_cells.rst`).
- The top's outline is taken as fixed figures, die 3,760.32 x 1,327.62 um as
  released, and own-utilization checks it and the strip's utilization.
- The top's TopMetal2 straps are 12 um wide, so every TopVia2 crossing has six
  cuts: the worst via at 1.25 times peak fell from 32.3% to 7.8% of the LEF
  limit, and the top's drop from 0.627% to 0.358% (`runs/2026-12-25_tap_em.rst`).
  The supply taps keep their x positions; their centres follow the wider
  straps, so the LEF's tap shapes are 12 um high.
- Both final netlists are proved equal to the RTL in `make signoff`
  (`runs/2026-12-25_final_equivalence.rst`).
- MBIST is run on the final netlists with eleven stuck SRAM pins, each caught
  by its own FAIL bit and its reference signature
  (`runs/2026-12-25_mbist_faults.rst`). A signature is read at least 8
  `clk_core` periods after the Update-DR that selects it, which the interface
  document now states.
- The top's sign-off configuration sets `patience = 5`; the mutant proofs are
  still run at their 20 s limit (`runs/2026-12-25_mutants.rst`).
- Timing: slice setup +0.836 to +0.900 ns, top +0.656 to +0.661 ns; hold
  slice +0.056 to +0.078 ns, top +0.059 to +0.029 ns. Power in the batch
  window: slice 22.86 to 23.15 mW, top 120.69 to 121.53 mW.

The design is **not signed off**. The slice passes the sign-off command
(SIGNOFF PASS). The top ends in SIGNOFF OPEN: every check passes but the
mutant check, at 23 of 30 mutants caught against a bar of 26. Closed: timing
in every mode and corner, power, IR and EM at the peak workload, DRC, LVS,
antennas, routing, equivalence, crossings, coverage, and the own checks but
two. Open: the top's mutant draw and the clock trunk tapers, listed in
`signoff/pending` and below. RTL is frozen (see the specification, RTL
status).

Figures come from the whole sign-off runs of both levels on the layouts of
commit a720d99 (`signoff run signoff/NAME.toml --record`, build/signoff/NAME,
recorded in `runs/signoff.csv`), from `make own-checks own-sim-checks` and the
final-netlist equivalence on the same layouts, and from the flow's logs.
Power, drop and current density are read in the batch window of the workload
run, the specification's peak workload (`runs/2026-12-25_peak_power.rst`).
The delivered report excerpts are in `runs/reports/`, and the integration
notes in `doc/integration.rst`.

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, every mode | 120 MHz, slack >= 0 | slice +0.900 ns, top +0.661 ns, flat +0.916 ns | sign-off; own-flat; runs/reports/timing.rst |
| hold, fast corner | slack >= 0 after 50 ps | slice +0.078 ns, top +0.029 ns, flat +0.091 ns | sign-off; own-flat; runs/reports/timing.rst |
| scan shift, 25 MHz | slack >= 0 | slice +14.067 ns, top +5.182 ns setup; hold as above | sign-off |
| placed timing, slow corner, before the tree | slack >= 0 with scan and 5% OCV | slice +0.853 ns, top +0.744 ns | flow, 3_place |
| workload pass | at most 1,040 cycles | 1,036 cycles | sign-off, bench |
| cells after synthesis | slice 17,000, top 15,000 | slice 16,346 (LANES = 6), top 25,860, all levels 86,886 logic cells | sign-off, size; runs/2026-12-25_lanes.rst |
| placed cells | about 83,000 | 110,699 (top 34,671, slices 4 x 19,007), spare cells included | sign-off, placement |
| slice utilization of the synthesized netlist | 52% +- 1 point | 52.38% of the core, 52.85% with the 325 spare cells; 59.94% with the tree and repairs | own-utilization |
| slice outline | fixed at the RTL freeze | die 904.80 x 908.04 um (821,595 um2), core 901.92 x 903.42 um, taken as fixed figures | sign-off, goals; runs/2026-12-25_fixed_outline.rst |
| top outline | fixed at Release 1.0 | die 3,760.32 x 1,327.62 um, taken as fixed figures; the strip holds 47.34% of the netlist, 54.44% with 15% for repair against the 55% that sized it, and the 512 spare cells add 0.63 points | own-utilization |
| power, batch window | none | slice 23.15 mW, top 121.53 mW with the four slices | sign-off, power; runs/reports/power.rst |
| static IR at peak, per level | slice 0.6%, top 1.0% | slice 0.079% VDD, 0.081% VSS; top 0.358% VDD, 0.255% VSS | sign-off, ir; runs/reports/ir.rst |
| static IR at 1.25 x peak, both levels | 2% per rail | 0.547% VDD, 0.419% VSS (the slice's drop from its TopVia2 crossings adds to the top's) | runs/reports/ir.rst |
| EM at 1.25 x peak current | 35% of the LEF DC limit | slice 16.8% (Metal1 rails); top 17.2% (Metal1), every via class at 7.8% or less (TopVia2 beside a south tap) | own-em; runs/reports/em.rst; runs/2026-12-25_tap_em.rst |
| clock-path slew | 0.35 ns at every tree pin, every mode and corner | worst 0.191 ns slice, 0.203 ns top (slow corner) | own-clock-slew |
| clk_core across both levels | slice registers at the top's latency | spread over every register of both levels 0.395 ns slow, 0.174 ns fast; hold across slice edges +0.204 ns fast | flat timing; runs/2026-12-25_clock_balance.rst |
| clock trunks | 2 x width and spacing, 2 um taper at a pin | slice 1 taper of 2.42 um; top 3, longest 2.51 um (open) | own-trunks; runs/2026-12-25_trunk_tapers.rst |
| TopMetal2 | top only, power only, TM2.bR | slice none; top 5 um beside wide lines | own-topmetal2 |
| supply taps | 5 VDD and 5 VSS, north and south | 5 + 5, alternating, even pitch | own-taps |
| slice channels | at most 25 um | 20.16 um | own-floorplan |
| pin order | written, by interface | both levels from `flow/LEVEL/pin_order.txt`, checked on the final layouts | own-floorplan; runs/2026-12-25_pin_order.rst |
| feedthrough latency | at most 3 cycles, equal in all slices | 2 cycles; channel nets have no top cell | own-feedthrough |
| scan, final netlists | every chain shifts | 4 slice chains, 23 top chains | own-sim-checks; runs/reports/simulations.rst |
| MBIST, final netlists | every SRAM passes through the TAP | 11 SRAMs | own-sim-checks; runs/reports/simulations.rst |
| MBIST faults, final netlists | a stuck SRAM pin sets that SRAM's FAIL bit alone | 11 faults in all three SRAM types and all four slices, each with its reference signature; 2 runs with a wrong expectation fail | own-sim-checks, mbist-faults |
| reset, four-state | no control output unknown | 870 samples, RTL and top netlist | own-sim-checks; runs/reports/simulations.rst |
| coverage | 90% lines and branches | top 99.0% / 98.2%, slice 99.4% / 99.3% | sign-off, coverage |
| mutants | sign-off bar | slice 90% and 75% (pass); top 76.7% of the full draw, bar 85% (open) | sign-off, mutants |
| DRC, LVS, antenna, router | clean | clean at both levels | sign-off |
| equivalence of the final netlists | none | both levels proved equal to the RTL with test_mode at 0 and free, no point open (the sign-off's rtl check leaves 392 and 147 points to random runs) | make signoff; runs/2026-12-25_final_equivalence.rst |
| spare cells | about 2% of each level's cells | slice 325 (1.99%), top 512 (1.98%), reach 182 and 204 um | own-utilization; doc/spares; runs/2026-12-25_spare_cells.rst |
| hand-off views | GDS, LEF, Liberty, netlists, SPEF, SDC | both levels, views agree | make handoff; runs/2026-12-25_release_1_1.rst |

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
- A capture cannot be aborted, and the align run covers five sample offsets,
  not every cycle of a transfer between clocks. The RTL runs start from
  zero, so resets from a random start state are run only on the netlists:
  in the sign-off gate-level runs, from three random starts and all ones,
  and in the own four-state reset simulation.
- The testbench reads MBIST signatures with two scans back to back, which
  can show the previously selected SRAM's signature; it passes because every
  good signature of one SRAM size is the same. The netlist MBIST runs wait
  as the interface document asks.
- No functional change has been made on the spare cells; `make spare-trial`
  rewires one spare inverter in a copy of the slice and judges it in metal
  alone. A spare flip-flop wired in later is not on a scan chain.

## Building

| command | what it does |
|---|---|
| `make ci` | the CI checks: RTL, testbench, coverage and mutants of both levels, the slice flow through placement with equivalence and the floorplan check, early sign-off of both levels |
| `make bench` | the nine testbench runs |
| `make slice`, `make top` | each level from RTL to GDS and its views, under `build/` |
| `make signoff` | both levels from the sources to GDS, the equivalence of each level's final netlist with the RTL, the sign-off command at each level, then the project's own checks |
| `make own-checks`, `make own-sim-checks` | the checks that the sign-off command does not make |
| `make spare-lists` | the spare cells of both levels, from the final DEFs, written to `doc/spares/LEVEL.csv` |
| `make spare-trial` | a change in metal alone on a spare cell of a copy of the final slice, judged by the sign-off command's frozen, routing and antenna checks |
| `make slice-sources`, `make check-slice-sources` | the slice's supply feed points at the top's TopVia2 crossings, written to `signoff/caf_slice.sources.toml` or compared with it |
| `make handoff` | the views of both levels for chip integration, under `build/handoff/`, and the check that they agree (`doc/handoff.rst`) |
| `make reports` | the delivered report excerpts under `runs/reports/`, from the whole sign-off run of each level |
| `make handoff-wrapper` | the top's timing models in a wrapper with the specification's port budgets, against the top's sign-off |

`.ci/run` calls `make ci`; from a clean clone with an empty HOME it passed in
7 min 44 s at commit 96243dc. `make signoff` from a clean clone of a720d99
took 40 min 59 s and reproduced every recorded figure. `build/` may be a
link to a cache folder; every stage reruns when the content of its inputs
changes.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the IHP SG13G2 kit with its SRAM macros, OpenROAD, Verilator
and KLayout. Synthesis, place and route, simulation and equivalence use the
tools named in `tools/README.rst`, which also gives their versions and the
step that each runs; every command line of theirs is kept in `tools/`.
