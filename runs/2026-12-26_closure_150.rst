150 MHz closure
===============

The full pass at 150 MHz (run record "150 MHz full pass") left the top's
setup 0.314 ns short at sign-off, one clock trunk taper of 2.51 um in the
slice, and the slice's feed points one strap crossing row behind its new
outline. Each was fixed at its cause in the flow, and both levels were built
again from an empty layout folder and signed off in every mode. No RTL
changed, so the RTL freeze of 8a7675d stands.

Fixes, each with the report that asked for it:

============================  =========================================  ========
miss (full pass)              cause and fix                              commit
============================  =========================================  ========
top setup -0.314 ns, 16       ``u_channelizer/enable`` to the NCO phase  cffcd1e
endpoints of the NCO phase    accumulators through five ``buf_1``
accumulators (flow +0.154)    rebuffers of up to 148 fF; sign-off
                              extracts capacitance at 1.12 times
                              nominal for setup and 0.88 for hold, the
                              flow's estimates at 1.0. Each corner's
                              estimates now carry sign-off's factor.
slice trunk taper 2.51 um on  ``u_doppler_rot/q_sin[6]`` was routed back  161d782
Metal4 (``clknet_0__00129_``)  beside the trunk in all three rounds. A
                              neighbour that returns now keeps its wire
                              and the trunk is routed again.
slice feed points 180, 192    The taller slice crosses one more row of   e032218
TopVia2 crossings for VSS     the top's straps. ``make slice-sources``
                              writes the points again.
============================  =========================================  ========

Commands, at e032218 with an empty layout folder, 8 threads::

    make slice slice-equivalence-final
    make top-floorplan
    make slice-sources
    signoff run signoff/caf_slice.toml -j 8 --record
    make top top-equivalence-final
    signoff run signoff/kluang_caf.toml -j 8 --record
    make own-checks
    make own-sim-checks
    make path-classes PATH_STAGES="3_place 4_clock final" PATHS_DIR=build/paths20c
    make bist-read-timing BIST_STAGE=final BIST_TIMING=build/bist20c
    make reports REPORT_COMMIT=e032218

The layouts took 44 s (slice) and 75 s (top), the sign-off runs 607 s and
1,714 s, the own checks 199 s and the own simulation checks 60 s.

Verdicts
--------

::

  SIGNOFF PASS caf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN kluang_caf (not signed off): 29 passed; open: mutants; not applicable:
    frozen, rebuilt, faults, record

=========================  =================  =================
figure                     caf_slice          kluang_caf
=========================  =================  =================
setup, func and bist       +0.829 ns          +0.526 ns
hold, func and bist        +0.071 ns          +0.046 ns
setup, shift               +13.609 ns         +3.995 ns
hold, shift                +0.071 ns          +0.046 ns
cells, synthesized         16,451             27,696
cells, placed              19,733             37,278 (116,210 with
                                              the four slices)
spare cells                325 (1.98%)        480 (1.73%)
power, batch window        29.95 mW           152.11 mW with the
                                              four slices
static IR at peak          0.093% VDD,        0.464% VDD,
                           0.098% VSS         0.347% VSS
coverage, lines/branches   99.37% / 99.28%    99.06% / 98.23%
mutants                    90% and 75%        24 of 30 (bar 26),
                           (pass)             control 90%
pass cycles                1,036              1,036
=========================  =================  =================

Static IR at 1.25 times the peak over both levels is 0.70% of VDD and 0.56%
of VSS against 2%. The worst current density at 1.25 times the peak is
20.6% of the LEF limit in the slice (Metal1 VSS) and 21.7% at the top
(TopMetal1 beside a south tap), against 35%. The report excerpts are in
``runs/reports/``.

The top's open item is the mutant draw: 24 of 30 caught against 26, the
survivors being ``mark_done`` inverted and five registers with their reset
removed, as the pending list traces. The locked testbench takes no new test.

No violation was left for a change on the routed database, so no ECO round
ran. The spare-cell change stage (``make eco-change``) is ready for one.

Flow and sign-off
-----------------

Worst ``clk_core`` slack in ns from the stage logs, full pass against
closure. The closure's estimates carry the 1.12 factor, so its placed and
tree figures are the more pessimistic:

=========================  ==========  ==========  ==========  ==========
stage                      full pass   full pass   closure     closure
                           slice       top         slice       top
=========================  ==========  ==========  ==========  ==========
placement, setup           +0.443      +0.484      +0.432      +0.090
clock trees, setup         +0.406      +0.307      +0.350      +0.276
routed, setup              +0.517      +0.428      +0.277      +0.353
routed, hold               +0.103      +0.079      +0.092      +0.107
sign-off, setup            +0.466      -0.314      +0.829      +0.526
sign-off, hold             +0.075      +0.050      +0.071      +0.046
=========================  ==========  ==========  ==========  ==========

Placed timing is within 5% of the period at both levels (-0.33 ns). The
top's placement leaves 127 gcell edges over the adjusted capacity, all with
free tracks, and both levels routed with no DRC or antenna violation.

Worst paths by class
--------------------

Setup slack in ns at the slow corner, routed on the flow's SPEF, for Release
1.2 (at 8.333 ns, from the trial record), the trial, the full pass and the
closure, and the closure at placement and after the trees:

=================================  =======  =======  =======  =======  =======  =======
class                              1.2      trial    full     closure  closure  closure
                                   routed   routed   routed   placed   trees    routed
=================================  =======  =======  =======  =======  =======  =======
slice lane accumulate              +0.981   +0.713   +0.636   +0.474   +0.350   +0.880
slice into ``result_hold``         +1.093   +0.833   +0.770   +0.614   +0.480   +1.048
slice Doppler rotator              +1.242   +0.877   +0.654   +0.515   +0.402   +1.005
slice BIST reads (from A_CLK)      --       --       +1.106   +0.460   +0.933   +1.058
``collect_slice`` to               +1.292   +1.321   +1.076   +1.168   +1.145   +1.188
``u_result_data``
top to slice ``ref_wdata``         +1.258   +0.551   +1.358   +4.051   +2.234   +1.829
top to slice ``cfg_wdata``         +1.347   +0.646   +1.548   +3.503   +1.319   +1.066
slice outputs into the top         +2.415   +1.491   +1.400   +2.686   +1.229   +0.954
``power_calc``                     +1.105   +0.155   +0.451   +0.302   +0.503   +1.080
``peak_refine``                    +1.172   +0.267   +0.387   +0.163   +0.469   +0.883
channelizer mixer                  +1.260   +0.319   +0.154   +0.119   +0.427   +0.965
channelizer CIC                    +1.096   +0.316   +0.504   +0.149   +0.348   +0.862
channelizer FIR                    --       --       +0.556   +0.090   +0.276   +0.923
AHB request fields                 +1.235   +0.920   +1.418   +0.771   +0.842   +1.308
``u_fir_hist`` read                +1.512   +0.578   +1.611   +0.291   +0.908   +1.319
top BIST reads (from A_CLK)        --       --       +1.599   +0.306   +0.942   +1.272
=================================  =======  =======  =======  =======  =======  =======

Hold after repair is +0.081 ns or better in the slice and +0.105 ns at the
top, with every SRAM input hold at +0.160 ns or more. Memory BIST reads
from each BIST clock pin's own arrival: reference SRAM +1.269 ns, rover
SRAM +1.058 ns, history SRAM +1.272 ns, map B ports +5.809 and +6.156 ns.

Map engines at their pin rows
-----------------------------

The plan put every march engine at its SRAM's pin row, to give back the
input setup that the early BIST clock takes. The map SRAMs' engines read in
two cycles and are placed freely. To judge that, the closure's sources were
built once more with both map engines in bands along the map pin rows (the
same placement regions as the other engines), and the sign-off command's
slack group was run on the result (``--only slack``):

=======================================  ===============  ===============
figure                                   map engines      map engines
                                         free (closure)   in bands
=======================================  ===============  ===============
gcell edges over the adjusted capacity,  127              232
placement
same, global route after repair          351              739
``u_map0`` / ``u_map1`` BIST inputs,     +2.834 / +2.579  +2.675 / +2.422
routed
result collection, routed                +1.188           +0.848
sign-off setup / hold                    +0.526 / +0.046  +0.414 / +0.076
=======================================  ===============  ===============

The bands do not give the map SRAMs' BIST inputs any setup back, because
those inputs have 2.4 ns or more in either case. They double the crowding
under the map SRAMs, where the strip has its only east-west corridor, and
they take 0.34 ns from the result collection. The map engines therefore
stay free. The banded build's hold is 0.030 ns better, which was not traced
to its paths.

Own checks
----------

``make own-checks`` passed all 17 checks: flat timing over both levels in
every mode and corner (func and bist +0.862 ns setup and +0.105 ns hold,
shift +4.004 ns and +0.105 ns), clock slew, skew, taps, TopMetal2, both
floorplans, channels of 20.16 um, the feedthrough's two cycles, utilization
(52.27% of the synthesized slice in its core; the top's strip 54.19% with
15% for repair against 55%), the feed points, current density and clock
trunks at twice the minimum width and spacing at both levels, with no taper
over 2 um. ``make own-sim-checks`` passed: scan through all 4 and 23 chains,
MBIST at 150 MHz with its 11 fault runs and the 2 runs that must fail, the
four-state reset runs, and the abort run (slices written at +2 and idle at
+4 cycles, two passes with every delay write in the cycle of ``cmd_pass``).

The layout pictures are ``runs/images/closure_6.666_caf_slice.png``, where
the march engines' bands lie along both SRAMs' pin rows, and
``runs/images/closure_6.666_kluang_caf.png``.

Not run: the hand-off views and a release build of 2.0, and the strict
antenna deck of the sign-off command's notes.
