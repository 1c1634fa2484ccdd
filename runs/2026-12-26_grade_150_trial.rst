150 MHz trial on the Release 1.2 floorplans
===========================================

Release 2.0 is the same function with ``clk_core`` at 6.666 ns (150 MHz) at
the slow corner. Before any RTL change for timing, both levels were built at
that period from the 2.0 sources (the RTL of 1.1 with the capture abort written
in, commit 05f8200) on the floorplans of 1.2, with scan flip-flops, clock
gates, the 5% derates and the 0.25 ns setup uncertainty in. The constraints
took the period from ``constraints/grade.sdc`` through ``CORE_PERIOD``, which
every timing script checks was taken up. The sign-off configurations keep the
locked limits at 8.333 ns, so the trial is judged with the flow's own timing.

Commands, at commit 4da19a3 and the path scripts of this record's commit, 6
threads for the layouts and 4 for the reports::

    make grade-trial                       # slice to its views, top through its trees
    make top-route BUILD=build/grade_6.666 CORE_PERIOD=6.666
    make path-classes BUILD=build/grade_6.666 CORE_PERIOD=6.666 PATH_STAGES="3_place 4_clock final"
    make bist-read-timing LAYOUT_caf_slice=build/grade_6.666/caf_slice \
        LAYOUT_kluang_caf=build/grade_6.666/kluang_caf CORE_PERIOD=6.666 BIST_STAGE=final
    make grade-pictures BUILD=build/grade_6.666 CORE_PERIOD=6.666

The trial went beyond placement in two places: the slice was routed because
the top needs its views, and the top was routed once to see what routing does
to the long paths of the strip. Neither routed layout is a sign-off result.
For comparison the same reports were run on the Release 1.2 layouts as built
in the 1.2 release build (1.1 databases for placement and the tree, the
change's final databases with their SPEF), and at placement and after the
trees on the 2.0 sources at 8.333 ns (``build/``).

Cells
-----

Counted at the first synthesis (every cell of the netlist, buffers and ties
included, before scan) and in the placed and clock-tree databases (with the
spare cells, scan flip-flops, ties, repair buffers and the trees):

==============================  ==========  ==========  ===========  ==========
build                           slice       top         slice area   placed, all
                                synthesis   synthesis   (um2)        levels
==============================  ==========  ==========  ===========  ==========
Release 1.2 (1.1 sources),      16,348      25,867      426,698      105,606 /
8.333 ns                                                             109,529
2.0 sources, 8.333 ns           16,364      25,960      426,894      105,735 /
                                                                     108,777
2.0 sources, 6.666 ns           16,453      27,474      427,645      108,099 /
                                                                     111,500
==============================  ==========  ==========  ===========  ==========

The last column is the top plus four slices at placement and after the trees.
The abort adds 16 cells to the slice and 93 to the top. At 6.666 ns synthesis
spends 89 more cells in the slice and 1,514 more at the top, most of them in
the channelizer's arithmetic, for 0.2% more slice area with the memories. The
placed slice has 478,897 um2 (58.8% of the core) against 475,711 um2 in 1.2,
and 490,295 um2 once routed. The slice outline is set again from 52% at 2.0's
RTL freeze, after part 2's changes.

Flow timing
-----------

Worst slack of ``clk_core`` in ns, setup at the slow corner and hold at the
fast one, as the flow's stage logs give them:

=========================  ==========  ==========  ==========  ==========
stage                      1.2 slice   1.2 top     trial       trial top
                                                   slice
=========================  ==========  ==========  ==========  ==========
placement, setup           +0.853      +0.744      +0.499      -0.332
clock trees, setup         +0.778      +0.921      +0.580      +0.031
clock trees, hold          +0.093      +0.101      +0.100      +0.070
routed, setup              +0.916      +0.886      +0.623      +0.169
routed, hold               +0.092      +0.098      +0.102      +0.098
sign-off, setup            +0.900      +0.660      not run     not run
=========================  ==========  ==========  ==========  ==========

Both trial layouts routed with no design rule or antenna violation. The top's
placement congestion report lists 263 congested edges against 142 in 1.2.
At the top the flow's routed slack has been 0.23 ns better than the sign-off
command's (+0.886 against +0.660 in 1.2), and on the paths into the slices
0.60 ns better, because the sign-off extraction is heavier on the strip's long
wires. In the slice the two agreed within 0.02 ns. The estimates below apply
those differences.

Worst paths by class
--------------------

Setup slack in ns at the slow corner from ``make path-classes``: at placement
(ideal clocks), after the clock trees (placement parasitics), and routed (the
flow's SPEF). The 1.2 columns are at 8.333 ns, the trial's at 6.666 ns.

=================================  =======  =======  =======  =======  =======  =======
class                              1.2      1.2      1.2      trial    trial    trial
                                   placed   trees    routed   placed   trees    routed
=================================  =======  =======  =======  =======  =======  =======
slice lane accumulate              +0.853   +0.778   +0.981   +0.516   +0.580   +0.713
slice into ``result_hold``         +0.998   +0.906   +1.093   +0.650   +0.678   +0.833
slice Doppler rotator              +1.134   +1.059   +1.242   +0.602   +0.620   +0.877
slice feedthrough to ``ch_out``    +1.907   +1.793   +1.876   +1.071   +0.936   +0.937
slice inputs                       +1.677   +1.586   +1.786   +1.090   +1.339   +1.201
``collect_slice`` to               +2.742   +1.922   +1.292   +1.689   +1.715   +1.321
``u_result_data``
top to slice ``ref_wdata``         +4.577   +2.242   +1.258   +3.132   +1.084   +0.551
top to slice ``cfg_wdata``         +4.564   +2.173   +1.347   +3.234   +1.044   +0.646
top to other slice inputs          +4.798   +2.723   +1.951   +2.945   +0.811   +0.912
slice outputs into the top         +4.420   +3.098   +2.415   +2.695   +1.852   +1.491
AHB request fields (bound one      +1.391   +1.907   +1.235   +0.882   +0.521   +0.920
core period)
AHB request toggle                 +7.542   +7.532   +7.529   +5.856   +5.855   +5.861
``power_calc``                     +0.836   +0.987   +1.105   -0.083   +0.342   +0.155
``peak_refine``                    +0.888   +0.935   +1.172   +0.175   +0.466   +0.267
channelizer mixer                  +0.854   +1.057   +1.260   -0.200   +0.204   +0.319
channelizer CIC                    +0.744   +0.921   +1.096   -0.046   +0.223   +0.316
=================================  =======  =======  =======  =======  =======  =======

SRAM paths, setup at the slow corner and input hold at the fast corner, with
the same columns (holds after the trees include the flow's hold repair; at
placement the taps are not yet built):

=================================  =======  =======  =======  =======  =======  =======
path                               1.2      1.2      1.2      trial    trial    trial
                                   placed   trees    routed   placed   trees    routed
=================================  =======  =======  =======  =======  =======  =======
``u_ref_mem`` read                 +1.652   +2.368   +2.394   +0.499   +0.935   +0.966
``u_rover_mem`` read               +1.593   +1.957   +2.288   +0.503   +0.702   +1.099
``u_fir_hist`` read                +0.858   +1.021   +1.512   -0.332   +0.031   +0.578
``u_map0`` read B (two cycles)     +8.033   +9.126   +9.200   +4.390   +5.770   +5.910
``u_map1`` read B (two cycles)     +8.569   +9.280   +9.738   +5.252   +6.195   +6.364
``u_ref_mem`` inputs               +5.365   +4.671   +4.522   +3.263   +2.495   +2.625
``u_rover_mem`` inputs             +4.790   +4.030   +3.925   +2.490   +1.297   +1.338
``u_fir_hist`` inputs              +6.879   +5.478   +4.812   +4.576   +3.622   +3.295
``u_map0`` inputs                  +5.679   +3.958   +3.861   +3.909   +1.847   +1.590
``u_map1`` inputs                  +6.425   +5.289   +4.508   +4.647   +3.682   +3.462
BIST inputs, worst of five         +5.204   +4.458   +4.765   +2.281   +0.663   +0.668
``u_ref_mem`` input hold           -0.246   +0.135   +0.145   -0.241   +0.110   +0.140
``u_rover_mem`` input hold         -0.293   +0.107   +0.312   -0.293   +0.121   +0.317
``u_fir_hist`` input hold          -0.207   +0.101   +0.350   -0.216   +0.103   +0.311
``u_map0`` input hold              +0.161   +0.546   +0.563   +0.203   +0.694   +0.690
``u_map1`` input hold              -0.143   +0.128   +0.417   -0.144   +0.122   +0.196
BIST input hold, worst of five     -0.166   +0.101   +0.091   -0.156   +0.100   +0.079
=================================  =======  =======  =======  =======  =======  =======

The SRAM input holds do not move with the period, and the 0.9 ns taps with the
reserved hold cells cover them at 6.666 ns as at 8.333 ns, so the taps stay as
they are and no further early clock is taken (review S2). Every functional SRAM
input has at least +1.3 ns of setup, which leaves room for the hold cells. The
history SRAM's BIST inputs have +0.67 ns, driven from its engine about 2 mm
away, which part 2's placement of the engine at the pin row also serves.

Causes and the fixes of part 2
------------------------------

Synthesized for 6.666 ns, the datapaths come out faster than 1.2's less
1.667 ns, which is how the plan's table of walls was estimated. The slice lane
has +0.71 ns routed, not -0.77, and the result collection +1.32 ns, not -0.78.
The classes that bind at 150 MHz are the strip's long wires into the slices,
the BIST read of the history SRAM and three arithmetic stages at the top.
In order of the estimated sign-off slack:

Top to slice write buses (``ref_wdata``, ``ref_addr``, ``ref_we``,
``cfg_*``), about -0.05 ns at sign-off (+0.551 routed, less the 0.60 ns that
sign-off took from these paths in 1.2). The data leave the CSR's reference
register and the sequencer's configuration register, whose clock gate puts
them at 2.34 ns of clock latency, and travel 2 to 3 mm through chains of five
``sg13g2_buf_1`` with 0.6 to 0.75 ns slews to a slice clock pin at 0.68 ns.
Part 2 adds one register stage in the strip over each pair of slices on these
buses and gives the long nets stronger buffers. A reference or configuration
write then reaches the slice one core cycle later. ``cmd_pass`` keeps its
timing, so the pass count does not change.

Memory BIST read of ``u_fir_hist`` (review S1), -0.17 ns routed when timed
from ``A_BIST_CLK``. The tap brings ``A_CLK`` 0.81 ns before ``A_BIST_CLK``,
and the engine's ``rdata_q`` is placed 2.0 mm away (1.04 ns from ``A_DOUT`` to
the register). Part 2 taps ``A_BIST_CLK`` and ``B_BIST_CLK`` from the same
buffer as the function clock pin and places each engine's read register at its
SRAM's pin row. No cycle is added.

``power_calc``, +0.155 ns routed, from the shift stage into the square stage
(-0.083 ns at placement). Both 16-bit squares of the shifted I and Q are
formed in one cycle. Part 2 registers their partial products and adds them in
the next cycle. Power then reaches
the map one core cycle later, after the results have left the slices, so
``PASS_CYCLES`` does not change and the collection of 24 results per pass
still ends long before the next pass.

``peak_refine``, +0.267 ns routed, from the ``buffer`` register, which
selects between the two map read registers, through a 32-bit compare and then
a 32-bit subtraction into ``numerator``. Part 2 forms both differences at once
and selects one by the borrow, so the compare no longer comes first. No cycle
is added.

Channelizer mixer, CIC and FIR products, +0.316 to +0.334 ns routed (-0.200 ns
at placement). These are slot-selected operands in front of adders and
multipliers, short local paths on which the flow and sign-off agreed in 1.2.
No change is planned. At 150 MHz the channelizer has 6.1 core cycles per ADC
sample against the 4 that its time-sharing needs, so a stage of latency
remains available if sign-off asks for it.

``u_fir_hist`` function read into ``u_fir/read_data``, +0.578 ns routed, +0.031
after the trees. The read register is placed away from the pin row behind six
inverters (0.95 ns). Part 2 places it at the pin row with the BIST register.
No cycle is added.

AHB request fields into the register file (bound of one core period),
+0.920 ns routed, from ``held_addr`` through the read decode into
``response_rdata``. No change is planned. Should sign-off fall below
+0.2 ns, the decode is registered after the synchronized toggle, which costs
one core cycle of each transfer's wait.

Result collection (``collect_slice`` to ``u_result_data``), +1.321 ns routed,
about +0.9 ns at sign-off. No stage is added. Should one ever be added, the
review's rule stands: a registered one-hot select near each slice's result
pins, with ``result_valid``, word, row, column and ``fresh`` delayed alike
(review S3).

Slice lane accumulate and ``result_hold``, +0.713 and +0.833 ns routed, where
sign-off and the flow agreed within 0.02 ns in 1.2. The path is the 28-bit
three-operand add from the product registers through 33 cells into the
accumulator and into ``result_hold``. No retiming is planned, so the pass stays
at 1,034 cycles in the slice and 1,036 at the bench, 4 under the 1,040 that
``PASS_CYCLES`` allows (review S4). Splitting the add, if sign-off asks for it,
costs one cycle (1,035 and 1,037).

Memory BIST reads
-----------------

``make bist-read-timing`` times every BIST read twice: from the function
clock pin that the kit's read arc names, and from the BIST clock pin's own
arrival, once as that slack less the later arrival (``bist``) and once on a
run-time copy of the macro's Liberty with the read arc repeated from the BIST
clock pin, at that pin's slew (``sta``). Slack in ns at the slow corner, bist
mode:

======================  ============  ===========  ===========  ===========
SRAM                    pin, 1.2      BIST, 1.2    pin, trial   BIST, trial
                        8.333 ns      8.333 ns     6.666 ns     6.666 ns
======================  ============  ===========  ===========  ===========
``u_ref_mem`` (slice)   +2.352        +1.572 /     +0.986       +0.200 /
                                      +1.630                    +0.246
``u_rover_mem``         +2.276        +1.529 /     +1.102       +0.404 /
                                      +1.643                    +0.462
``u_fir_hist``          +1.503        +0.486 /     +0.637       -0.172 /
                                      +0.549                    -0.141
``u_map0`` port B       +9.198        +8.305 /     +5.869       +4.908 /
(two cycles)                          +8.331                    +4.907
``u_map1`` port B       +9.736        +8.671 /     +6.333       +5.412 /
(two cycles)                          +8.814                    +5.483
======================  ============  ===========  ===========  ===========

The 1.2 columns are the released layouts with their SPEF, the trial's its
routed layouts with the flow's SPEF. Release 1.2 has no negative margin on any
BIST read: its worst, the history SRAM, keeps +0.486 ns from ``A_BIST_CLK``
against the +1.503 ns that sign-off reports from ``A_CLK``. The same 1.2
layouts timed at 6.666 ns fail three reads (both slice SRAMs by about 0.1 ns
and the history SRAM by 1.18 ns), and the trial fails the history SRAM's. The
BIST port's own clock-to-output is not characterized in the kit, so both BIST
columns assume the function pin's arc, and the Liberty copy shows that the
sharper BIST clock slew makes ``bist`` pessimistic by 0.03 to 0.14 ns.

The map reads on port B are two-cycle in BIST too: the kit's only read arc is
from ``B_CLK``, so the multicycle path covers the engine's registers, and the
March engine holds the port idle with its address in the second cycle, which
the wrapper's assertion checks in every mode.

Pictures
--------

``runs/images/grade_6.666_caf_slice.png`` is the routed trial slice and
``runs/images/grade_6.666_kluang_caf.png`` the trial top after its trees,
written by ``make grade-pictures``. Both floorplans are those of 1.2.

Not run or not checked
----------------------

The trial's layouts were not signed off, since the configurations keep the
locked 8.333 ns limits. Their slack is the flow's, and the sign-off estimates
above rest on the differences seen in 1.2. Power, IR drop and EM at the
150 MHz workload were not measured, nor were the shift and fast-corner setup
reports beyond the flow's logs. The hold of the BIST read paths was not timed
from the BIST clock pin. The fast-corner holds of the routed trial use the
flow's single SPEF.
