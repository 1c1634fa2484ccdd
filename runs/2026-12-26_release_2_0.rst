Release 2.0
===========

Release 2.0 is commit 3ea584b. It holds the RTL frozen at 8a7675d, the
layouts signed off at e032218, the slice limits with the 2.0 outline as a
die-area goal (c95100b), and ``make signoff`` with ``SIGNOFF_RUN_FLAGS``,
which makes both sign-off runs release runs and logs the wall time of each
step. A clean clone of 3ea584b was made beside the lock folder, with
``build/`` a link to an empty folder, and built and judged there with 8
threads for the flow and ``-j 8`` for the sign-off command::

  make signoff SIGNOFF_RUN_FLAGS=--release
  make handoff THREADS=8 HANDOFF_JOBS=4
  make handoff-wrapper
  make reports REPORT_COMMIT=3ea584b
  make pictures
  make spare-lists
  make spare-trial THREADS=8

``build/signoff/times.log`` of the release build gives the steps of ``make
signoff``. Times are UTC on 2026-12-26.

=====================================================  ========  ======  ==========================================
step                                                   start     time    verdict
=====================================================  ========  ======  ==========================================
``make slice``, synthesis to GDS and views             05:51:55  27 s    every stage file as at e032218
slice final-netlist equivalence                        05:52:22  16 s    both jobs EQUIVALENT
``signoff run signoff/caf_slice.toml --release``       05:52:38  482 s   SIGNOFF PASS, 30 passed
``make top``                                           06:00:40  64 s    every stage file as at e032218
top final-netlist equivalence                          06:01:44  7 s     both jobs EQUIVALENT
``signoff run signoff/kluang_caf.toml --release``      06:01:51  759 s   SIGNOFF FAIL, 30 passed, mutants failed
``make own-checks``                                    06:14:30  155 s   17 run, all pass
``make own-sim-checks``                                06:17:05  46 s    all pass
``make handoff``                                       06:18:16  40 s    both levels' views agree
``make handoff-wrapper``                               06:18:56  2 s     port slacks as in the closure's views
``make reports``, ``make pictures``                    06:18:58  8 s     excerpts equal the closure's but for
                                                                         their header
``make spare-lists``                                   06:19:06  1 s     325 slice and 480 top spares, all tied
``make spare-trial``                                   06:19:07  67 s    SIGNOFF PARTIAL, frozen, routing and
                                                                         antenna pass
=====================================================  ========  ======  ==========================================

``make signoff`` took 25 min 57 s and exits 2, because the top's release run
does not pass. The sign-off runs give each check's own time below. They run
8 checks at a time, so the times overlap.

Verdicts
--------

=============  =======  ========  =====  =======  ========  =====
item           slice    items     s      top      items     s
=============  =======  ========  =====  =======  ========  =====
lock           PASS     3 of 3    --     PASS     3 of 3    --
design         PASS     14 of 14  1      PASS     14 of 14  2
bench          PASS     15 of 15  159    PASS     18 of 18  54
coverage       PASS     3 of 3    204    PASS     3 of 3    148
mutants        PASS     2 of 2    479    FAIL     1 of 2    754
gatesim        PASS     24 of 24  250    PASS     24 of 24  504
size           PASS     2 of 2    3      PASS     2 of 2    5
equiv          PASS     6 of 6    60     PASS     6 of 6    76
rtl            PASS     7 of 7    334    PASS     7 of 7    279
structure      PASS     7 of 7    17     PASS     7 of 7    17
crossings      PASS     6 of 6    100    PASS     16 of 16  77
frozen         N/A      --        --     N/A      --        --
placement      PASS     3 of 3    19     PASS     3 of 3    58
macros         PASS     7 of 7    95     PASS     15 of 15  475
grid           PASS     7 of 7    44     PASS     7 of 7    184
routing        PASS     6 of 6    145    PASS     6 of 6    418
antenna        PASS     1 of 1    40     PASS     1 of 1    138
power          PASS     3 of 3    275    PASS     5 of 5    447
ir             PASS     2 of 2    327    PASS     2 of 2    513
drc            PASS     3 of 3    240    PASS     3 of 3    431
lvs            PASS     10 of 10  219    PASS     12 of 12  480
corners        PASS     15 of 15  113    PASS     15 of 15  177
parasitics     PASS     3 of 3    113    PASS     3 of 3    159
slack          PASS     60 of 60  113    PASS     69 of 69  204
clocks         PASS     15 of 15  166    PASS     36 of 36  253
electrical     PASS     28 of 28  113    PASS     28 of 28  160
sdc            PASS     29 of 29  167    PASS     32 of 32  253
constrained    PASS     26 of 26  166    PASS     26 of 26  253
exceptions     PASS     3 of 3    166    PASS     3 of 3    253
rebuilt        N/A      --        --     N/A      --        --
levels         N/A      --        --     PASS     1 of 1    --
goals          PASS     3 of 3    --     PASS     1 of 1    --
faults         N/A      --        --     N/A      --        --
record         PASS     18 of 18  --     PASS     19 of 19  --
=============  =======  ========  =====  =======  ========  =====

``frozen``, ``rebuilt`` and ``faults`` list nothing for either level, and
``levels`` applies to the top alone, so they are not applicable. caf_slice
passes its release run with nothing open. kluang_caf fails its release run on
one item, the mutant draw, which a release run does not accept as open::

  FAIL  mutants      1 of 2 items passed, 754 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  SIGNOFF FAIL kluang_caf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

It is the draw of the closure run, with the same six survivors (numbers 2,
5, 9, 19, 24 and 30) and the same mutant proved equivalent (10), which
``signoff/pending`` traces. The control draw passes. No other item is open or
failed, so nothing else blocks the release.

Goals
-----

==========  =====================  ==================  ===========
level       goal                   bound               release run
==========  =====================  ==================  ===========
caf_slice   ``bench_pass_cycles``  at most 1,040       1,036
caf_slice   ``die_area_um2``       824,400 to 825,600  825,015
kluang_caf  ``bench_pass_cycles``  at most 1,040       1,036
==========  =====================  ==================  ===========

Figures
-------

Every figure of both runs' ``report.json`` equals the closure run's on the
layouts of e032218, but ``rtl_simulation_s``, the bench's wall time. The
report excerpts under ``runs/reports/`` (``make reports`` in the release
build) equal the closure's line for line but for their header. The table sets
the release against Release 1.2, whose figures are at 8.333 ns from its own
release build.

==========================  ======================  ======================
item                        1.2 (6b5fc8a)           2.0 (3ea584b)
==========================  ======================  ======================
clk_core period             8.333 ns                6.666 ns
slice setup / hold          +0.900 / +0.078 ns      +0.829 / +0.071 ns
top setup / hold            +0.660 / +0.029 ns      +0.526 / +0.046 ns
flat setup / hold           +0.916 / +0.091 ns      +0.862 / +0.105 ns
scan shift setup, top       +5.182 ns               +3.995 ns
cells, synthesized          16,346 / 25,860         16,451 / 27,696
power, batch window         23.15 / 121.54 mW       29.95 / 152.11 mW
drop slice VDD / VSS, 1x    0.079% / 0.081%         0.093% / 0.098%
drop top VDD / VSS, 1x      0.358% / 0.255%         0.464% / 0.347%
both levels, 1.25x peak     0.547% / 0.419%         0.70% / 0.56%
EM worst, 1.25x             17.2% (top Metal1)      21.7% (top TopMetal1)
EM worst via class          7.8% (TopVia2)          10.1% (TopVia2)
coverage top, lines/branch  99.0% / 98.3%           99.06% / 98.23%
mutants, top full draw      23 of 30 (open)         24 of 30 (open)
bench wall time, RTL        not recorded            35.8 s slice, 38.5 s
                                                    top
trunk tapers over 2 um      slice 1, top 3          none
==========================  ======================  ======================

The bench took 41.4 and 41.7 s in the closure runs and 35.8 and 38.5 s here,
with the machine less loaded. Its time follows the load, not the design.

Rebuild
-------

Every file of both levels that the flow writes was compared by SHA-256 with
the working build of e032218: the synthesized netlist, the DEF of each stage,
the final DEF, netlist, GDS and SPEF, and the slice's LEF and three Liberty
views. All are equal.

==========  ==========  ===========  ==========  ===========
level       final.def   final.gds    final.v     final.spef
==========  ==========  ===========  ==========  ===========
caf_slice   8808db15    844958e6     9ac4cdc6    784a5fce
kluang_caf  7d5ece45    cb03e944     5549716e    bfae8d7f
==========  ==========  ===========  ==========  ===========

The hand-off views of the release build equal those written from the
closure's layouts earlier the same day, but for the six SDC files. Their
third line is the date at which the timer wrote them, so their checksums
change on every call of ``make handoff``.

Hand-off views
--------------

``make handoff`` wrote both levels' views from the release layouts, and the
agreement check passed every item (26 PASS lines, none failed).
``make handoff-sums HANDOFF=<release build>/build/handoff`` wrote their
checksums to ``doc/handoff.sha256``, and ``doc/handoff.rst`` gives each
view's size and checksum. ``make handoff-wrapper`` timed the top's slow and
fast models in the wrapper with the specification's port budgets:

=======  ================  =====  =======  ==========  ========  ==========  =========
corner   interface         check  ideal    propagated  sign-off  ideal less  reference
                                                                 sign-off    latency
=======  ================  =====  =======  ==========  ========  ==========  =========
slow     ADC inputs        setup  +17.018  +18.089     +16.609   +0.408      1.192
slow     ADC inputs        hold   +1.449   +0.334      +1.425    +0.024      1.192
slow     AHB-Lite inputs   setup  +5.096   +5.651      +5.080    +0.016      0.521
slow     AHB-Lite inputs   hold   +0.404   -0.159      +0.337    +0.067      0.521
slow     AHB-Lite outputs  setup  +7.931   +7.370      +7.823    +0.109      0.521
slow     AHB-Lite outputs  hold   +0.416   +0.973      +0.425    -0.009      0.521
slow     JTAG inputs       setup  +28.911  +29.522     +28.782   +0.128      0.639
slow     JTAG inputs       hold   +1.050   +0.430      --        --          0.639
slow     JTAG output       setup  +10.761  +10.152     +10.634   +0.127      0.639
slow     JTAG output       hold   +21.106  +21.709     +21.099   +0.008      0.639
slow     scan inputs       hold   +0.480   -1.231      +0.385    +0.095      --
slow     scan outputs      hold   +0.890   +1.613      +0.903    -0.013      --
fast     ADC inputs        setup  +19.659  +20.132     +19.717   -0.058      0.576
fast     ADC inputs        hold   +0.548   +0.058      +0.446    +0.101      0.576
fast     AHB-Lite inputs   setup  +6.735   +6.964      +6.759    -0.024      0.219
fast     AHB-Lite inputs   hold   +0.131   -0.102      +0.104    +0.027      0.219
fast     AHB-Lite outputs  setup  +8.363   +8.130      +8.348    +0.015      0.219
fast     AHB-Lite outputs  hold   +0.148   +0.377      +0.145    +0.003      0.219
fast     JTAG inputs       setup  +30.278  +30.548     +30.314   -0.037      0.309
fast     JTAG inputs       hold   +0.402   +0.127      --        --          0.309
fast     JTAG output       setup  +11.494  +11.223     +11.502   -0.008      0.309
fast     JTAG output       hold   +20.424  +20.691     +20.373   +0.051      0.309
fast     scan inputs       hold   +0.150   -0.595      +0.089    +0.061      --
fast     scan outputs      hold   +0.338   +0.657      +0.313    +0.025      --
=======  ================  =====  =======  ==========  ========  ==========  =========

These are the figures of the same script on the closure's layouts, to the
last digit. With ideal clocks the ports agree with sign-off within 0.13 ns,
except the ADC inputs' setup at the slow corner (0.41 ns better in the model)
and the scan inputs' hold (0.10 ns better). With propagated clocks the
budgets count from the clock pins, and the input hold slack falls by about
the reference latency, to -0.159 ns (slow) and -0.102 ns (fast) at the
AHB-Lite inputs and -1.231 ns at the slow scan inputs. The chip must give
these budgets from the block's register clock, as the specification's
budgets are meant, and the integration notes (Port budgets) say so.

Spare cells
-----------

``make spare-lists`` rewrote ``doc/spares/caf_slice.csv`` and
``doc/spares/kluang_caf.csv`` from the release layouts. Every spare is tied
off. The flow's spare report of each level gives the grid:

==========  ========  =====  =========  =====  ======  ============================
level       clusters  cells  area um2   pitch  reach   farthest point (um)
==========  ========  =====  =========  =====  ======  ============================
caf_slice   25        325    3,856      185    181.7   361.44, 364.77
kluang_caf  30        480    6,695      208    275.3   1,695.36, 1,336.23
==========  ========  =====  =========  =====  ======  ============================

The reach is the longest Manhattan distance from a point of a row in the
logic area to the centre of its nearest cluster. The top's farthest point
lies at the north edge just east of the halo of ``u_map0``, whose SRAM
(x 999.84 to 1,685.33 um) reaches the die's north edge, because the grid
leaves out the points that fall inside an SRAM or its halo.

``make spare-trial`` moved ``spare_12_0/A`` of a copy of the release slice
from its tie net to net ``_05596_``, 3.78 um away, and rerouted it. The
sign-off command's ``frozen``, ``routing`` and ``antenna`` checks of that copy
passed against the release slice (SIGNOFF PARTIAL, 3 passed, the other
checks not run, as the trial asks).

Also run on the release layouts
-------------------------------

The stricter antenna deck of the sign-off command's notes (closing,
ihp-sg13g2) ran on the top's final GDS, with the four slices merged in, in
924 s: no marker in any of its 31 rule categories. It was run by hand from a
copy of the kit's deck made outside the repository, as the notes give it, so
no make target repeats it.

``make density`` (fce93ed) ran the kit's density rules on both final GDS
files, whose checksums equal the release build's. The layouts carry no metal
fill, so every minimum density fails, while every maximum density passes:

==============================  ==============  ==============  =======
rule                            caf_slice       kluang_caf      minimum
==============================  ==============  ==============  =======
Activ, whole die (AFil.g)       pass            34.09%          35%
Metal1, whole die (M1.j)        28.76%          28.26%          35%
Metal2 (M2.j)                   14.91%          14.58%          35%
Metal3 (M3.j)                   16.75%          18.02%          35%
Metal4 (M4.j)                   17.55%          16.67%          35%
Metal5 (M5.j)                   10.13%          12.23%          35%
TopMetal1 (TM1.c)               9.78%           9.61%           25%
TopMetal2 (TM2.c)               0.00%, none     pass            25%
Metal2 to Metal5 in 800 um      3 windows a     26 or 27        25%
windows (M2Fil.h to M5Fil.h)    layer, worst    windows a
                                9.53% (Metal5)  layer, worst
                                                8.08% (Metal5)
==============================  ==============  ==============  =======

Fill is therefore left to chip integration, which fills the block with the
rest of the chip. The sign-off timing carries no fill parasitics.

Not run
-------

The kit's extra DRC rules, which the sign-off command leaves out of a
release over 10,000 cells; LVS of the supply netlist against the GDS; ``make
bist-read-timing`` and ``make path-classes``, whose figures the closure run
of the same layouts gives. ``.ci/run`` is recorded in the README.
