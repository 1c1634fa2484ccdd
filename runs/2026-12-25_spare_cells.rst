Spare cells
===========

Neither level had spare cells, so any functional fix after tape-out would
have needed new base layers. Both levels now carry clusters of spare gates and
flip-flops for changes in metal alone. The placement script of each level
names the cells of one cluster and the grid pitch, and
``place_spare_clusters`` (``flow/lib/spares.tcl``) finds the logic area as
the core less every macro with its halo (10 by 5.04 um) and the hard
blockages, centres a square grid on it and puts one cluster in a row near each
grid point. A point that lies inside an SRAM, a slice or a halo gets no
cluster. At the top the blockage under the strip and the slices leave only the
north strip. The cells are fixed and marked dont_touch before global
placement, their inputs are tied off and their outputs left open. The
flip-flops have ``D`` and ``CLK`` low and ``RESET_B`` high. A tie cell drives
at most eight pins, the kit's fanout limit, so a cluster has three
``sg13g2_tielo`` and one ``sg13g2_tiehi``.

The scan swap and the stitching skip every instance named ``spare_*``, and the
release of the fanout trees before routing leaves the ``spare_tie_*`` nets
held. The tree builder took the dont_touch spare flip-flops without complaint,
since their clock pins are on tie nets.

Runs
----

The layouts were built twice with ``make THREADS=4 slice`` and ``make
THREADS=4 top``: on 78ce30a, after the merge of the top's fixed outline
(693c341), and on 935791f, after the merge of main with the top's TopMetal2
straps widened to 12 um. The slice is byte for byte the same in both, and the
spare cells stand in the same places at both levels. On 78ce30a:

* slice, ``signoff run signoff/caf_slice.toml -j 4 --out
  build/signoff/caf_slice``, kept as ``build/signoff/caf_slice_78ce30a``:
  SIGNOFF PASS, 30 checks;
* top, ``signoff run signoff/kluang_caf.toml -j 4 --out
  build/signoff/kluang_caf``, kept as ``build/signoff/kluang_caf_78ce30a``:
  SIGNOFF OPEN on the mutant draw alone (23 of 30 caught, bar 26), the listed
  item, with the other 30 checks passing;
* ``make own-checks``: 17 run, the trunk tapers of both levels fail as
  listed, all others pass;
* ``make own-sim-checks``: every check passes;
* ``make slice-equivalence``, ``make early-caf_slice early-kluang_caf``: pass;
* ``make spare-trial``: a change in metal alone on a spare of the slice,
  below.

On 935791f:

* slice, the same command into ``build/signoff/caf_slice``: SIGNOFF PASS, 30
  checks, with the figures of 78ce30a;
* top, the same command into ``build/signoff/kluang_caf``: SIGNOFF OPEN on
  the mutant draw alone, with the other 30 checks passing;
* ``make own-checks``: 17 run, the trunk tapers of both levels fail as
  listed, all others pass;
* ``make own-sim-checks``, with the MBIST fault runs: every check passes;
* ``make slice-equivalence-final top-equivalence-final``: both netlists
  equivalent in both jobs, the spare flip-flops with them.

The record check of every run passed, within 2% of ``runs/signoff.csv``, so
these runs did not renew it.

Spares
------

==========  ========  =====  ============  =====  =========  =====  =======  ======
level       clusters  cells  of synthesis  ties   area       pitch  grid     reach
                                                  (um2)      (um)            (um)
==========  ========  =====  ============  =====  =========  =====  =======  ======
caf_slice   25        325    1.99%         100    3,856      185    5 x 5    181.7
kluang_caf  32        512    1.98%         128    7,141      200    19 x 2   203.7
==========  ========  =====  ============  =====  =========  =====  =======  ======

The slice's cluster holds two ``inv_2``, a ``buf_2``, two ``nand2_1``, a
``nor2_1``, an ``a21oi_1``, a ``mux2_1`` and a ``dfrbp_1``; the top's twice as
many buffers, NOR gates and flip-flops. The reach is the longest Manhattan
distance from a logic row to the nearest cluster centre, sampled every 10 um
along every fourth row. It lies beside the SRAM halos, where the grid leaves
points out: at (361.44, 364.77) um in the slice and at (2,770.56, 1,321.11) um
at the top, at the east corner of ``u_map1``'s halo. The flow prints:

::

  spares: 25 clusters of 13 cells with 4 ties, 325 cells, 3856 um2, grid 5 x 5
  at a pitch of 185.0 um, reach 181.7 um at (361.44, 364.77)
  spares: 32 clusters of 16 cells with 4 ties, 512 cells, 7141 um2, grid 19 x 2
  at a pitch of 200.0 um, reach 203.7 um at (2770.56, 1321.11)

A pitch of 190 um left the slice 17 clusters (1.66%) with a reach of 220 um,
because the grid lines next to the SRAMs then fall inside their halos, and
182 to 185 um gave 25. The slice's cluster was cut to 13 cells to bring 25
clusters to 2%. ``make spare-lists`` writes ``doc/spares/caf_slice.csv`` and
``doc/spares/kluang_caf.csv`` from the final DEFs.

Utilization
-----------

``own-utilization`` now reports both levels with and without the spares,
and checks the top's die against the released 3,760.32 x 1,327.62 um and its
north strip against the rule that sized it: the top's synthesized cells, each
flop at its scan twin's area, with 15% for repair, within 55% of the strip
outside the memories and their halos.

::

  PASS utilization 52.38% of the synthesized netlist (426767 um2 in the
  901.92 x 903.42 um core), 52.85% with 325 spares (3856 um2), target 52% +-
  1 point; final layout 59.94%, 59.47% without spares
  PASS die 3760.32 x 1327.62 um, released 3760.32 x 1327.62 um
  PASS strip utilization 47.34% of the current netlist with scan (533949 um2
  of cells in 1127925 um2 outside the memories and halos), 54.44% with 15%
  for repair against the 55% that sized the strip; 512 spares (7141 um2) add
  0.63 points; final layout 55.85%, 55.22% without spares

The rule is judged on the netlist, since the spares are no part of it. With
the spares counted the strip reaches 55.07% by the same rule. The layout
routed clean and met timing at that, but the strip's margin for a larger
netlist is 0.6 point smaller than the rule suggests.

The new failure paths were seen once each, on a copy of the top's final DEF
with a die 20.16 um wider and on a copy of the top's netlist with its first
3,000 standard cells counted twice:

::

  make own-utilization TOP_UTILIZATION_DEF=build/checks/kluang_caf_wider.def
  FAIL die 3780.48 x 1327.62 um, released 3760.32 x 1327.62 um

  make own-utilization TOP_SYNTH_NETLIST=build/checks/kluang_caf_more3000.v
  FAIL strip utilization 63.96% of the current netlist with scan (721456 um2
  of cells in 1127925 um2 outside the memories and halos), 73.56% with 15%
  for repair against the 55% that sized the strip; ...

Before and after
----------------

Before is the sign-off of 0409676 (the peak power record), after the runs
of 78ce30a, which differ from it by the spares alone. Slack is the sign-off's worst over modes, setup at the slow corner and
hold at the fast one.

==========================  ======================  ======================
figure, before to after     caf_slice               kluang_caf
==========================  ======================  ======================
setup slack (ns)            +0.836 to +0.900        +0.656 to +0.557
hold slack (ns)             +0.056 to +0.078        +0.059 to +0.022
placed cells                18,788 to 19,007        33,505 to 34,667
cell area (um2)             297,146 to 302,052      617,867 to 629,947
power, batch window (mW)    22.86 to 23.15          120.69 to 121.54
placed setup slack (ns)     +0.727 to +0.853        +0.691 to +0.744
==========================  ======================  ======================

Both levels flattened (``own-flat``) keep +0.913 ns of setup at the slow
corner and +0.091 ns of hold at the fast one, against +0.833 and +0.072 ns
before.

On 935791f, with the 12 um TopMetal2 straps, the top keeps +0.661 ns of
setup and +0.029 ns of hold, with 34,671 placed cells, 630,061 um2 of cells
and 121.53 mW, and its drop is 0.358%. Both levels flattened keep +0.916 ns
and +0.091 ns there.

The top's worst hold on 78ce30a is a scan shift path, from ``u_mbist_ctrl`` to the
scan input of ``u_batch_seq/slice_ready[1]``, at the fast corner. Its clock
skew changed with the placement around the clusters, and it keeps 22 ps over
the 50 ps of hold uncertainty. The top's longest clock trunk taper grew from
3.26 to 4.48 um on 78ce30a (7 tapers on 6 nets, on Metal3, beside another
net's wire) and is 2.51 um on 935791f (3 tapers on 3 nets, on Metal4). The
slice's single one is now 2.42 um on Metal2, against 2.51 um on Metal4
before. Both stay the listed misses, whose rows now carry the figures of
935791f.

What failed on the way
----------------------

The first placement stopped in the flow's own constraint check: the 25 spare
flip-flops of the slice were reported as unclocked register pins, which the
check counted as a gap. It now passes unclocked pins of ``spare_*`` instances
and still counts any other.

The first grid at the top placed 22 clusters with a reach of 391 um: a grid
point beside an SRAM took the nearest row by height alone, which was often a
piece of a row cut by the SRAM, far off in x, and the point was skipped. The
slot is now the row piece with the smallest Manhattan shift, up to a quarter
of the pitch, and the top got 32 clusters.

The scan check of the netlists (``make own-sim-checks``) failed both levels
on the spare flip-flops, which it counted as flops off the chains. It now
counts them apart and fails a spare flip-flop whose clock is not on a spare
tie net; a copy of the slice's netlist with ``spare_0_8`` clocked by
``clk_core`` failed it:

::

  FAIL caf_slice: spare flops with a clock: spare_0_8

Trial change
------------

``make spare-trial`` makes a change in metal alone on a copy of the final
slice, as the integration notes describe it: the input of ``spare_12_0``, an
``inv_2``, leaves its tie net and joins the net of the nearest cell input
(``_12979_``, 4.26 um away), the two nets lose their wires, and incremental
global routing and detailed routing route them again. The router took 2 s
and left no violation. The sign-off command's ``frozen`` check, keeping
``base_layers`` against the final slice, and its routing and antenna checks
pass:

::

  trial: spare_12_0/A from spare_tie_12_0 to _12979_, 4.26 um away, rerouted
  PASS  antenna      1 of 1 items passed, 13 s
  PASS  frozen       1 of 1 items passed, 24 s
  PASS  routing      6 of 6 items passed, 50 s

The run's report gives ``base_layers: 0 changes`` with no cell added,
removed, resized or moved and 2 nets rerouted.

The trial changes no function, since the inverter's output stays open, and it
was timed by nothing. It was made on the slice alone.

Not checked
-----------

No functional change has been made with the spares, and none at the top. A
spare flip-flop wired in by such a change would be on no scan chain. The
figures of the integration notes other than those of the spare cells are
still those of 0409676.
