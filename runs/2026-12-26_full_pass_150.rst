150 MHz full pass
=================

The first full pass of Release 2.0 took both levels from the sources to GDS
at 6.666 ns and through the sign-off command in every mode, with the part 2
changes in: the write stage into the slices, the ``power_calc`` partial
products and the ``peak_refine`` select (8a7675d), the BIST clock pins on the
function clock's tap with the single-port march engines and the history read
register at their pin rows (250d1fa), and the outlines of 2.0's freeze
(cad13b8). The limits are 2.0's, with ``clk_core`` at 6.666 ns in func and
bist.

Commands, at cad13b8 with an empty build folder, 8 threads::

    make slice slice-equivalence-final
    signoff run signoff/caf_slice.toml -j 8 --record
    make top top-equivalence-final
    signoff run signoff/kluang_caf.toml -j 8 --record
    make own-checks
    make own-sim-checks
    make path-classes PATH_STAGES="3_place 4_clock final" PATHS_DIR=build/paths20
    make bist-read-timing BIST_STAGE=final BIST_TIMING=build/bist20

The slice layout took 54 s and the top's 82 s; the slice's sign-off run took
649 s and the top's 1,580 s.

Verdicts
--------

=============  =================================  ==================================
check          caf_slice                          kluang_caf
=============  =================================  ==================================
verdict        SIGNOFF PASS                       SIGNOFF FAIL on slack; mutants open
setup          +0.466 ns                          -0.314 ns (16 endpoints), func and
                                                  bist
hold           +0.075 ns                          +0.050 ns
shift setup    passes                             +4.016 ns
cells          16,451 synthesized                 27,648 synthesized, 36,279 placed
power          29.25 mW                           147.87 mW with the four slices
IR drop        passes                             0.45% of VDD
mutants        both bars                          24 of 30 caught (bar 26)
=============  =================================  ==================================

Every other check of both levels passed: lock, design, bench (1,036 pass
cycles), coverage (top 99.06% lines, 98.23% branches), gatesim, equivalence,
structure, crossings, placement, grid, routing, antenna, DRC, LVS, power,
IR, electrical, clocks and constraints.

::

  FAIL  slack        67 of 69 items passed, 168 s
        fail setup/func/slow_1p08V_125C: -0.31354 ns (at least 0),
        u_channelizer/enable$_DFF_PP0_/Q to u_channelizer/u_mixer/g_phase[3].value[28]$_DFF_P_/D;
        16 of 11820 endpoints miss, by 3.347 ns in all

Flow timing
-----------

Worst ``clk_core`` slack in ns from the stage logs, setup at the slow corner
and hold at the fast one, against the trial on the 1.2 floorplans:

=========================  ==========  ==========  ==========  ==========
stage                      trial       trial top   2.0 slice   2.0 top
                           slice
=========================  ==========  ==========  ==========  ==========
placement, setup           +0.499      -0.332      +0.443      +0.484
clock trees, setup         +0.580      +0.031      +0.406      +0.307
routed, setup              +0.623      +0.169      +0.517      +0.428
routed, hold               +0.102      +0.098      +0.103      +0.079
sign-off, setup            not run     not run     +0.466      -0.314
=========================  ==========  ==========  ==========  ==========

Placed timing is within 5% of the period at both levels (the bound is
-0.33 ns). The top's placement leaves 57 gcell edges over the adjusted
capacity, all with free tracks, against 263 congested edges in the trial.

Worst paths by class
--------------------

Setup slack in ns at the slow corner from ``make path-classes``: the trial
routed, and the full pass at placement, after the trees and routed (the
flow's SPEF).

=================================  =======  =======  =======  =======
class                              trial    2.0      2.0      2.0
                                   routed   placed   trees    routed
=================================  =======  =======  =======  =======
slice lane accumulate              +0.713   +0.525   +0.406   +0.636
slice into ``result_hold``         +0.833   +0.680   +0.572   +0.770
slice Doppler rotator              +0.877   +0.514   +0.419   +0.654
slice feedthrough to ``ch_out``    +0.937   +1.541   +1.521   +1.582
``collect_slice`` to               +1.321   +2.534   +1.398   +1.076
``u_result_data``
top to slice ``ref_wdata``         +0.551   +4.183   +1.846   +1.358
top to slice ``cfg_wdata``         +0.646   +4.276   +2.100   +1.548
slice outputs into the top         +1.491   +3.009   +1.828   +1.400
AHB request fields                 +0.920   +0.809   +1.129   +1.418
``power_calc``                     +0.155   +0.520   +0.347   +0.451
``peak_refine``                    +0.267   +0.529   +0.339   +0.387
channelizer mixer                  +0.319   +0.524   +0.322   +0.154
channelizer CIC                    +0.316   +0.484   +0.307   +0.504
``u_fir_hist`` read                +0.578   +0.612   +1.408   +1.611
``u_ref_mem`` read                 +0.966   +0.443   +1.094   +1.230
``u_rover_mem`` read               +1.099   +0.466   +0.777   +1.155
BIST inputs, worst of five         +0.668   +3.367   +2.443   +2.077
=================================  =======  =======  =======  =======

The write buses into the slices now launch from the stage's free-running
registers, and keep +1.36 ns routed. The placer puts both copies of the
stage beside the register file and the sequencer, whose outputs feed them,
and the stage's nets to the slices are buffered over 2 to 3 mm. The
``power_calc`` and ``peak_refine`` changes took those classes from +0.155 and
+0.267 ns to +0.451 and +0.387 ns routed. Hold is +0.087 ns or better in
every class after repair, with the SRAM input holds at +0.169 ns or more.

Memory BIST reads from each BIST clock pin's own arrival (``make
bist-read-timing``, routed layouts and SPEF): reference SRAM +1.218 ns, rover
SRAM +1.106 ns, history SRAM +1.599 ns (trial -0.172 ns), map B ports +5.977
and +6.204 ns (two-cycle). The BIST pins now arrive with the function pins.

Own checks
----------

``make own-checks`` ran 17 checks, of which 14 passed. Flat timing over both
levels passed in every mode and corner (func and bist slow setup +0.154 ns,
fast hold +0.087 ns), as did clock slew (0.195 ns worst against 0.35 ns),
skew, taps, TopMetal2, floorplans, channels (20.16 um), the feedthrough's two
cycles, utilization and the top's trunks. Three failed:

* ``own-trunks-caf_slice``: one taper of 2.51 um on Metal4
  (``clknet_0__00129_``), beside ``u_doppler_rot/q_sin[6]``, which the
  reroute of the trunk's neighbours put back in the same place three times.
* ``check-slice-sources`` and ``own-em-caf_slice``: the taller slice has 192
  TopVia2 crossings of the top's straps for VSS, where the committed feed
  points list 180, so the slice's drop was judged on the old points.

``make own-sim-checks`` passed in 47 s: scan through all chains of both
levels, MBIST of the 11 SRAMs and its 11 fault runs at 6.666 ns, the
four-state reset runs and the gate-level abort run.

Causes and fixes
----------------

The top's setup miss is a long net on weak buffers that the flow judged
lighter than sign-off does. ``u_channelizer/enable`` reaches the NCO phase
accumulators of all four channels through an ``inv_1``, an ``or2_1`` and five
``sg13g2_buf_1`` rebuffers that drive up to 148 fF each (0.92 ns for one
stage). The flow reads +0.154 ns on the path from its own extraction, and
sign-off -0.314 ns, because sign-off times setup on the extraction's
capacitance times 1.12 (hold on 0.88). The flow's estimates now carry the
same factor for each corner (cffcd1e), so repair sees the sign-off view. On
a trial of both levels the top's slack item then passed at +0.228 ns setup
and +0.048 ns hold.

The slice's trunk taper: a neighbour that comes back beside the same trunk
now leaves its wire, and the trunk is routed again in its place (161d782).
The slice's feed points are written again from the new top floorplan (``make
slice-sources``).

The mutant draw of the 2.0 sources differs from 1.x's: 24 of 30 caught. Its
six survivors are ``mark_done`` inverted, as in 1.x, and five registers with
their reset removed, which the bench's runs from an all-zero start cannot
tell apart. It stays on the pending list with each survivor's trace.

Not run in this pass: the hand-off views and the release build. The layout
pictures are ``runs/images/full_pass_6.666_caf_slice.png`` and
``runs/images/full_pass_6.666_kluang_caf.png``.
