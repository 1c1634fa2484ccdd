Strip placement of Release 2.1
==============================

Release 2.1 lays the top's north strip out by its data flow (specification,
Floorplan and sizes). This record covers the trials that decided the
arrangement, and the placement of the 2.1 sources in the full pass at
c9c904b (``runs/2026-12-26_full_pass_2_1.rst``), against the release build of
2.0 (3ea584b). The figures come from ``make cell-classes``, ``make
bus-wires``, ``make unit-map`` and the flow logs of both builds.

Trials of the arrangement
-------------------------

The trials ran the flow through placement and its global-route check on
trial trees that were not committed: the 2.0 sources with the first peak,
CIC and mixer changes, and later every 2.1 unit but the power stage. Each
row kept the regions as fences from global placement to the end, unless it
says otherwise.

===  ==============================================  ============  ==============================================
row  arrangement                                     setup, 3_place  global route at placement
===  ==============================================  ============  ==============================================
1    the plan: register file, bridge, slave, TAP     -2.653 ns     failed: 1,306 nets across the strip under
     and BIST in the map gap (2.0 sources)                         ``u_map0`` against 951 tracks, up to 277%
2    the same units between the channelizer and      -3.948 ns     failed: 1,989 nets against 1,302 tracks
     ``u_map0``                                                    around ``u_map0``, up to 671%
3    as 2, register file and bridge free             -2.719 ns     failed: 1,873 against 1,285, up to 249%
4    as 2, with hard borders for the register        -0.889 ns     failed: 1,667 against 1,220, up to 337%
     file and the bridge in synthesis
5    as 4, the BIST controller free                  -0.230 ns     failed: 1,720 against 1,285, up to 233%
6    as 5, peak registers read at the peak unit      -0.244 ns     passed, up to 188%
7    as 6, regions released after global placement   +0.367 ns     passed
===  ==============================================  ============  ==============================================

Row 1 failed because the register file's widest traffic, the channelizer's
configuration and the reads of its registers, 559 nets by the synthesized
netlist, had to cross under ``u_map0`` from the gap to the west. Rows 2 and 3
moved that crossing to the east: synthesis had grouped the register file's
read multiplexer and write decoding into the bridge across their border, so
a region by module name could not hold them together, and hard borders for
both units (tools/synth.tcl, 66a1fa3) fixed that. In row 4 the worst path
ran from the history SRAM's march engine through the BIST controller at the
centre and back, 0.42 pF each way; the controller, which serves the TAP,
three engines and four slices, is placed freely from row 5 on. Traced
through the repair buffers, 221 of the remaining nets at ``u_map0``'s west
end were the four slices' peak registers on their way to the register
file's read multiplexer; row 6 reads them as one word at the peak unit
(a9204a3), and global routing passed.

With the regions kept as fences, the tree builder's buffers were kept out of
every region (85 of 1,297 clock buffers in the channelizer's region against
478 of 1,246 in 2.0), and the tree of ``clk_core`` had 4.8 ns of skew and
11.1 ns of negative slack after the tree. The regions are now written to
``build/kluang_caf/3_place.regions`` and released after global placement
(row 7); the clock tree then had 1.37 ns of skew, as 2.0's 1.32 ns.

The write stages stood first over the channels of their pairs of slices.
The slices' configuration pins lie at the east end of each slice, so the
stages now stand midway between the two slices' pins, and the longest
write-bus wire fell from 2,708 to 957 um in that trial.

Placement of the 2.1 sources
----------------------------

The figures below are from the fourth full pass of 2.1, at c9c904b, on the
outline of 104 strip rows (specification, Floorplan and sizes)::

  placement: u_write_stage_west, 65 cells of 4128 um2 in 1 boxes of 12096 um2 (34.1%)
  placement: result_path, 4149 cells of 92876 um2 in 4 boxes of 175246 um2 (53.0%)
  placement: channelizer, 15972 cells of 293726 um2 in 6 boxes of 534171 um2 (55.0%)
  placement: control, 1882 cells of 57865 um2 in 1 boxes of 125104 um2 (46.3%)
  fanout: 240 outputs of caf_slice behind a buffer at the pin
  timing 3_place slow clk_core setup: worst 0.385 ns, total 0.000 ns
  [INFO GRT-9010] 527 gcell edges exceed the adjusted capacity by 728 tracks; all have free tracks.

The floorplan check (``make check-floorplan-top``) counts the cells that
still carry their unit's name after repair, with their centres in the
region, after the regions were released and the cells legalized. At the
strip's density the write stages' small regions lost 10 of their 65
registers to legalization in the second pass's layout, and they are now
filled to a third. Placed cells by class, at placement (3_place) and in the
final layout, 2.0 against 2.1 (the buffers at the slices' result outputs
count as port buffers: 240 were inserted, and timing repair kept 57 of them
at placement and 14 in the final layout, with its own buffers in place of
the rest):

::

  ================================  =========  ============  =========  ============  =========  ============  =========  ============
  class                             cells (1)  area um2 (1)  cells (2)  area um2 (2)  cells (3)  area um2 (3)  cells (4)  area um2 (4)
  ================================  =========  ============  =========  ============  =========  ============  =========  ============
  physical only (fill, decap, tap)  0          0             0          0             53,205     490,559       52,041     510,670     
  antenna diodes                    0          0             0          0             793        4,316         788        4,289       
  macros and slices                 7                        7                        7                        7                      
  spares and their ties             480        6,695         464        6,472         480        6,695         464        6,472       
  ties                              948        6,880         905        6,568         1,011      7,337         969        7,033       
  clock tree                        0          0             0          0             1,259      22,920        1,113      21,305      
  hold buffers                      8          80            5          45            110        1,058         83         786         
  reset and scan-enable trees       1,192      18,627        1,053      16,446        1,194      18,645        1,053      16,446      
  port buffers                      127        951           189        1,669         127        943           146        1,183       
  repair buffers                    4,310      41,579        3,489      34,152        4,394      37,979        4,383      34,709      
  logic restructured by repair      2,835      28,856        2,952      29,548        2,715      28,214        3,495      35,221      
  logic from synthesis              25,506     541,092       19,646     459,642       25,195     540,942       18,853     450,479     
  placed cells                      35,406     644,760       28,703     554,542       37,278     669,049       31,347     577,923     
  ================================  =========  ============  =========  ============  =========  ============  =========  ============
  (1) 2.0, release build of 3ea584b, 3_place.def
  (2) 2.1, full pass at c9c904b, 3_place.def
  (3) 2.0, release build of 3ea584b, final.def
  (4) 2.1, full pass at c9c904b, final.def

============================================  ==================  ==================
figure                                        2.0 (3ea584b)       2.1 (c9c904b)
============================================  ==================  ==================
synthesized cells                             27,696              21,924
placed cells, final layout                    37,278              31,347
repair buffers, at placement / final          4,310 / 4,394       3,489 / 4,383
cells restructured by repair, final           2,715               3,495
hold buffers, final                           110                 83
HPWL after placement                          2,509,384 um        2,305,003 um
routed wire length                            2,887,044 um        2,651,992 um
crowded gcell edges, placement                127                 527
crowded gcell edges, routing before repair    330                 766
crowded gcell edges, routing after repair     351                 747
setup at placement, slow corner               +0.090 ns           +0.385 ns
hold at placement (before repair)             -0.415 ns           -0.546 ns
longest result wire, median                   2,037 um, 554 um    1,737 um, 348 um
longest write-bus wire, median                2,640 um, 743 um    990 um, 475 um
============================================  ==================  ==================

A crowded gcell edge is one over the adjustment of its layer (0.65 on
Metal2, 0.5 on Metal3, 0.15 above); every one still had free tracks, and the
detailed router finished without violations. The crowding lies at the west
end of ``u_map0`` (362 of the 527 edges at placement between x = 1,750 and
2,250 um), where every wire from the channelizer, the register file and
slices 0 and 1 to the result path enters the strip under the map SRAMs,
which is 18.90 um lower than in 2.0 since the outline shrank.

What the data flow did not gain
-------------------------------

Repair buffers fell by 19% at placement with the wire length, but the repair
after the clock tree and at global route added 894, where 2.0's added 84, so
the final layout holds about as many as 2.0's (4,383 against 4,394). The
added buffers are timing repair (``rebuffer``) on paths into the CIC's and
the mixer's one-cycle chains and across the crowded west end of ``u_map0``.
The longest result wire, from slice 0, is 1,737 um, 15% shorter than 2.0's,
and it holds the top's worst setup path at sign-off. The unit map of 2.0
colours only registers, since its flat netlist named no other cell.

Pictures: ``runs/images/kluang_caf_units_2_1.png`` (2.1, 3_place of the
full pass at c9c904b) and ``runs/images/kluang_caf_units_2_0.png`` (2.0,
3_place, registers only), from ``make unit-map``.

Not measured: the trials' runs are not kept, since their trees were not
committed; their figures are from their logs at the time.
