Slice drop fed at the top's TopVia2 crossings
=============================================

The slice's drop analysis held each supply at its voltage over the whole
length of its TopMetal1 straps, which are its supply pins. Those straps then
carried almost no current (the worst TopMetal1 segment read 9e-11 mA), and no
run read the drop or the current density along them. In the chip the top's
TopMetal2 pairs feed the straps only where they cross, through TopVia2 arrays.
The slice's run is now fed at those crossings.

Feed points
-----------

``make slice-sources`` runs ``scripts/gen_slice_sources.py`` on the top's DEF
after the grid (``build/kluang_caf/2_floorplan.def``) and the slice's LEF. It
takes every via array from TopMetal1 up that lies over a slice into the
slice's coordinates, with the instance's orientation undone, checks that each
lies on a TopMetal1 pin of its own net and that all four slices see the same
crossings, and writes ``signoff/caf_slice.sources.toml``. The slice's
configuration includes that file. ``make check-slice-sources``, which ``make
own-checks`` runs too, fails when the committed file differs from a fresh one.
The top's final DEF gives the same points.

===========  ==========================  ==========================
item         VDD                         VSS
===========  ==========================  ==========================
crossings    180 on each slice           180 on each slice
straps       12, pitch 75.6 um           12, pitch 75.6 um
along each   15, pitch 60.48 um          15, pitch 60.48 um
first, last  y = 20.00 and 866.72 um     y = 4.00 and 850.72 um
via array    3 cuts of TopVia2           3 cuts of TopVia2
===========  ==========================  ==========================

Each point is the centre of a cut array of 0.9 by 4.82 um. The sign-off
command feeds a square as wide as the strap (3 by 3 um) at each point.

Run
---

``signoff run signoff/caf_slice.toml --only power,ir -j 4 --out
build/signoff/slice_crossings`` read the slice layout of commit 962b800
(``final.def`` 7e603a2a, top ``2_floorplan.def`` 82574ecf) with the
configuration of e069ef5 and ended in ``SIGNOFF PARTIAL``::

  PASS  ir           2 of 2 items passed, 140 s
          note: static, with ideal supplies: VDD at the 180 points of power.sources; VSS at the 180 points of power.sources

The EM figures are from ``make own-em-caf_slice
EM_RUN_caf_slice=build/signoff/slice_crossings`` at 95a52fe. EM shares are at
1.25 times the workload's current, against the 35% bound.

==========================  ====================================  ====================================
figure                      fed over the straps                   fed at the crossings
                            (build/signoff/caf_slice)             (build/signoff/slice_crossings)
==========================  ====================================  ====================================
power, whole workload       7.89 mW                               7.89 mW
drop, VDD                   0.0668% (0.801 mV)                    0.0678% (0.813 mV)
drop, VSS                   0.0648% (0.777 mV)                    0.0656% (0.787 mV)
EM, Metal1 rails            8.6% VDD, 10.6% VSS                   8.6% VDD, 10.6% VSS
EM, Via1 to Via4            2.1% VDD, 2.0% VSS                    2.1% VDD, 2.0% VSS
EM, TopVia1                 1.4% VDD, 1.3% VSS                    1.4% VDD, 1.3% VSS
EM, Metal5 and Metal4       0.0%                                  0.0%
EM, TopMetal1 straps        0.0%                                  0.3% VDD (0.138 mA), 0.4% VSS (0.198 mA)
EM, TopVia2 into straps     not judged                            0.9% VDD (0.264 mA), 1.1% VSS (0.336 mA)
==========================  ====================================  ====================================

The worst cell in both runs is ``clkbuf_0_clk_core`` at (897.557, 832.052),
east of the last strap pair, where the Metal1 rails carry the current over the
last 36 um to the east edge. The straps add 12 uV (VDD) and 10 uV (VSS) to
it. The worst strap and TopVia2 figures lie on that east pair near its
northern crossings. Summed from the run's TopMetal1 segment currents at the
kit's 0.021 ohm per square, the drop along a strap between two crossings is at
most 10.4 uV (VDD, x = 851.04 um) and 9.2 uV (VSS), and 14.1 uV and 23.0 uV
on the north ends of the straps beyond the last crossing. The 180 feed points
carry 6.58 mA a net, which is 7.89 mW at 1.2 V.

Against the limits
------------------

Drop and current grow linearly with power. With the slice at a power Ps and
the top at Pt (the four slices included), and d, e the figures of this run::

  slice drop(Ps) = d x Ps / 7.89 mW      (d = 0.0678% VDD, 0.0656% VSS)
  EM share(Ps)   = e x Ps / 7.89 mW      (e already at 1.25 times)
  total at 1.25 x peak = 1.25 x (d x Ps / 7.89 mW + t x Pt / 60.1 mW)

where t is the top's drop (0.282% VDD, 0.346% VSS at 60.1 mW, build/signoff/
kluang_caf). The top's worst cells lie in the strip, so adding the two worst
figures bounds a slice cell from above.

================================  ==================  ==================  ==========
limit                             VDD                 VSS                 bound
================================  ==================  ==================  ==========
slice share at 1 x                0.068%              0.066%              0.6%
slice plus top at 1.25 x          0.437%              0.514%              2%
power factor to reach the 2%      4.58                3.89                --
worst EM share at 1.25 x          8.6% (Metal1)       10.6% (Metal1)      35%
================================  ==================  ==================  ==========

The figures are at the whole workload's power. The power factor is how far
both levels' powers may rise together before a rail reaches 2%. The slice's
own 0.6% is reached at 8.9 times its workload power, and its worst EM share
at 3.3 times (26 mW).

Seen to fail
------------

Each check was run once on an input made bad in ``build/checks/bad/`` (not
committed):

===========================================  ======================================================================
bad input                                    output
===========================================  ======================================================================
top DEF with one TopVia2 array of u_slice2   FAIL u_slice2 differs from u_slice0 on VDD: of 180 crossings 1 missing
removed                                      and 0 added, the first at 95.04 806.24 in the slice
top DEF with u_slice1 mirrored (FN)          FAIL u_slice1: a TopVia2 array of VDD at 53.76 20 in the slice lies on
                                             no TopMetal1 pin of VDD
committed file with one point moved 20 nm    FAIL build/checks/bad/sources/stale.toml differs from a fresh copy (make
                                             slice-sources)
EM, run currents times 40                    FAIL caf_slice VSS TopVia2: worst 44.8% of the LEF limit ... (13.4 mA on
                                             feed via 3 cuts, ...), bound 35%
EM, one via array left out of the table      FAIL VDD: the source at 19.44 261.92 holds 0 via arrays of ..., not one
EM, run fed at points, no via arrays given   FAIL VDD: fed at 180 points of power.sources, and no via arrays were
                                             given for them, so their current is not judged
EM, via arrays given, run fed over pins      FAIL VDD: the run fed the net over its pins, not at the 180 via arrays
===========================================  ======================================================================

With u_slice1 mirrored and its vias mirrored with it, the generator wrote the
same points as on the real layout. The top's EM check gives its recorded
figures with the changed script (worst 18.9%, TopVia2 11.7%).

Not checked
-----------

The slice's run holds no TopVia2 or TopMetal2 resistance, which the top's run
counts up to the slices' pins. The feed squares are 3 by 3 um where the cut
arrays are 0.9 by 4.82 um. The strap drops between crossings are summed by
hand from the run's currents and are not a committed check. The power window
is the whole workload, and the run is of the typical corner only. The
whole slice sign-off was not rerun with the new feed, so the recorded slice
figures and the README's status table still give the run fed over the straps.
``make check-slice-sources`` reads the top's DEF after the grid, not its final
DEF.
