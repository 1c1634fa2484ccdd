Hand-off views
==============

Both levels go to chip integration as ``kluang_caf`` with ``caf_slice``
inside it. ``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` from the final databases in ``build/LEVEL``, then
checks that they agree. ``HANDOFF_LAYOUT_caf_slice`` and
``HANDOFF_LAYOUT_kluang_caf`` name other layout folders. The views of
Release 2.3 are written in its release build at 4508fab from
``build/LEVEL``, as were those of Release 2.2 at 2e167d7, Release 2.1 at
553d42d and Release 2.0 at 3ea584b. Those of Release 1.2 are written at 6b5fc8a from the
change's layouts in ``build/eco/LEVEL`` after ``make eco-top``. Every view is
written afresh on each call, and none is committed. ``make handoff-sums``
writes the SHA-256 of every view to ``doc/handoff.sha256``, which is
committed for each release.

Views
-----

========================  ==========================================================  ==========================
file                      content                                                     written from
========================  ==========================================================  ==========================
``LEVEL.gds``             merged layout with the kit's cells and SRAMs                the flow's final GDS
``LEVEL.lef``             abstract: pins with their layers, each used layer           final database
                          blocked over the die, supply pins
``LEVEL.v``               netlist without fill cells                                  final database
``LEVEL_pg.v``            the same netlist with VDD and VSS on every instance,        final database
                          for chip LVS
``LEVEL_slow.lib``,       timing model of one corner, with the routed parasitics      final database and SPEF,
``_typ``, ``_fast``       and clock trees                                             ``func.sdc``
``LEVEL_slow.spef``,      parasitics                                                  final database
``_typ``, ``_fast``
``LEVEL_func.sdc``,       constraints of each mode with its case analysis             hand-off netlist and
``_shift``, ``_bist``                                                                 SPEF, mode's SDC
========================  ==========================================================  ==========================

The supply pins lie on TopMetal1 in the slice and on TopMetal2 at the top.
The top's abstract and timing model read the slice views that the top was
closed to (``build/caf_slice/views``, and ``build/eco/caf_slice/views`` for
Release 1.2), and the slice's
hand-off LEF and Liberty are the same files as those views.

Each timing model is written in a session of its own corner, because with
several corners loaded the fast model takes the slow corner's clock-to-output
delays. The models use the constraints that the layout was closed to:
``func.sdc`` with ``test_mode`` and ``scan_en`` free and without the port
drivers (``SDC_VIEWS``). Path exceptions with ``-through`` or ``-to`` cannot
be held in a model and are left out, so a model can be tighter than the
block.

The kit's extraction rules hold one process corner. The top's three SPEF
files are its routing stage's corner files, one extraction with the
technology LEF's via resistances whose capacitance is scaled by 1.12 at the
slow and 0.88 at the fast corner, as sign-off scales its own. The slice keeps
Release 2.0's layout and its one extraction, so its three files differ only
in name.

Constraints
-----------

A mode's file is read with ``SIGNOFF_MODE`` set to the mode, as in sign-off,
so it holds the mode's case analysis on ``test_mode`` and ``scan_en``. It is
read against the hand-off netlist with the slow and the fast corner loaded,
and written again with every object resolved. The flat netlist has no module
pins, so the written file names ports, leaf pins and leaf cells only. The
written file is then read back in a session of its own with the hand-off
netlist and the slow libraries alone, as chip integration reads it. A warning
in either session fails the step.

Port budgets count from the register nearest the mean clock arrival of the
level, which the written file names as a ``-reference_pin``. The timing model
carries the tree delay of each clock pin. With ideal clocks the timer counts
a port budget from the block's registers, as the constraints do. With
propagated clocks it counts from the block's clock pin, and the input hold
slack drops by about the clock latency. In the slow model of Release 2.3 the
top's registers are reached 2.173 to 2.461 ns after ``clk_core``, 0.795 to
0.847 ns after ``clk_fab``, 0.519 to 0.666 ns after ``clk_adc`` and 0.449 to
0.462 ns after ``tck``, and the slice's 1.137 to 1.321 ns after its
``clk_core``, at an ideal input slew (``make handoff`` in the release build
of 4508fab). Each level's three SPEF views are its own extraction of that
corner, scaled as sign-off scales it; in Release 2.1 the slice's three were
one extraction. The port slacks of both clock settings against sign-off are
in the run record Release 2.3.

Agreement check
---------------

``scripts/handoff/agree.py`` runs at the end of ``make handoff`` for each
level, and ``make handoff-check`` runs it alone. It prints a PASS or FAIL line
for each item and exits non-zero on a FAIL or on a view that it cannot read.

=============================  ==============================================================
item                           rule
=============================  ==============================================================
ports                          the LEF's signal pins equal the netlist's ports and each
                               Liberty's pins, by name and direction; the supply netlist
                               adds exactly the LEF's supply pins as inout ports; each
                               Liberty has those supply pins as pg pins
GDS labels                     one label name for each LEF pin, and every label on a LEF
                               shape of its pin, on the same layer
die                            LEF size, DEF die area and the GDS boundary are equal, with
                               the origin at 0, 0
supply pins                    every shape of a LEF supply pin and every GDS label of it on
                               the level's supply layer
constraints                    every port, pin and cell of each mode's SDC is a port or a
                               leaf pin or cell of the netlist, and every clock is created
                               in the same file
=============================  ==============================================================

Supply netlist against the GDS
------------------------------

``make handoff-lvs`` compares each level's ``LEVEL_pg.v`` with its
``LEVEL.gds`` in the kit's KLayout LVS deck (``sg13g2.lvs`` of the kit's
``libs.tech/klayout/tech/lvs``), in deep mode and with the deck's own
defaults, and ``make handoff-lvs-LEVEL`` runs one level. Each run writes
into ``build/handoff/lvs/LEVEL/`` the deck's log, its database
(``LEVEL.lvsdb``, which KLayout's netlist browser opens), the extracted
netlist, ``time.log`` and ``summary.log``. The deck exits 0 whether or not
the netlists match, so the step fails unless the deck's log reports
``INFO : Congratulations! Netlists match.``. ``summary.log`` gives the device
and net counts of both netlists and the status of every circuit pair.

The schematic is written by ``scripts/handoff/spice_netlist.py``. It takes the
supply view's named connections into the pin order of the kit's CDL
subcircuits, gives every unconnected pin a net of its own, and adds the
subcircuits of the standard cells and SRAM macros that the design uses, read
from the kit at run time. The top's schematic holds the slice as a
subcircuit written from the slice's own supply view. Circuits are paired by
name, so the deck extracts and compares ``caf_slice`` once, and the top
with the four slices as instances of that block.

=====================  =========================================================
item                   treatment
=====================  =========================================================
pin labels             the flow's GDS carries them on datatype 25 of each
                       metal, where the deck reads them, so none is copied
fill and via cells     dissolved into their parents in a copy of the GDS in the
                       run folder, because the deck's netlist purge slows
                       sharply with the number of their instances
tap and decap cells    none in the design; the kit's cells tap their own wells
antenna diodes         the one ``sg13g2_antennanp`` is in the supply view and
                       is compared with its two diodes
SRAM macros            compared at their named pins (``LVS_SRAM=pins``)
unloaded inputs        dropped from both netlists by the deck's simplification
                       and not compared (``cfg_wdata[31:16]`` of the slice;
                       ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and
                       ``ahb_htrans[0]`` of the top)
open macro pins        a macro pin with no net, such as ``A_DOUT`` of the
                       two-port macros, whose port A only writes, has no pin in
                       the layout's black box and is not compared
=====================  =========================================================

The deck extracts the SRAM macros to the transistor, and the kit's
``RM_IHPSG13_1P_256x64_c2_bm_bist`` does not match its own CDL there: its
cells ``RSC_IHPSG13_CDLYX1_DUMMY`` and ``RSC_IHPSG13_WLDRVX8`` mismatch, and
the deck then skips every circuit above them, so the design itself is never
compared. Each macro is therefore made a black box with KLayout's
``blank_circuit``, written with the deck's include into ``deck.lvs`` in the
run folder. The name is given both as it is and in upper case, because the
SPICE reader stores names in upper case and the blank matches names
case-sensitively. A black box is compared by its pins, which must match by
name, from the labels of the macro's own GDS. ``LVS_SRAM=devices`` leaves the
macros at the transistor level, as the deck has them.

``make handoff-lvs-check`` runs the slice with two bad copies of its supply
view, made by ``scripts/handoff/bad_view.py``: the first ``sg13g2_inv_1``
with its ``A`` and ``Y`` nets swapped, and the first ``sg13g2_nand2_1``
taken out. Each must end with ``ERROR : Netlists don't match``. The check
first runs the slice with its own view, which must match.

Wrapper timing of the top
-------------------------

``make handoff-wrapper`` times the top's slow and fast models inside a
wrapper module (``scripts/handoff/kluang_caf_wrapper.v``) with the
specification's port budgets (``scripts/handoff/wrapper.sdc``), once with
ideal and once with propagated clocks. It tabulates the worst setup and hold
slack of each interface beside the same figures of the top's last sign-off
run (``SIGNOFF_RUN_kluang_caf``). Scan ports are timed on the clock of their
chain, and in func only for hold. Resets, ``test_mode`` and ``scan_en`` carry
no budget in the wrapper.

Release 2.3 views
-----------------

Sizes in bytes and the first 16 hex digits of each file's SHA-256, from
``build/handoff`` of the release build of 4508fab (``make handoff``, then
``make handoff-sums``, which wrote ``doc/handoff.sha256`` with the full
checksums). The timer writes the date into the third line of each SDC file,
so those six checksums change on every call. The slice's other views equal
those of Release 2.2. The views of Release 2.2 are listed in this document as
it stood before 2.3's release (``git show 47c9e48:doc/handoff.rst``).

==========  ======================  ==========  ================
level       view                    bytes       SHA-256
==========  ======================  ==========  ================
caf_slice   caf_slice.gds           22,711,892  3a28bb0818337034
caf_slice   caf_slice.lef           105,720     7c1363ddf5388541
caf_slice   caf_slice.v             2,194,716   fbb8d58d12ee5e57
caf_slice   caf_slice_pg.v          2,748,256   5c4687aa4765df2a
caf_slice   caf_slice_slow.lib      705,740     7a3baf4d51f258bb
caf_slice   caf_slice_typ.lib       707,961     4ec8b595a236ca8e
caf_slice   caf_slice_fast.lib      713,986     ec36f88138ce1c8c
caf_slice   caf_slice_slow.spef     26,036,840  fea45c0b545bea0f
caf_slice   caf_slice_typ.spef      26,036,839  4a80046b376cc5a6
caf_slice   caf_slice_fast.spef     26,036,840  8d9e0d1c905fe293
caf_slice   caf_slice_func.sdc      99,734      9d816befc46b739e
caf_slice   caf_slice_shift.sdc     99,619      46ca55abde7a3295
caf_slice   caf_slice_bist.sdc      99,734      300569d00a791b73
kluang_caf  kluang_caf.gds          67,573,236  6010a171ccd3d704
kluang_caf  kluang_caf.lef          73,511      3d355b1922ef8ca2
kluang_caf  kluang_caf.v            5,925,586   ddbebdac6c319f41
kluang_caf  kluang_caf_pg.v         6,893,845   62d1ce74760f6beb
kluang_caf  kluang_caf_slow.lib     566,302     94f97cb58fa98d98
kluang_caf  kluang_caf_typ.lib      569,851     a4e3290b75dc26e4
kluang_caf  kluang_caf_fast.lib     574,218     c974af6b0c9af87e
kluang_caf  kluang_caf_slow.spef    57,336,568  abb0284b09e6c7cf
kluang_caf  kluang_caf_typ.spef     57,336,567  06c31bdf61a327f0
kluang_caf  kluang_caf_fast.spef    57,336,568  00174e397fd87043
kluang_caf  kluang_caf_func.sdc     147,392     22282c767d2838b3
kluang_caf  kluang_caf_shift.sdc    145,470     c8f04ce3101f9702
kluang_caf  kluang_caf_bist.sdc     147,392     f623848263f205f8
==========  ======================  ==========  ================
