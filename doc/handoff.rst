Hand-off views
==============

Both levels go to chip integration as ``kluang_caf`` with ``caf_slice``
inside it. ``make handoff`` writes the views of each level into
``build/handoff/LEVEL/`` from the final databases in ``build/LEVEL``, then
checks that they agree. ``HANDOFF_LAYOUT_caf_slice`` and
``HANDOFF_LAYOUT_kluang_caf`` name other layout folders. The views of
Release 1.2 are written at its commit, 6b5fc8a, where they come from the
change's layouts in ``build/eco/LEVEL`` after ``make eco-top``. Every view is
written afresh on each call, and none is committed.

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

The kit's extraction rules hold one process corner, so the three SPEF files
come from one extraction of the final database with the rules that the flow
used. They differ only in name.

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
slack drops by about the clock latency. The top's clock tree delays in the
slow model are 0.90 to 2.06 ns for ``clk_core``, 0.39 to 0.41 ns for
``clk_fab``, 0.80 to 0.83 ns for ``clk_adc`` and 0.59 to 0.65 ns for ``tck``
at an ideal input slew (``make handoff`` in the release build of Release 1.1,
commit a720d99). The port slacks of both clock settings against sign-off are
in the run record Hand-off views of both levels, for the layouts of Release
1.0.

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
