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
the wires of the changed nets, holds every other net as dont_touch, keeps the
changed nets on Metal2 to Metal4 (``set_net_routing``) and routes them
incrementally. The top reads the changed slice's views.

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
