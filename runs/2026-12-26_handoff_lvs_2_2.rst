LVS of the hand-off supply netlists, 2.2
========================================

The supply netlist ``LEVEL_pg.v`` is the view that chip integration runs its
LVS with, and until now it had not been compared with the hand-off GDS of its
level. Both levels were compared here in the kit's KLayout LVS deck, and both
match with the SRAM macros compared at their pins.

The views were written at 0d1240b, with the changes of this record not yet
committed, from the final layouts in ``/var/cache/kluang-caf/build-t7``,
which were only read. The GDS views are byte for byte the layouts'
``final.gds`` (SHA-256 3a28bb08 for the slice, 6b0691b2 for the top), and the
supply netlists have the checksums 5c4687aa (``caf_slice_pg.v``) and 65b00abb
(``kluang_caf_pg.v``). The tools were KLayout 0.30.8 and the deck
``sg13g2.lvs`` of the installed IHP SG13G2 kit. The commands were::

  make handoff HANDOFF_LAYOUT_caf_slice=/var/cache/kluang-caf/build-t7/caf_slice \
    HANDOFF_LAYOUT_kluang_caf=/var/cache/kluang-caf/build-t7/kluang_caf THREADS=4 HANDOFF_JOBS=3
  make handoff-lvs-caf_slice
  make handoff-lvs-kluang_caf
  make handoff-lvs-check -o handoff-lvs-caf_slice
  make handoff-lvs-caf_slice LVS_SRAM=devices HANDOFF_LVS=build/handoff/lvs_devices

``make handoff`` took 60 s and passed all 26 items of the agreement check.
Each LVS run takes one core. The top and the check ran side by side, on a
machine that other jobs were also using.

What the deck compared
----------------------

The deck ran in deep mode with its own defaults, in strict port mode. The
schematic of each level is the supply view in SPICE, with the kit's CDL
subcircuits of the cells that it uses. The top's holds the slice's own supply
view as the subcircuit ``caf_slice``, so the deck extracted and compared the
slice once and compared the top with the four slices as instances of that
block. The document "Hand-off views" (section "Supply netlist against the
GDS") gives the handling of labels, fill and via cells, antenna diodes and the
SRAM macros. In short, the labels are already where the deck reads them
(datatype 25), the fill and via cells are dissolved into their parents in a
copy of the GDS, the one antenna diode cell is in the view and compared, and
the SRAM macros are black boxes whose named pins must match.

The copies hold the same shapes as the hand-off GDS. A one-off count of the
shapes of every layer, with each cell multiplied by its placements, gave the
same figures for both files of each level (8,440,377 shapes on 34 layers for
the slice, 49,058,240 on 38 layers for the top), and the deck counted
8,574,404 polygons in the slice's hand-off GDS and in its copy alike.

Results
-------

=======================================  ==================  ===================
                                         caf_slice           kluang_caf
=======================================  ==================  ===================
instances in the supply view             18,448              31,341
devices, flat, layout and schematic      174,038             1,042,634
nets of the top circuit, layout          18,648              31,196
nets of the top circuit, schematic       18,700              31,376
circuit pairs                            55, all match       60, all match
top ports compared                       225 of 241          176 of 185
deck's verdict                           match               match
wall time                                14:11               56:04
largest resident memory                  0.96 GB             1.65 GB
=======================================  ==================  ===================

The device counts leave out the insides of the seven macro placements. The
extra nets of the schematic (52 in the slice's top circuit, 180 in the top's)
are all nets with one connection. The schematic gives every open pin such a
net (260 pins in the slice's netlist, 406 more in the top's), while the layout
gives one to only some of them, and the deck matched the netlists with them.
The ports left out are inputs that drive nothing, which the deck's
simplification drops from both netlists: ``cfg_wdata[31:16]`` of the slice,
and ``ahb_hmastlock``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]`` and
``ahb_htrans[0]`` of the top. The black box of the two-port macro has 347
pins in the layout and 379 in the schematic. The difference is
``A_DOUT[31:0]``, which no net reaches in either netlist.

From the deck's logs::

  2026-12-26 23:37:35 +0000: Memory Usage (518644K) : Total no. of polygons in the design is 8574404
  2026-12-26 23:51:31 +0000: Memory Usage (925724K) : INFO : Congratulations! Netlists match.
  2026-12-26 23:51:31 +0000: Memory Usage (925724K) : LVS Total Run time 840.451169 seconds

  2026-12-26 23:54:01 +0000: Memory Usage (737092K) : Total no. of polygons in the design is 49923764
  2026-12-27 00:49:29 +0000: Memory Usage (1618484K) : INFO : Congratulations! Netlists match.
  2026-12-27 00:49:29 +0000: Memory Usage (1618484K) : LVS Total Run time 3341.905699 seconds

Of the top's 56 minutes, 8 went to the layer derivations and 45 to the net
extraction, which the deck reports together with its RF MOS model mapping.
The comparison itself took under a minute. The slice took 2 minutes for the
derivations and 11 for the extraction. The top ran in under an hour and
1.65 GB, so no run with the slice replaced by an abstract was needed. Deep
mode already treats the slice as a compared block.

The make step and the scripts were changed after these runs only in
comments, a check of ``LVS_SRAM``'s value and the order of one check in
``scripts/handoff/lvs_layout.py``. ``make handoff-lvs-caf_slice`` then ran
again with the final files and matched in 14:55 with 0.98 GB.

Bad inputs
----------

``make handoff-lvs-check`` ran the slice's GDS against two bad copies of the
slice's supply view. In the first, the first ``sg13g2_inv_1`` (``_14014_``)
has its ``A`` net (``u_pass_ctrl/running``) and its ``Y`` net (``_00163_``)
swapped. In the second, the first ``sg13g2_nand2_1`` (``_14016_``) is taken
out. The deck ended both runs with ``ERROR : Netlists don't match``, and the
check passed.

=========  ===============================================================  ======
bad view   mismatches in ``summary.log``                                    wall
=========  ===============================================================  ======
swapped    ``net $43088 / U_PASS_CTRL/RUNNING``, ``net $44281 / _00163_``,  15:45
           ``subcircuit $11238 / _14014_``
removed    174,034 schematic devices against 174,038 in the layout,         16:04
           ``net $44523 / _00165_``, ``subcircuit $16401 / -``
=========  ===============================================================  ======

The SRAM macros at the transistor level
---------------------------------------

The deck extracts the macros to the transistor. The first run of the slice,
through the kit's ``run_lvs.py --run_mode=deep`` on the hand-off GDS as
written, ended in a mismatch inside the kit's macro, and the circuits above
it, the macro and the slice among them, were skipped::

  circuit pairs: 76 match, 2 no match, 2 skipped
  circuit RSC_IHPSG13_CDLYX1_DUMMY / RSC_IHPSG13_CDLYX1_DUMMY: no match
  circuit RSC_IHPSG13_WLDRVX8 / RSC_IHPSG13_WLDRVX8: no match

In ``RSC_IHPSG13_WLDRVX8`` the schematic's ``VSS`` and two of its
transistors have no partner in the layout. In ``RSC_IHPSG13_CDLYX1_DUMMY``
the pins ``A`` and ``Z`` and the one device fail to pair. Both are the kit's
cells, compared with the kit's own CDL, so nothing in the design can mend
them. The macros are therefore black boxes by default, and ``LVS_SRAM=devices``
keeps them at the transistor level.

That run also took 42:46. Its log puts the end of the net extraction at
22:06:08, 54 s after it began, and the next step at 22:42:47, so 36.6 minutes
went to the deck's RF MOS model mapping. Stack samples of the running deck
showed it in ``db::Circuit::do_purge_nets`` under ``db::Netlist::purge``,
which deletes the nets of a cell that reach only its pins, and then that pin
of every placement of the cell, one at a time. The fill and via cells account for 186,524 of the
slice's placements and 516,587 of the top's. With all of them dissolved the
mapping took under a second and the extraction 11.3 minutes. Dissolving only
the fill cells, or the fill cells and the supply grid's vias, left the
mapping still running after 6 minutes, and those runs were stopped.

=========================================  ========  ======  ========  ===============================
slice run                                  SRAM      wall    memory    deck's verdict
=========================================  ========  ======  ========  ===============================
``run_lvs.py``, GDS as written             devices   42:46   1.09 GB   mismatch in the two macro cells
``run_lvs.py``, cells dissolved            devices   14:38   1.04 GB   mismatch in the two macro cells
``make handoff-lvs-caf_slice``             pins      14:11   0.96 GB   match
``make ... LVS_SRAM=devices``              devices   16:57   1.04 GB   mismatch in the two macro cells
=========================================  ========  ======  ========  ===============================

At the transistor level the slice has 471,884 devices in both netlists, so
its two macros hold 297,846. The last run ended as the make step should on a
mismatch::

  2026-12-27 01:10:18 +0000: Memory Usage (1038800K) : ERROR : Netlists don't match
  caf_slice: the deck did not report "INFO : Congratulations! Netlists match."
  make: *** [mk/handoff.mk:156: handoff-lvs-caf_slice] Error 1

On the release views
--------------------

The top was laid out again after these runs (c2a87e7), and the slice is
unchanged. The release build of 2e167d7 (run record Release 2.2) wrote the
slice's ``caf_slice_pg.v`` and ``caf_slice.gds`` with the checksums above
(5c4687aa and 3a28bb08), so the slice's match stands for its release views.
The top's release views, ``kluang_caf_pg.v`` 45c5efe9 and ``kluang_caf.gds``
64e1c381, were compared at 415a12d with this record's make step and scripts,
read from the release build's hand-off folder and written outside it::

  make handoff-lvs-kluang_caf HANDOFF=/var/cache/kluang-caf/build-release22/handoff HANDOFF_LVS=/var/cache/kluang-caf/lvs22

=======================================  ===================
                                         kluang_caf, 2e167d7
=======================================  ===================
devices, flat, layout and schematic      1,046,492
nets, flat, layout / schematic           541,866 / 541,930
nets of the top circuit, layout          32,262
nets of the top circuit, schematic       32,442
circuit pairs                            60, all match
top ports compared                       176
deck's verdict                           match
wall time                                56:19
largest resident memory                  1.67 GB
=======================================  ===================

The deck's log ends with ``INFO : Congratulations! Netlists match.`` and
``LVS Total Run time 3354.799582 seconds``.

Not checked
-----------

- The insides of the SRAM macros. The slice's macro fails its own CDL at the
  transistor level as shown above. The top's ``RM_IHPSG13_1P_256x32_c2_bm_bist``
  and ``RM_IHPSG13_2P_512x32_c2_bm_bist`` were not run at the transistor
  level.
- The unloaded input ports and the open macro pins listed above.
- Device parameters are held to the deck's own tolerances, which were not
  reviewed.
- The dissolved copies were compared with the hand-off GDS by shape counts,
  not by an XOR.
- The top's check with bad views was run on the slice alone, and the top's
  release view was compared once. Release 2.1's views have not been through
  this comparison.
- ``make handoff-lvs`` is not part of ``make ci``, because the two levels take
  about 70 minutes.
