Early sign-off of the constraints at placement
==============================================

The constraints of both levels were read by the sign-off command in all three
modes and at all three corners, on the placed databases of the flow
(``build/caf_slice/3_place.def`` and ``build/kluang_caf/3_place.def``, with
the slice timing views in ``build/caf_slice/views``). The runs were:

.. code-block:: sh

   signoff run signoff/caf_slice.toml --early build/caf_slice/3_place.def \
       --out build/constraints/early_caf_slice -j 4
   signoff run signoff/kluang_caf.toml --early build/kluang_caf/3_place.def \
       --out build/constraints/early_kluang_caf -j 4

Both end in ``SIGNOFF PARTIAL`` with no failing item::

   caf_slice   PASS constrained 26 of 26, exceptions 3 of 3, sdc 29 of 29
               timed_endpoints=16213 exceptions=8 excepted_endpoints=1396
   kluang_caf  PASS constrained 26 of 26, exceptions 3 of 3, sdc 32 of 32
               timed_endpoints=41946 exceptions=42 excepted_endpoints=11256 multicycles=3

The crossing search and the structure check were run on the same databases
with a copy of each configuration whose ``def`` points at ``3_place.def``
(``build/constraints/placed_*.toml``, ``--only crossings,structure``).

Scan exceptions before scan insertion
-------------------------------------

On a synthesized netlist without scan flops, the false paths that cut the
setup checks of ``scan_in`` and ``scan_out`` in ``func`` and ``bist`` matched
no path, and the exceptions check failed (``2 of 8 exceptions match no path in
any mode``). They are now applied only when the netlist holds ``sg13g2_sdf*``
cells, so the same files pass on ``1_synth.v`` and on the stitched layout.

Crossings at the top
--------------------

The first search of the placed top found two kinds of crossing that the plan
does not name. ``scan_in[15:0]`` reach the slices' scan inputs, and the cut
setup check makes them asynchronous in ``func`` and ``bist``. ``rst_core_n``
reaches the slices' reset pins, which are no flip-flops, so the reset scheme
refused them. Both are now listed, the first as static (the chains shift only
in ``shift``) and the second as the slices' own synchronizers. The unused AHB
inputs (``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``)
are listed as unread.

=====================================  ===============  ================
check on the placed top                before           after
=====================================  ===============  ================
crossings                              11 of 14 items   16 of 16 items
structure                              5 of 6 items     7 of 7 items
=====================================  ===============  ================

Open items
----------

The slice structure check fails on ``drivers``: ``scan_out[0]`` to
``scan_out[3]`` are driven both by the RTL's tie buffers and by the stitched
chain ends. This stands in ``signoff/pending``. The multicycle paths of the map
reads are not proved by the command and rest on the ``b_read_two_cycle``
assertion of ``sram_dp_512x32``. Slack, clocks, port skew and electrical
checks need a routed and extracted layout and were not run. The top has no
supply taps yet, so ``[power]`` sources is unset (pending).
