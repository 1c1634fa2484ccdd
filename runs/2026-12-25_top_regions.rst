Guiding the top's shared logic by regions
=========================================

The placer put the result path (``batch_seq``, ``power_calc``,
``map_writer``, ``peak_refine``) east of the map memories, with median x of
3.2 to 3.6 mm, and spread the channelizer over the whole strip (the CIC's
median at 0.6 mm, the FIR's at 1.8 mm, the mixer's at 2.1 mm). The plan puts
the channelizer at the west end and the result path under the maps' pin
rows.

Inclusive regions were tried for the registers of both groups, the only
cells of a flat netlist that keep their module's name: the channelizer from
the west edge to the middle of ``u_map0``, the result path from ``u_map0`` to
``u_map1``. The placer closes every region to all other cells::

  [INFO GPL-9040] Regions that hold cells are closed to all others, whatever their type
  [ERROR GPL-0301] Utilization 146.628 % exceeds 100% in region top-level.

The 572,000 um2 of unnamed logic and control could not fit outside the
regions, and the logic of the fenced registers would have been placed
outside their fence in any case. Keeping the hierarchy of these modules in
synthesis would name every cell, but the constraints find the crossing
registers by flat name patterns, which then match nothing.

The regions were dropped. Placed without them, every clock meets setup and
global routing leaves free tracks, so the result path is judged by its
timing (+1.07 ns on clk_core at placement) until the layout of the strip is
revisited with a hierarchical netlist or hand-placed register anchors.
