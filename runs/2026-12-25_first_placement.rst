First placement of both levels
==============================

The slice and the top were taken from the RTL with ``LANES`` at 6 through
synthesis, floorplan, power grid, scan insertion and placement. Every stage
of the slice takes seconds, and the continuous integration flow, from a clean
build folder through equivalence and the floorplan check, took 23 s on
8 threads.

Slice outline
-------------

The outline follows from the synthesized netlist at 52% utilization. The
width is the memory width, its 10 um halo and the 110 um port column, and the
height follows from the area.

==========================  ============================
synthesized cells           16,348 (2,105 registers)
standard cell area          240,406 um2
memory area                 186,361 um2 (two 256x64)
die                         904.80 x 908.04 um
utilization                 51.94%
placed cells                18,248
placed area, utilization    469,756 um2, 58%
==========================  ============================

The outline is 140 um lower than the 1,050 um of the plan, because the
slice's cells take about 15 um2 each, not 18.

Power grid
----------

The slice grid has Metal1 rails, TopMetal1 straps of 3.0 um at a 75.6 um
pitch as its supply pins, and Metal5 straps of 2.2 um at a 25.2 um pitch over
each memory, joined to the memories' Metal4 pins. The top adds TopMetal2
straps of 6.0 um, 10 um apart within a pair and 60.48 um in pitch, over the
whole die. The strap widths were set against the electromigration limit, 35%
of the technology LEF's DC density at 1.25 times the current:

==============================  ===============  ==================  ===========
wire                            limit            current             margin
==============================  ===============  ==================  ===========
Metal5 strap, 2.2 um            1.54 mA          0.1 mA a segment    15 times
TopMetal1 strap, 3.0 um         15.8 mA          1.8 mA a strap      9 times
TopMetal2 strap, 6.0 um         33.6 mA          22 mA a tap         1.5 times
==============================  ===============  ==================  ===========

The currents assume 8.7 mW for a memory at 120 MHz (its datasheet's
72.56 uW/MHz), 20 mW a slice and 105 mW for the chip, all at 1.2 V and
times 1.25. Each memory is crossed by four Metal5 straps a net, each fed by
ten TopMetal1 straps, and each of the five taps a net feeds one TopMetal2
strap. These are estimates from the plan's power figures; the grid has not
been analysed for drop or current yet.

Findings
--------

Equivalence of the netlist after global placement first ended with no
answer: the rule against pulses on resets flagged the reset bypass
multiplexer of the reset synchronizer, which can pulse while ``test_mode``
changes. The check now runs twice, with ``test_mode`` held at 0 and the rule
kept, and with ``test_mode`` free and the rule dropped. Both prove the
netlist equal to the RTL in about 5 s each.

The floorplan check found supply pins on Metal1 and Metal5 where rails and
memory straps met the die edge. The rails are now inset from the edges and
grid shapes below TopMetal1 are taken off the pins. The check fails as it
should on the placed layout with the reference memory flipped (``u_ref_mem
is MX, not R0``).

Timing
------

::

  timing 3_place clk_core setup: worst 1.054 ns, total 0.000 ns
  timing 3_place clk_core hold: worst -0.716 ns, total -61.348 ns
  timing 3_place asynchronous setup: worst 2.282 ns, total 0.000 ns

The worst setup paths end at the lane accumulators (``accumulator_i[27]``).
The hold misses are all at the rover and reference memory inputs, where the
library asks for 0.95 to 1.0 ns of hold; they wait for the early clock taps
and the hold cells. Along the pin rows the placement leaves room for them:
within 20 um of the reference pins the cells fill 32% of the area, and 39%
above the rover pins.

Not checked
-----------

No clock tree, routing or extraction was run. The reset net of the slice is
buffered as a chain of about 20 buffers by timing repair. It meets its
recovery check with 2.3 ns to spare, but the tree should be rebuilt when the
clock tree is built.
