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
the runs that decided something in `runs/`.

## Status

The design is **not signed off**. RTL is frozen (see the specification, RTL
status). Both levels are routed to GDS. Open items are listed in
`signoff/pending` and below.

| target | specification | measured | run |
|---|---|---|---|
STATUS_TABLE

## Building

| command | what it does |
|---|---|
| `make ci` | the CI checks: RTL, testbench, coverage and mutants of both levels, the slice flow through placement with equivalence and the floorplan check, early sign-off of both levels |
| `make bench` | the nine testbench runs |
| `make slice`, `make top` | each level from RTL to GDS and its views, under `build/` |
| `make signoff` | both levels from the sources to GDS, the sign-off command at each level, then the project's own checks |
| `make own-checks`, `make own-sim-checks` | the checks that the sign-off command does not make |

`.ci/run` calls `make ci`. `build/` may be a link to a cache folder; every
stage reruns when the content of its inputs changes.

## Tools

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts
as signed off), the IHP SG13G2 kit with its SRAM macros, OpenROAD, Verilator
and KLayout. Synthesis, place and route, simulation and equivalence use the
tools named in `tools/README.rst`, which also gives their versions and the
step that each runs; every command line of theirs is kept in `tools/`.
