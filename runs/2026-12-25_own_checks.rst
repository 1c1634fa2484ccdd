Own layout and timing checks on the final layouts
=================================================

The checks that the sign-off command does not make now run from
``make own-checks`` (``mk/checks.mk``, scripts in ``scripts/checks/``). Each
prints PASS and FAIL lines with its figures and exits non-zero on a miss or
when an input is missing. Parasitics for skew, clock slew and flat timing are
extracted afresh from each level's final database with the kit's rules, one
extraction for all corners, because parasitics of an earlier layout are read
without an error. A check that finds drivers with loads but no parasitics
fails for that reason.

The figures below are from commit a5f2947 with the final layouts of that
build (slice ``final.def`` a962be13, top ``final.def`` 97de24c8, slice
``final.gds`` 77e9f565, top ``final.gds`` c19374b4). The top's EM figures are
from a ``--only power,ir`` run of 04:09 on the top layout of that time, with
no slice power (see below).

Results
-------

==  ==========================  ========================================================================  ======
#   check                       figure                                                                    result
==  ==========================  ========================================================================  ======
1   EM, slice                   no ir run of the current slice (its power run did not build the bench)   FAIL
1   EM, top                     worst 16.2% of the LEF limit (Metal1 rail), TopMetal2 7.8%, slices' own   FAIL
                                current left out by the ir run
2   clock trunks, slice         19 of 123 trunk nets without the double rule, 213 segments at 0.20 um,    FAIL
                                59 closer than 0.42 um, a 4.44 um taper
2   clock trunks, top           70 of 593 trunk nets without the rule (clk_fab port net among them),      FAIL
                                451 segments at minimum width, 215 closer than 0.42 um, clk_adc port net
                                at default width over 207 um
3   TopMetal2                   top: 44 lines, nearest parallel pair 10.0 um apart; slice: none           PASS
4   supply taps                 5 VDD and 5 VSS on TopMetal2, alternating on both edges, widest gap      PASS
                                752.1 um at an even pitch of 752.1 um
5   slice utilization           52.38% at the freeze (52% +- 1 point), 59.46% in the final layout         PASS
6   skew, slice clk_core        0.068 ns slow, 0.035 ns fast; insertion 1.230 to 1.298 ns slow            PASS
6   skew, top clk_core          0.219 ns slow, 0.096 ns fast; insertion 2.010 to 2.229 ns slow            PASS
6   skew, top clk_fab/adc/tck   0.013, 0.052, 0.018 ns slow                                               PASS
7   pin sides and order         both levels clean; clk_core 0.00 um from the centre                       PASS
8   macro orientation           ref R0 pins south, rover MX pins north, maps and FIR R0 pins south        PASS
9   channels                    20.16 um between each pair of slices                                      PASS
10  feedthrough                 exactly 2 registers on every path to all 21 ch_out pins; 63 channel nets  PASS
                                slice to slice with no top cell
11  clock-path slew             no constraint file sets set_max_transition -clock_path                    PASS
12  flat timing                 setup WNS 0.918 ns (func and bist, slow), hold WNS 0.093 ns (fast), TNS 0  PASS
==  ==========================  ========================================================================  ======

The skew bound is the sign-off's rule for port registers applied to every
register of a clock: each arrival within the larger of 2% of the period and
300 ps of the mean, at each corner. Memory clock pins are tapped about 0.9 ns
early on purpose and are reported, not judged.

Misses
------

The trunk check takes every clock net from the port down to the nets that
reach a register or memory clock pin, and only those last nets are left out.
The flow gives the double rule to clock nets that drive no sequential cell,
and a clock gate counts as sequential there, so the main tree's last level,
which feeds the clock gates and further buffers, has no rule. At the top the
clk_fab port net has no rule either, and the clk_adc port net runs 207 um on
Metal4 as a taper at default width. Every close neighbour found is on a net
without the rule: where the rule is set, the router kept the double spacing.

The top's EM run counted the slices only by their Liberty, which states no
power, so its currents leave out the four slices. The sign-off command takes
a hardened block's power from a run of that block beside the top's run, and
no slice run with power existed then. The slice's own ``power,ir`` run stopped
because its bench did not build without the top's memories, which its
configuration has since been given. Both EM checks stay open until a slice run
with power and a top run after it exist.

A whole slice sign-off run on the same slice layout (``final.def`` a962be13)
wrote its ir folder later. Read by hand while that run went on, the slice's
worst use is 15.5% of the LEF limit (VSS Metal1 rail at 860.2 888.3), 3.0%
on Via1 to Via4 and 2.0% on TopVia1, all under 35%. The check itself still
failed there, since the run had not written its report yet. The slice's
TopMetal1 straps read almost no current, because the solver feeds the slice
over the whole length of its TopMetal1 pins, so the slice figure says nothing
about those straps, which the top's TopVia2 stacks feed at points.

Seen to fail
------------

Each check was run once on an input made bad from the good one in
``build/checks/bad/`` (not committed):

==  ===========================================  ==========================================================================
#   bad input                                    output
==  ===========================================  ==========================================================================
1   a TopMetal2 strap narrowed to 0.3 um         FAIL kluang_caf VDD TopMetal2: worst 114.5% of the LEF limit ... (5.5 mA
                                                 on wire 0.3 um ...), bound 35%
2   clock_trunk rule at 0.20/0.21 um on Metal3   FAIL clk_core trunk _00129_: rule clock_trunk on Metal3 is (0.2, 0.21),
                                                 under twice {'width': 0.2, 'spacing': 0.21}
3   a 6 um line 3 um from a strap; TM2 in slice  FAIL kluang_caf: TopMetal2 lines 3.00 um apart over 200.0 um at 117.94
                                                 14.78; FAIL caf_slice: 1 TopMetal2 polygons in ...slice_tm2.gds
4   one VDD tap moved to mid-die                 FAIL VDD tap at x 376.03 y 660.81 is on neither the north nor the south
                                                 edge; FAIL north taps spread: widest gap 2256.2 um ...
5   synthesized netlist read twice               FAIL utilization 104.75% at the freeze ...
6   one leaf buffer derated six times late       FAIL caf_slice slow func clk_core: ... skew 0.777 ns, farthest 0.666 ns
                                                 from the mean against 0.300
7   ch_out_data[0] moved up 5 um                 FAIL ch_in_data[0] and ch_out_data[0] are not at the same height
8   u_map0 mirrored                              FAIL u_map0/u_macro: MX, 376 signal pins facing north, not south
9   u_slice3 moved 10 um east                    FAIL channel of 30.16 um west of u_slice3
10  ch_out_data[0] tied to the west pin          FAIL ch_out_data[0] is reached over 0 registers (capped at 4), not
                                                 exactly 2
11  set_max_transition 0.15 -clock_path          FAIL kluang_caf slow func clk_core: 7283 tree pins, largest slew 0.221
                                                 ns at clkbuf_3_0_0_clk_core/A, limit 0.150 ns, 129 over
12  clk_core at 7 ns                             FAIL flat func slow setup: WNS -0.415 ns, TNS -44.969 ns
==  ===========================================  ==========================================================================

Not checked
-----------

Clock-path slew was not measured on the real layout, since no constraint sets
a limit (the measurement ran only on the bad input, at the slow corner, func
mode). Skew was read in the func mode only, whose tree is the one the other
modes use. The trunk spacing check measures wire to wire on one layer and
leaves out via pads and cell pins. The EM check holds a branch from a rail
into a cell pin to the rail's width and leaves out the solver's segments
inside cells' own supply pins.

Final layouts
-------------

``make own-checks own-sim-checks`` was run again on the layouts of the whole
sign-off runs (slice as built at 9bea66e, top at 962b800), the EM checks on
the ir folders of those runs, in which each slice counts with its own
7.89 mW. 14 of the 16 layout checks pass, and the three simulation checks
pass.

==  ==========================  ========================================================================  ======
#   check                       figure                                                                    result
==  ==========================  ========================================================================  ======
1   EM, slice                   worst 10.6% of the LEF limit (VSS Metal1 rail), vias 2.1% at most         PASS
1   EM, top                     worst 18.9% (VSS Metal1 rail), TopVia2 11.7% at a south VDD tap          PASS
2   clock trunks, slice         138 nets on the rule, one taper of 4.45 um at a leaf buffer input         FAIL
2   clock trunks, top           572 nets on the rule, one taper of 4.45 um at a leaf buffer input         FAIL
3   TopMetal2                   top: nearest parallel lines 5.00 um apart beside wide lines; slice: none  PASS
4   supply taps                 5 VDD and 5 VSS, alternating on both edges, widest gap 752.1 um           PASS
5   slice utilization           52.38% at the freeze, 59.47% in the final layout                          PASS
6   skew, slice clk_core        0.122 ns slow, 0.045 ns fast                                              PASS
6   skew, top clk_core          0.338 ns slow, 0.126 ns fast, every register within 0.182 ns of the mean   PASS
7   pin sides, memories         both levels clean                                                         PASS
9   channels                    20.16 um between each pair of slices                                      PASS
10  feedthrough                 2 registers on every path, 63 channel nets with no top cell               PASS
11  clock-path slew             no constraint file limits it                                              PASS
12  flat timing                 setup +1.052 ns slow, hold +0.093 ns fast, every mode                     PASS
==  ==========================  ========================================================================  ======

The 5.00 um TopMetal2 spacing is that of the two narrow straps that the grid
generator adds in the margin below the slices, which the rule allows. The EM
script first read 28 VSS via segments under those straps as matching no
layout shape, because the solver had placed both of their nodes off the via.
Such a segment is now held to the one via array that lies between its nodes
(cef4eaa), and a run on currents scaled by three still failed Metal1 at
56.8%. The long tapers are the router's own: it narrows a rule net near a
pin, and neither tool offers a setting for the length.
