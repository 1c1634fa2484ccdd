Capture abort in metal alone
============================

Release 1.1 has no way to end a capture whose channelizer has stopped: the
capture stays busy until the channel bus runs again, a pending MBIST waits
with it, and only ``rst_core_n`` ends it sooner. Release 1.2 adds
``CMD.ABORT`` (bit 2) as a change in metal alone on the Release 1.1
databases. The interface document (Commands, Slice behaviour, Colliding
requests) gives the function.

Method
------

The frozen RTL and flow scripts are unchanged, so ``make slice top`` still
builds the 1.1 databases, and ``make eco-base`` holds each rebuilt
``final.def`` to its released SHA-256 (``eco/base.sha256``: 6f9b9dd7 slice,
c9e48162 top) before any change is made. ``eco/abort_rtl.patch`` is the RTL
change, applied by ``make eco-sources`` to a copy under ``build/eco/src``.
It is written as override terms on the registers that the abort changes, so
that each term maps onto one or two spare gates:

========================  ======================================  ==============
register                  term                                    level
========================  ======================================  ==============
``u_capture/armed``       ``D and not write_abort``               slice
``u_capture/capturing``   ``D and not write_abort``               slice
``sts_busy``              ``D and not (write_abort and (armed or  slice
                          capturing))``
``state[3:0]``            ``D and not abort`` (IDLE is 0)         top
``capture_busy``,         ``D and not abort``                     top
``capture_valid``,
``capture_done``,
``capture_error``,
``mark_req``,
``cmd_capture``
``cfg_we[3:0]``           ``D or abort``                          top
``cfg_addr[1:0]``         ``D or abort`` (address 3)              top
``u_out/pending``,        ``D and not abort``                     top
``u_out/mark_left[3:1]``
========================  ======================================  ==============

``write_abort`` is a configuration write to the slice's address 3, which no
register used. ``abort`` is ``command_write and req_wdata[2] and
capture_busy``, so an abort outside a capture changes nothing. The slice's
``write_pending`` keeps its term-free D: a word whose fourth sample came before
the abort is still written, which the documents state, and the change leaves
out one long reroute on Metal5.

The gate-level patch was designed from those terms. Each slice cluster has 2
``inv_2``, a ``buf_2``, 2 ``nand2_1``, a ``nor2_1``, an ``a21oi_1``, a
``mux2_1`` and a ``dfrbp_1``; each top cluster 2 ``inv_2``, 2 ``buf_2``, 2
``nand2_1``, 2 ``nor2_1``, an ``a21oi_1``, a ``mux2_1`` and 2 ``dfrbp_1``.
With one multiplexer a cluster, most terms take two gates: an inverter (or a
NAND gate with its inputs joined) and a NOR gate (or an AND-OR-invert gate
with A1 and A2 joined). The existing nets were found by simulating the final
netlists with random and biased values: the top's ``command_write`` is net
``_03846_``, and the slice has no net for address 3, so four gates decode it
from ``cfg_we_q`` and ``cfg_addr_q``. No spare flip-flop is used, so the scan
chains and their coverage are as in 1.1.

``flow/eco/eco.tcl`` reads each level's ``final.odb``, applies the level's
edit list (``flow/eco/caf_slice.tcl``, ``flow/eco/kluang_caf.tcl``), destroys
the wires of the changed nets, holds every other net as dont_touch, bounds
the changed nets to Metal2 and Metal3 (the router's own command, kept in
``tools/net_layers.tcl``) and routes them incrementally. The top reads the
changed slice's views. The same script with ``ECO_REFERENCE`` applies the
top's edits to its Release 1.1 synthesized netlist, with new cells standing
for the spares, which is the reference of the sign-off's netlist comparison
(below).

``mark_req``'s D net runs 1,600 um on Metal5 from the sequencer to the
register beside the channel output. Routed again, it lost those Metal5
wires. Its term was moved ahead of the two buffers that drive the net, onto
the input of ``rebuffer5761``, where the net is short and below Metal5; the
function is the same.

Spares used
-----------

``doc/spares/`` lists every spare with the net that a wired one drives.

Slice, 12 of 325 spares, in clusters 24, 19, 12 and 7:

=======  =============  ===================  ==================================
cluster  cells          place (um)           function
=======  =============  ===================  ==================================
24       ``nor2``,      801.60 to 816.00,    address 3 decode
         2 ``nand2``,   824.04               (``eco_write_abort``), its
         ``a21oi``,                          complement, the buffer south and
         ``inv``,                            the ``armed`` term
         ``buf``,
         ``mux2``
19       ``nor2``,      811.68 to 816.00,    ``armed or capturing``, the busy
         ``a21oi``,     638.82               abort and the ``sts_busy`` term
         ``mux2``
12       ``buf``        435.84, 453.60       repeater to the rover capture
7        ``mux2``       446.40, 268.38       the ``capturing`` term
=======  =============  ===================  ==================================

Top, 41 of 512 spares, in clusters 29, 15, 16, 17, 18, 28, 11 and 8:

============  ===========================  =================================
cluster       cells                        function
============  ===========================  =================================
29            ``nand2``, ``inv``,          ``abort`` from ``command_write``
              ``nor2``, 2 ``buf``,         (net6369), ``req_wdata[2]`` and
              ``mux2``                     ``capture_busy``, two of its
                                           buffers, and the term of
                                           ``mark_req`` (at ``rebuffer5761``)
15            ``inv``, ``nand2``,          terms of ``capture_busy``,
              ``nor2``, ``a21oi``,         ``capture_error``,
              ``mux2``                     ``capture_valid``
16            2 ``inv``, 2 ``buf``,        two buffers, the terms of
              ``nand2``, 2 ``nor2``,       ``state[2:0]`` and ``cfg_we[2]``
              ``a21oi``, ``mux2``
28            2 ``inv``, 2 ``nor2``,       terms of ``state[3]``,
              ``mux2``                     ``cmd_capture``, ``capture_done``
17            2 ``inv``, ``nand2``,        terms of ``cfg_we[0,1,3]``,
              2 ``nor2``, ``a21oi``,       ``cfg_addr[1]``
              ``mux2``
18            ``mux2``                     term of ``cfg_addr[0]``
11            ``buf``                      repeater west, 1,000 um on
8             2 ``inv``, ``nand2``,        terms of ``pending`` and
              2 ``nor2``, ``a21oi``,       ``mark_left[3:1]``
              ``mux2``
============  ===========================  =================================

The changed nets: slice 28 (12 new, the D nets of the three registers, the
four address and write nets, ``armed`` and ``capturing``, 6 tie nets that
lost pins), top 85 (48 new, 20 D nets and ``_19960_``, ``_03846_``,
``held_wdata[2]``, ``capture_busy``, 16 tie nets). The router also moved one
neighbour in the slice (``net4001``, a jog on Metal2 beside cluster 24) and
three at the top (``_01126_``, ``net2544``, ``net5437``, on Metal2 and
Metal3). No clock net, trunk or special net changed.

Runs and fixes
--------------

Three runs failed on the way, each on a cause that the next run removed.

#. The first top change tapped ``command_write`` (``_03846_``) 400 um from
   its NOR3 driver and decoded the abort in clusters 27 and 15, each spare
   driving some 200 um of wire. The sign-off's slack check failed on the
   crossing from the AHB request registers, whose bound is 8.333 ns:

   ::

     fail setup/func/slow_1p08V_125C: -1.6091 ns (at least 0),
       u_ahb_bridge/held_addr[7]$_DFF_PP0_/Q to u_batch_seq/mark_req$_DFF_PP0_/D
     _24303_/Y (sg13g2_nor3_1)    1.4825  3.9470   slew 1.8255
     spare_27_4/Y (sg13g2_nand2_1) 1.2138  5.1608
     spare_15_6/Y (sg13g2_nor2_1)  0.8591  6.0199

   The decode moved to cluster 29, beside the buffered ``command_write``
   (``net6369``), with two of the four fan-out buffers. The same path then
   had +0.804 ns, and the top's worst setup slack is that of 1.1.
#. With the changed nets on Metal2 to Metal4, the router pushed a held
   neighbour onto Metal5 at the top: ``fail layer/Metal5: 1 changes: net4761
   (Via4_YX new at 2072.57 1035.72)``, beside the route of the west abort
   buffer. Bounded to Metal2 and Metal3, the changed nets leave every held
   net below Metal4 as it was. Metal4 and Via3 still change where a rerouted
   net of the change lost its old via (``_19957_``, ``_19960_``, ``net6369``
   and ``held_wdata[2]`` at the top, ``cfg_we_q`` in the slice).
#. The top's ``equiv`` check against the patched RTL's own synthesis left
   19 of 5,303 registers undecided after 1,498 s
   (``u_channelizer.u_mixer.product_qc[10]`` and on): that synthesis maps the
   multipliers anew. Against the 1.1 synthesized netlist with the same edits
   (``build/eco/kluang_caf/1_synth_patched.v``) it passes in 17 s. The slice
   compares with the patched RTL's own synthesis and passes.

Proof
-----

Both final netlists are proved equal to the patched RTL by the flow's
equivalence on the final netlists (``make eco-slice-equivalence
eco-top-equivalence``), both jobs EQUIVALENT at both levels, and by the
sign-off's ``rtl`` check. ``make eco-check-equivalence`` routes the slice's
change with the address decode taking ``cfg_addr_q[2]`` for
``cfg_addr_q[0]`` and must see the proof fail; it does, in both jobs:

::

  functional: NOT-EQUIVALENT (exit 1)
  test_mode: NOT-EQUIVALENT (exit 1)
  test_mode: diagnosis: suspect: spare_24_3 (sg13g2_nand2_1) net
    eco_address_low_ones_n, may have to be fed by cfg_addr_q[0] in place of
    cfg_addr_q[2]; a change here can mend all

Masks
-----

``make eco-masks`` compares the merged top GDS of the change, slices inside,
with that of Release 1.1 layer by layer (``scripts/mask_xor.py``, a
hierarchical XOR in KLayout). Six of 38 layers differ: Metal2, Via1, Via2,
Metal3, Via3 and Metal4. Every base layer (Activ, GatPoly, Cont, the
implants and NWell), Metal1, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 are unchanged. The sign-off's ``frozen`` check counts Metal1 as
changed, since it compares the pads of new Via1 cuts, which lie inside cell
pins and leave the Metal1 mask as it was.

Tests
-----

The abort runs of the patched testbench (``eco/abort_tb.patch``) were
written from the interface document: ``abort_capture``, ``abort_end`` and
``abort_batch`` pass on the patched RTL, in Verilator and four-state, and in
the sign-off's gate-level runs of both ECO configurations. A write reaches
the core in a chosen cycle by stretching one ``clk_fab`` low phase by a core
period. Coverage with them: top 99.05% lines, 98.34% branches; slice
99.37% and 99.28%. The slice's mutant draws catch 27 of 30 and 15 of 20, with
the survivors of 1.1 and no new one; the top's catches 23 of 30, as in 1.1.
Scratch mutants outside the project confirmed that the runs bite: without
the clear of the channel 1 to 3 marks ``abort_capture`` fails (slice 2
starts on a stale mark), and without the clear of ``CAPTURE_DONE``
``abort_end`` fails (``STATUS 0x0001f002`` at cycle 83).

The gate-level ``abort-check`` (``tests/gate/abort_tb.sv``) stalls a capture
with ``CHAN_EN`` cleared for 600 us on the changed top netlist with the four
changed slice netlists, aborts it and takes a good capture. On the 1.1
netlists it fails:

::

  MISMATCH 608.454 us: after the abort: STATUS 0x0000f001, expected BUSY 0 DONE 0 ERROR 0 VALID 0
  MISMATCH 608.454 us: after the abort: slices armed 1110, busy 0001
  FATAL: tests/gate/abort_tb.sv:257: ABORT FAIL: 3 mismatches

Not reached or not checked
--------------------------

* A write reaches the core at least 18 core cycles after ``CMD.CAPTURE``,
  and the mark is requested 9 cycles after it, so an abort while the slices
  are being configured or armed before the mark, the clear of the mark
  request in the abort cycle and the arming that waits for idle slices after
  an abort are not exercised at the ports. A scratch mutant that drops the
  mark request's clear survives the testbench; the flow's proof and the
  sign-off's rtl check cover that term.
* No port shows the core cycle that decodes a write, so ``abort_end`` checks
  that the outcome is clean on both sides of the boundary (cycles 82 and 83
  abort cleanly, 84 and 85 end normally), not which cycle it is.
* The rover SRAM's contents after an abort cannot be read at the ports.
* The slice's own case of an abort and ``cmd_capture`` in one cycle cannot
  arise from the top and is not run.
* An abort during a fabric reset may or may not be taken; the testbench
  accepts either a capture going on or a clean abort (10 of 14 sweep steps
  were taken).
* The abort runs bring the bench's total to 35 s at the top and 38.8 s at
  the slice, near the 40 s that the sign-off command asks a bench to keep
  under.
* The stricter antenna deck was not run on the changed GDS.
