Result path under the map memories
==================================

The plan places ``batch_seq``, ``power_calc``, ``map_writer`` and
``peak_refine`` under the pin rows of ``u_map0`` and ``u_map1``. The first
attempt failed because the channelizer and the result path were both fenced
and the remaining 572,000 um2 of logic no longer fitted outside the regions
(GPL-0301). This time only the result path was fenced, by a band sized from
the area of its 1,309 registers (82,047 um2) and placed directly below the
memories' halo. The placer accepted every variant, but global routing at
placement did not close on any of them:

==========================================  ============  ===========================================
band                                        height        global routing at placement
==========================================  ============  ===========================================
both memories' spans, 50% density           94.50 um      238% demand near (2707, 1166) um, 1717 nets
                                                          across 1126 tracks
both spans, 75% density                     64.26 um      215% near (2707, 1138) um, 1789 nets
                                                          across 1126 tracks
spans cut 20 um short of the slice pin      86.94 um      546% near (2563, 1109) um, 3867 gcell
columns, 75% density                                      edges short of tracks
as above, 30 um left free for pin escapes   86.94 um      389% near (2578, 1109) um, 1652 gcell
                                                          edges short of tracks
no band                                     --            411 tracks over the adjusted capacity on
                                                          330 edges, all with free tracks
==========================================  ============  ===========================================

The router named ``u_map1`` and ``u_slice2`` as the macros around the
crowded area, between (2080.8, 21.6) and (2750.4, 1108.8) um.

Cause
-----

Under each map memory only 176 um of the strip are left, and the slices
below block every layer up to TopMetal1, so this corridor carries every
east-west signal of the die besides the memory pin escapes. Slice 2's north
pin column (x = 2,686 to 2,793 um) ends under the east end of ``u_map1``, and
its 260 nets climb straight into the band. A band dense enough to hold the
result path turns the corridor into a wall of pins, and the nets from the
AHB, CSR and TAP logic east of ``u_map1`` can no longer pass it.

Decision
--------

The result path stays unfenced and is judged by its timing. Placed freely it
lands east of ``u_map1``, next to the control logic, and its paths meet with
margin: the worst clk_core setup slack at the top after routing is +1.10 ns at
the slow corner, and the map write and read paths are not among the worst.
Fencing it would need a taller strip under the memories, or memories moved
off the slice pin columns, which is a floorplan change for review.
