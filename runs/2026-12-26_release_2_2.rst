Release 2.2
===========

Release 2.2 is commit 2e167d7. It holds the RTL frozen at 16e0438, the
outlines set at 22fb75a, the lock with both die-area goals on those
outlines (7bd5251), the slice's routing stage of 0d1240b, the top's
placement and trunk fixes of c2a87e7, and the figures recorded from those
layouts. A clean clone of 2e167d7 was made with ``build/`` a link to an
empty folder and with an empty HOME, and built and judged there with 8
threads for the flow and ``-j 8`` for the sign-off command::

  make signoff THREADS=8 SIGNOFF_RUN_FLAGS=--release
  make handoff THREADS=8 HANDOFF_JOBS=4
  make handoff-wrapper
  make handoff-sums HANDOFF=build/handoff
  make reports REPORT_COMMIT=2e167d7
  make pictures
  make congestion-map CONGESTION_IMAGE=build/congestion_kluang_caf.png
  make spare-lists
  make spare-trial THREADS=8
  make path-classes PATH_STAGES="3_place 4_clock final" THREADS=8
  make bist-read-timing
  make endpoint-compare
  make timed-power
  make density

Beside them, on the same layouts: the kit's extra DRC rules in drc-only
runs, the stricter antenna deck on the top's GDS, ``make timed-power-top``
and ``make handoff-lvs``. Times are UTC, 2026-12-26 and 27.

=====================================================  ========  ======  ==========================================
step                                                   start     time    verdict
=====================================================  ========  ======  ==========================================
``make slice``, synthesis to GDS and views             23:35:25  35 s    every stage file as in the rebuild
slice final-netlist equivalence                        23:36:00  47 s    both jobs EQUIVALENT
``signoff run signoff/caf_slice.toml --release``       23:36:47  718 s   SIGNOFF PASS, 30 passed
``make top``                                           23:48:45  127 s   every stage file as in the rebuild
top final-netlist equivalence                          23:50:52  15 s    both jobs EQUIVALENT
``signoff run signoff/kluang_caf.toml --release``      23:51:07  1051 s  SIGNOFF PASS, 31 passed
``make own-checks``                                    00:08:38  243 s   17 run, all pass
``make own-sim-checks``                                00:12:41  107 s   all pass, collide margin included
``make handoff``                                       00:14:28  53 s    both levels' views agree
``make handoff-wrapper``, ``handoff-sums``             00:15:21  4 s     port slacks below
``make reports``, ``pictures``, ``congestion-map``     00:15:25  10 s    excerpts under ``runs/reports/``
``make spare-lists``                                   00:15:35  3 s     338 slice and 464 top spares, all tied
``make spare-trial``                                   00:15:38  275 s   SIGNOFF PARTIAL at both levels, frozen,
                                                                         routing and antenna pass
``make path-classes``                                  00:20:13  10 s    every class met at both levels
``make bist-read-timing``                              00:20:23  2 s     worst +0.785 ns, every read met
``make endpoint-compare``                              00:20:25  4 s     20 of 20 ends 0.065 to 0.096 ns apart
``make timed-power``                                   00:20:29  319 s   REPLAY PASS, both replays
``make density``                                       00:25:48  1084 s  every minimum density fails at both
                                                                         levels (no fill), every maximum passes
=====================================================  ========  ======  ==========================================

``make signoff`` took 39 min 4 s and exits 0: both sign-off runs pass, and
so do the own checks and the own simulation checks. The sign-off runs give
each check's own time below. They run 8 checks at a time, so the times
overlap.

Verdicts
--------

=============  =======  ========  =====  =======  ========  =====
item           slice    items     s      top      items     s
=============  =======  ========  =====  =======  ========  =====
rebuilt        N/A      --        --     N/A      --        --
frozen         N/A      --        --     N/A      --        --
lock           PASS     3 of 3    0      PASS     3 of 3    0
design         PASS     14 of 14  2      PASS     14 of 14  2
size           PASS     2 of 2    4      PASS     2 of 2    8
structure      PASS     7 of 7    14     PASS     7 of 7    27
crossings      PASS     6 of 6    36     PASS     16 of 16  106
antenna        PASS     1 of 1    37     PASS     1 of 1    62
equiv          PASS     6 of 6    42     PASS     6 of 6    151
placement      PASS     3 of 3    61     PASS     3 of 3    28
parasitics     PASS     3 of 3    103    PASS     3 of 3    308
electrical     PASS     28 of 28  103    PASS     28 of 28  311
corners        PASS     15 of 15  104    PASS     15 of 15  314
slack          PASS     60 of 60  106    PASS     69 of 69  315
coverage       PASS     3 of 3    166    PASS     3 of 3    153
grid           PASS     7 of 7    185    PASS     7 of 7    67
routing        PASS     6 of 6    210    PASS     6 of 6    353
exceptions     PASS     3 of 3    236    PASS     3 of 3    481
clocks         PASS     15 of 15  236    PASS     36 of 36  481
constrained    PASS     26 of 26  236    PASS     26 of 26  481
sdc            PASS     29 of 29  236    PASS     32 of 32  481
macros         PASS     7 of 7    236    PASS     15 of 15  627
lvs            PASS     10 of 10  246    PASS     12 of 12  538
bench          PASS     15 of 15  273    PASS     18 of 18  81
power          PASS     3 of 3    285    PASS     5 of 5    450
drc            PASS     3 of 3    343    PASS     3 of 3    714
gatesim        PASS     24 of 24  358    PASS     24 of 24  637
rtl            PASS     7 of 7    374    PASS     7 of 7    420
ir             PASS     2 of 2    382    PASS     2 of 2    616
mutants        PASS     2 of 2    713    PASS     2 of 2    1044
levels         N/A      --        --     PASS     1 of 1    0
goals          PASS     3 of 3    0      PASS     5 of 5    0
faults         N/A      --        --     N/A      --        --
record         PASS     18 of 18  0      PASS     19 of 19  0
=============  =======  ========  =====  =======  ========  =====

Both runs end in SIGNOFF PASS::

  SIGNOFF PASS caf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS kluang_caf: 31 passed; not applicable: frozen, rebuilt, faults

The top's mutant draw catches 26 of 30 against the bar of 26 (control 17 of
20). Its survivors are ``cfg_wdata_q`` of a write stage, a slice's
``cfg_we_q`` and the bridge's ``held_wdata`` with their reset removed, and
``mark_done`` inverted, which ``signoff/pending`` traces. The slice's draw
catches 26 of 30 (control 15 of 20). The top's ``drc`` item notes that the
kit's extra rules were not run, since this is a release of over 10,000
cells. The ``record`` item compares every main figure with
``runs/signoff.csv`` of 2e167d7 and passes at both levels.

Goals
-----

==========  ========================  ==========================  ===========
level       goal                      limit                       release
==========  ========================  ==========================  ===========
caf_slice   bench_pass_cycles         at most 1,040               1,036
caf_slice   die_area_um2              790,200 to 791,400          790,813
kluang_caf  bench_pass_cycles         at most 1,040               1,036
kluang_caf  synth_cells               at most 24,000              21,819
kluang_caf  power_mw                  at most 140.0               118.21
kluang_caf  die_area_um2              4,806,900 to 4,808,100      4,807,494
==========  ========================  ==========================  ===========

Figures
-------

============================================  ==================================  ==================================
figure                                        Release 2.1 (553d42d)               Release 2.2 (2e167d7)
============================================  ==================================  ==================================
setup, slow, slice / top                      +0.829 / +0.519 ns                  +0.657 / +0.235 ns
hold, fast, slice / top                       +0.071 / +0.084 ns                  +0.095 / +0.081 ns
flat setup / hold (own-flat)                  +0.445 / +0.084 ns                  +0.142 / +0.085 ns
flat shift setup                              +3.990 ns                           +3.983 ns
power, workload window, top / slice           147.95 / 29.82 mW                   118.21 / 23.12 mW
cells after synthesis, top / slice            22,080 / 16,451                     21,819 / 15,740
die, top / slice                              4,992,276 / 825,015 um2             4,807,494 / 790,813 um2
static IR at 1x, top VDD / VSS                0.460 / 0.314%                      0.308 / 0.263%
static IR at 1.25x, both levels VDD / VSS     0.69 / 0.51%                        0.48 / 0.43%
EM at 1.25x, worst                            21.5% (top TopMetal1 VDD)           24.3% (top Metal1 VDD)
clock-path slew, top / slice                  0.245 / 0.163 ns                    0.218 / 0.189 ns
longest trunk taper, top / slice              2.00 / 1.67 um                      1.98 / 1.67 um
strip utilization                             52.33% of 104 rows                  54.99% of 101 rows
spare cells, top / slice                      464 / 325                           464 / 338
bench, sum of CPU times, top / slice          44.9 / 47.2 s                       64 / 59 s
============================================  ==================================  ==================================

Setup lost 0.28 ns at the top and 0.30 ns flat. The worst paths are the
channelizer's mixer and CIC comb at the slow corner (+0.142 ns flat, +0.235
ns at the top's sign-off). The top's setup at sign-off was +0.398 ns on the
layout of 0d1240b and +0.235 ns once the placement stage legalized the strip
as the regions are released and held the write stages through repair
(c2a87e7); the extra legalization moved the channelizer's cells as well.
The strip's cells now fill 54.99% of its rows, where the outline rule allows
55%.

Rebuild
-------

A second clean clone of 2e167d7, with an empty build folder and an empty
HOME, ran ``make slice top THREADS=8`` (190 s) and ``make handoff`` (53 s).
Its 87 synthesis, stage, final, SPEF and view files of both levels have the
release build's SHA-256 (every file of ``1_synth.v`` and
``1_synth_stages/`` through ``final.*``, the three corner SPEF files and the
slice's ``views/``), and so have its 20 hand-off views other than the SDC
files. Those six equal the release build's but for their third line, the
date at which the timer wrote them.

==========  ==========  ===========  ==========  ===========
level       final.def   final.gds    final.v     final.spef
==========  ==========  ===========  ==========  ===========
caf_slice   73bf4eab    3a28bb08     fbb8d58d    68167753
kluang_caf  df908703    64e1c381     9168ccf8    2798ec20
==========  ==========  ===========  ==========  ===========

The slice's corner files are ``final_slow.spef`` fea45c0b, ``final_typ.spef``
4a80046b and ``final_fast.spef`` 8d9e0d1c, and the top's ed137999, 4b4f77bd
and 7f603ac4. In Release 2.1 the slice's three hand-off SPEF views had one
checksum.

Hand-off views
--------------

``make handoff`` wrote both levels' views from the release layouts, and the
agreement check passed every item. ``make handoff-sums`` wrote their
checksums to ``doc/handoff.sha256``, and ``doc/handoff.rst`` gives each
view's size and checksum. ``make handoff-wrapper`` timed the top's slow and
fast models in the wrapper with the specification's port budgets:

======  ================  =====  ==============  ===================  ========  ===================  =================
corner  interface         check  wrapper, ideal  wrapper, propagated  sign-off  ideal less sign-off  reference latency
======  ================  =====  ==============  ===================  ========  ===================  =================
slow    ADC inputs        setup  +18.027         +18.960              +18.056   -0.029               0.898
slow    ADC inputs        hold   +0.992          -0.009               +0.845    +0.147               0.898
slow    AHB-Lite inputs   setup  +4.266          +5.146               +4.321    -0.055               0.769
slow    AHB-Lite inputs   hold   +0.435          -0.460               +0.305    +0.129               0.769
slow    AHB-Lite outputs  setup  +7.546          +6.654               +7.411    +0.135               0.769
slow    AHB-Lite outputs  hold   +0.520          +1.401               +0.549    -0.030               0.769
slow    JTAG inputs       setup  +29.524         +30.090              +29.525   -0.001               0.528
slow    JTAG inputs       hold   +0.729          +0.142               +0.629    +0.099               0.528
slow    JTAG output       setup  +11.293         +10.728              +11.228   +0.065               0.528
slow    JTAG output       hold   +20.638         +21.186              +20.615   +0.023               0.528
slow    scan inputs       hold   +0.576          -1.458               +0.449    +0.127               --
slow    scan outputs      hold   +0.922          +1.536               +0.895    +0.027               --
fast    ADC inputs        setup  +20.234         +20.636              +20.247   -0.013               0.404
fast    ADC inputs        hold   +0.290          -0.129               +0.236    +0.054               0.404
fast    AHB-Lite inputs   setup  +6.511          +6.848               +6.509    +0.001               0.318
fast    AHB-Lite inputs   hold   +0.124          -0.231               +0.081    +0.043               0.318
fast    AHB-Lite outputs  setup  +8.248          +7.894               +8.206    +0.043               0.318
fast    AHB-Lite outputs  hold   +0.198          +0.536               +0.187    +0.011               0.318
fast    JTAG inputs       setup  +30.592         +30.836              +30.583   +0.009               0.239
fast    JTAG inputs       hold   +0.250          -0.003               +0.215    +0.036               0.239
fast    JTAG output       setup  +11.720         +11.476              +11.700   +0.021               0.239
fast    JTAG output       hold   +20.225         +20.461              +20.210   +0.015               0.239
fast    scan inputs       hold   +0.163          -0.662               +0.120    +0.042               --
fast    scan outputs      hold   +0.322          +0.595               +0.308    +0.014               --
======  ================  =====  ==============  ===================  ========  ===================  =================

With ideal clocks every interface lies within 0.15 ns of the top's sign-off.
With propagated clocks the input hold slacks fall by about the clock
latency, because the timer then counts the budget from the clock pin.

Spare cells
-----------

``make spare-lists`` wrote ``doc/spares/caf_slice.csv`` (338 cells in 26
clusters) and ``doc/spares/kluang_caf.csv`` (464 in 29), none wired in.
``make spare-trial`` wired one spare at each level in metal alone on a copy
of the final layout (``spare_12_0`` of the slice, 5.22 um, and
``spare_9_0`` of the top, 6.18 um) and passed the sign-off command's frozen,
routing and antenna checks at both (SIGNOFF PARTIAL, 3 passed each).

Timing beyond sign-off
----------------------

``make path-classes`` with the routed stage included met every class of
both levels. The worst routed classes are the channelizer's mixer (+0.142
ns) and CIC (+0.164 ns) at the slow corner, and at the fast corner hold
from the AHB write data into the bridge (+0.096 ns) and, in the slice, from
the reference port into its SRAM (+0.098 ns). ``make bist-read-timing`` timed every
memory BIST read from its SRAM's BIST clock pin: worst +0.785 ns (the
slice's reference SRAM), +0.938 ns at the top (history SRAM; 2.1 +0.970 ns).
``make endpoint-compare`` read the top's 20 worst setup ends in func and
bist 0.065 to 0.096 ns worse in the flow than at sign-off (2.1: 0.066 to
0.108 ns), every one on the safe side and all of them over the 0.05 ns asked.

Routing congestion
------------------

Global routing has no overflow at either level: every crowded gcell edge of
the top has free tracks, and the router finishes with no violation. The
slice's router printed no crowding at any global route and wrote no
congestion report. The top's strip is crowded where the east-west wires of
the channelizer, the register file and slices 0 and 1 cross into the result
path under ``u_map0``:

========================================  ====================  ====================  ====================
gcell edges over their adjustment         2.1 (553d42d)         2.2 full pass         2.2 (2e167d7)
                                                                (22fb75a)
========================================  ====================  ====================  ====================
placement                                 460 (653 tracks)      775 (1,057)           1,097 (1,445)
global route, before repair               615 (918)             1,303 (1,856)         1,932 (2,498)
global route, after repair                582 (840)             1,359 (1,899)         1,960 (2,564)
slice, any stage                          3 (3)                 5 (5)                 none
========================================  ====================  ====================  ====================

At placement the crowded gcells lie between x = 1,750 and 3,000 um, 753 of
841 of them between 1,750 and 2,500 um (``make congestion-map``,
``runs/images/congestion_2_2_kluang_caf.png``; 2.1's
``congestion_2_1_kluang_caf.png`` has 347 gcells, 219 of them between 1,750
and 2,000 um). The strip is 3 rows lower than 2.1's, and the crowding grew
from 22fb75a to 2e167d7 with the top's netlist, which synthesis maps anew
against the slice's new timing views. The incremental route of the hold
repair on the extraction left an overflow of 6 on 2 nets, which the router
cleared by routing them again with their neighbours, leaving 2 crowded edges
with free tracks. The floorplan is frozen,
every edge has free tracks and the routes are clean, so the crowding is left
as it is.

Timed power
-----------

``make timed-power`` of the release build replayed slice 0's ports of pass
12 (1,040 cycles) into the routed slice with the typical corner's SDF and
without delays, on the sign-off run's typical parasitics. Both replays match
the RTL run in all 1,041 compared cycles, and the timed replay has no
timing-check violation. ``make timed-power-top`` replayed the top's pins over
the same pass into the routed top of the release build, with the slices as
RTL (run record Timed power of the 2.2 top). In OpenROAD, which the sign-off
power check runs:

==========================  ===============  ==========  ============
part                        zero delay (mW)  timed (mW)  glitch share
==========================  ===============  ==========  ============
slice                       23.233           31.489      26.2%
slice lanes                 12.170           19.112      36.3%
top's own logic             25.958           41.443      37.4%
top's channelizer           15.330           30.744      50.1%
chip, top and four slices   118.890          167.399     29.0%
==========================  ===============  ==========  ============

The router's timer reads the slice at 20.698 and 27.920 mW and the chip at
104.625 and 145.115 mW. The chip's timed figure is 1.41 times its
zero-delay figure and lies above the specification's goal of 140.0 mW,
which sign-off judges at zero delay. IR and EM are checked at 1.25 times the
zero-delay figure, and at 1.41 times both levels' drop would be about 0.54%
against 2% and the worst EM about 27.4% against 35%.

Decks beyond the release run
----------------------------

The release runs leave the kit's extra DRC rules out, since both levels
have over 10,000 cells. ``signoff run signoff/LEVEL.toml --only drc`` in the
release clone, without ``--release`` and with its own ``--out``, ran all 862
rules of the kit's deck on the release layouts: the slice passed in 1,359 s
and the top in 2,154 s, with no marker, no shape of the database missing from
the GDS and no cell differing (SIGNOFF PARTIAL, drc alone). The top's run
takes the slice as a black box, which the slice's own run covers.

The stricter antenna deck of the sign-off command's notes (closing,
ihp-sg13g2) ran on the release build's top GDS with the four slices merged,
from 00:14 to 00:34 (1,164 s): no marker in any of its 31 rule categories.
It was run from a copy of the kit's deck made outside the repository at run
time, as the notes give it, so no make target repeats it.

``make density`` ran the kit's density rules on both final GDS files. The
layouts carry no metal fill, so every minimum density fails, while every
maximum passes. The slice's whole-die Activ, which passed in 2.1, now fails
by 0.03 points:

==============================  ==============  ==============  =======
rule                            caf_slice       kluang_caf      minimum
==============================  ==============  ==============  =======
Activ, whole die (AFil.g)       34.97%          33.85%          35%
Metal1, whole die (M1.j)        28.49%          27.99%          35%
Metal2 (M2.j)                   15.11%          14.73%          35%
Metal3 (M3.j)                   17.32%          18.50%          35%
Metal4 (M4.j)                   17.82%          17.05%          35%
Metal5 (M5.j)                   10.56%          12.83%          35%
TopMetal1 (TM1.c)               9.47%           9.91%           25%
TopMetal2 (TM2.c)               0.00%, none     pass            25%
Metal2 to Metal5 in 800 um      3 windows a     26 to 27        25%
windows (M2Fil.h to M5Fil.h)    layer, worst    windows a
                                10.23%          layer, worst
                                (Metal5)        8.83% (Metal5)
==============================  ==============  ==============  =======

Supply netlist LVS
------------------

``make handoff-lvs`` compared each level's supply netlist view
(``LEVEL_pg.v``) with its hand-off GDS in the kit's KLayout LVS deck, in
deep mode, with the kit's SRAMs compared at their pins (run record LVS of
the hand-off supply netlists, 2.2). The slice's release views are byte for
byte those that the record compared, and they match: 174,038 devices, 55
circuit pairs, 14 min. The top's release views match: 1,046,492 devices
with the four slices, 60 circuit pairs, 56 min 19 s and 1.67 GB. With the
SRAMs left at the transistor level the deck stops inside the kit's 256x64
macro, which does not match its own CDL, so the SRAMs' insides are not
compared.

Runs before the release
-----------------------

The release was preceded by these runs in this part. Each but the trial
was a build of committed files.

============================================  ========  ==============================================================
run                                           commit    result
============================================  ========  ==============================================================
slice layout and ``--only timing``            0d1240b   slice setup +0.657 ns and hold +0.095 ns at sign-off (run
                                                        record Slice routing stage of Release 2.2)
``make signoff SIGNOFF_RUN_FLAGS=--record``   0d1240b   caf_slice SIGNOFF PASS (29) and kluang_caf SIGNOFF PASS (30),
                                                        but ``make signoff`` failed on two own checks: own-trunks (a
                                                        2.51 um taper) and own-floorplan (write stages 92.3% and 93.8%
                                                        in their regions)
top layout and ``--only timing``              trial     write stages 100% in their regions, but a 6.92 um taper that
                                                        the trunk widening could not mend; setup +0.235 ns, hold
                                                        +0.081 ns
top layout                                    c2a87e7   both own checks pass, longest taper 1.98 um
``make signoff-kluang_caf`` with              c2a87e7   kluang_caf SIGNOFF PASS (30), own checks 17 of 17, own
``--record``, then own checks and own                   simulation checks pass; the slice's run of 0d1240b stood for
simulation checks                                       the identical slice
============================================  ========  ==============================================================

Not run or open
---------------

- The bench's runs take 59 s (slice) and 64 s (top) of CPU in all against
  the sign-off command's 40 s guidance (2.1: 47.2 and 44.9 s). The new clock
  gates add to the simulator's clock-gate handling; cutting it needs an RTL
  change, which the freeze leaves out without a failing check.
- With cell delays the chip reads 167.4 mW over one pass, above the 140.0
  mW goal that sign-off judges at zero delay, and the channelizer holds
  almost all of the top's glitch power. The timed runs cover one pass at the
  typical corner, and the top's replay lets a bus check or a channel word
  match one cycle apart at a crossing, capped per transfer and per word.
- 4.32 mW of the 2.1 power table sit in registers behind closed gates whose
  data pins still toggle. It was not a lever of 2.2.
- The flow reads the top's 20 worst setup ends 0.065 to 0.096 ns worse than
  sign-off, against the 0.05 ns asked, on the safe side.
- The strip's crowding grew with its lower outline (1,097 gcell edges at
  placement against 460), every edge with free tracks, and the strip's
  final cells fill 54.99% of its rows against the outline rule's 55%.
- No metal fill: every minimum density fails at both levels.
- The sign-off command's RTL check leaves 226 of the slice's 1,851 and 62 of
  the top's 4,979 register next states to 20,000 random cycles; the
  equivalence check proves both final netlists in full.
- The top's setup at sign-off is +0.235 ns, against +0.519 ns in 2.1, on the
  channelizer's mixer and CIC paths.
