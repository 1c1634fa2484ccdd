Slice routing stage of Release 2.2
==================================

Release 2.1 gave the top a routing stage that extracts at the technology
LEF's cut resistances, writes each corner's parasitics scaled as sign-off
scales them, repairs on global routes with estimates from the extraction
rules, and repairs hold once more on the extraction (review T7). The slice
kept Release 2.0's stage, since its layout was 2.0's byte for byte. It
extracted once with a tenth of the LEF's via resistance, which the
platform's wire settings write into the technology, and handed on one
parasitics file under the names of all three corners. The 2.2 slice is laid
out anew, so it now takes the top's stage (0d1240b). The extraction and the
corner files are made by ``kit_extract_corners`` in ``flow/lib/kit.tcl``,
which both levels call. The slice's views, flat timing, path classes, BIST
read timing and timed power read the corner's own file.

Commands, on the same synthesis, floorplan, placement and clock tree of the
frozen RTL::

    make slice THREADS=8
    signoff run signoff/caf_slice.toml --only timing -j 6 --out build/signoff_t7/caf_slice
    make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--record

Before is the full pass of 22fb75a (run record Power recovery and full pass
of Release 2.2), after is 0d1240b. Flow figures are slow-corner setup and
fast-corner hold of ``clk_core`` in ``func``, sign-off figures the worst of
every mode and corner.

========================================  ==================  ==================
figure                                    22fb75a             0d1240b
========================================  ==================  ==================
flow, global route                        -0.006 / +0.097 ns  +0.650 / +0.094 ns
flow, after repair at global route        +0.213 / +0.100 ns  +0.689 / +0.099 ns
flow, routed and extracted                +0.213 / +0.100 ns  +0.545 / +0.084 ns
flow, after hold repair on extraction     none                +0.545 / +0.098 ns
buffers inserted by repair at GR          968                 0
cells resized by repair at GR             3,646               361
hold buffers, GR / extraction             2 / none            13 / 6
cells besides fill                        19,277              18,448
sign-off setup / hold                     +0.636 / +0.064 ns  +0.657 / +0.095 ns
sign-off cell area                        288,366 um2         282,700 um2
sign-off wire length                      986,487 um          967,470 um
sign-off power, workload window           23.520 mW           23.118 mW
========================================  ==================  ==================

On the platform's estimates, global route read the slice 0.006 ns short,
and repair bought 968 buffers and resized 3,646 cells. The extraction then
read +0.213 ns, on vias at a tenth of their resistance, while sign-off read
+0.636 ns. With the estimates taken from the extraction rules, global route
reads +0.650 ns and repair inserts nothing. The extraction at the LEF's cut
resistances reads +0.545 ns, 0.11 ns below sign-off, where 2.2's first
layout was 0.42 ns below it. The six hold buffers on the extraction bring
the flow's fast-corner hold from +0.084 to +0.098 ns, and sign-off's hold
rises from +0.064 to +0.095 ns. The slice loses no timing. The sign-off
figures moved by up to 2.0% (cell area), so the record pass renewed
``runs/signoff.csv`` with ``--record``, and the slice's run in it gave
SIGNOFF PASS with 29 checks passed.

The slice's views changed with it, so the top was laid out again from
synthesis. The top's flow setup at the slow corner is +0.317 ns (+0.197 ns
at 22fb75a) and its fast hold +0.095 ns (+0.101 ns). Flat timing of both
levels on their own corner files reads +0.317 ns of setup at the slow
corner and +0.088 ns of hold at the fast one (``make flat-timing``).

Not covered: the slice's three corner files come from one extraction with
the capacitance scaled, as sign-off writes its own, because the kit's
extraction rules hold one process corner.
