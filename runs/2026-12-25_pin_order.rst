Pin order of both levels
========================

The slice's north pins and the top's buses, JTAG, scan and test pins were
left to the pin placer, which interleaved the interfaces and ordered buses by
name (``bist_sig[10]`` beside ``bist_sig[0]``). Every pin of both levels now
comes from a pin order file beside the level's floorplan script, one row an
interface with its edge, layer, start, pitch and clearance, and its pins in
bit order. The channel bus, the slice clock and the top's clocks and
``rst_core_n`` keep their former positions. The slice's north pins still fill
the port column on Metal2 and Metal4 at 0.96 um, 196 pins in 198 places.

Slice order
-----------

The first order (A) kept the interfaces where the pin placer had put them on
average: BIST, commands, reference port, configuration, results, status,
reset, test and scan from west to east. The second (B) follows the top's
logic on the other side of the pins, taken as the mean east offset from the
port column of the top cells on each interface, over the four slices of the
earlier placement:

============  ==============
interface     offset (um)
============  ==============
reference     +8
bist          +30
scan          +34
command       +57
test          +59
result        +107
config        +128
reset         +141
status        +165
============  ==============

The top's order was the same in both runs. A run with order A in the slice
and the pin placer at the top gave a top WNS of +0.746 ns, so the change at
the top comes from the slice's pins, which move the top's strip logic, more
than from the top's own pins.

==================================  ============  ===========  ===========
figure, slow corner                 before        order A      order B
==================================  ============  ===========  ===========
slice WNS at placement              +0.942 ns     +0.900 ns    +0.858 ns
top WNS at placement                +1.117 ns     +0.846 ns    +1.131 ns
top clk_fab WNS at placement        +4.741 ns     +5.019 ns    +5.087 ns
top tck WNS at placement            +11.045 ns    +10.497 ns   +10.600 ns
top placement overflow (tracks)     384 on 308    91 on 86     198 on 184
top congestion report entries       245           84           176
slice WNS routed (flow)             +1.028 ns     +0.858 ns    +0.826 ns
top WNS routed (flow)               +0.969 ns     +1.319 ns    +1.366 ns
router DRC, antennas                0, 0          0, 0         0, 0
==================================  ============  ===========  ===========

Order B was kept (commit bf94af1), because the top keeps its placed slack and
the top has the smaller margin at sign-off. It costs the slice 0.084 ns at
placement and 0.20 ns after routing, where the worst path runs from a lane
accumulator to ``u_result_hold``. Overflow is of the global route at
placement, edges over the adjusted capacity, all with free tracks.
The floorplan checks of both levels pass on the placed and on the final
layouts, and the slice's equivalence check passes.

Pin order check
---------------

The floorplan check reads the level's pin order file and fails when a pin
lies on another edge or layer than its row, when a row with a number does
not start there, or when a pin does not follow the one before it on its
edge. A copy of the placed slice with ``ref_addr[0]`` and ``ref_addr[2]``
swapped failed:

::

  FAIL pin order: ref_addr[2] at 796.80 um does not follow ref_addr[1] at 797.76 um
  floorplan check: 1 failures

Not run: the sign-off command on either level, the own checks other than
``own-floorplan`` and ``own-utilization``, and the early sign-off runs.
