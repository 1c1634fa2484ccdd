Slice from placement to GDS
===========================

The slice was taken from the placed database through the clock tree, repair
at the slow and the fast corner together, global and detailed routing, fill,
extraction, the merged GDS and the three timing views. Detailed routing of
the slice takes 2 s on 8 threads.

Resets and scan enable
----------------------

Timing repair had strung the synchronized reset and ``scan_en`` into buffer
chains of up to 23 and 17 stages, and the tie cells of the registers without
a reset into chains of up to 21. The placer now leaves these nets alone, each
tie cell drives one pin, and after global placement both nets are rebuilt as
trees of at most 8 loads a buffer, cut at the median of the longer side:

======================  ====================  ===========================
net                     before                after
======================  ====================  ===========================
reset (``_14820_``)     up to 23 buffers      3 levels, 99 buffers
``scan_en``             up to 17 buffers      3 levels, 300 buffers
tie nets                up to 21 buffers      one tie cell a pin
recovery slack, slow    +1.859 ns             +5.841 ns (routed)
======================  ====================  ===========================

The tree nets are kept from repair until routing. Their root nets are not,
so that repair can size the driver.

Memory clock taps
-----------------

Each memory clock pin gets a buffer of its own, hung on the tree net whose
arrival comes nearest 0.9 ns before the registers' mean latency, at the slow
corner. The port net is not a candidate, because a wire from it slows every
register (a first attempt tapped the rover memory from ``clk_core`` and moved
all registers 0.37 ns later). The buffer stands by the driver of the tapped
net, so that the long wire to the memory hangs on the buffer. In the final
layout::

  clock: u_ref_mem\/u_macro/A_CLK tapped from clknet_0_clk_core, 0.432 ns, was 1.349 ns, registers 1.267 ns
  clock: u_rover_mem\/u_macro/A_CLK tapped from clknet_0_clk_core, 0.653 ns, was 1.297 ns, registers 1.267 ns

At the fast corner the whole tree is only 0.6 ns deep, so the taps take at
most about 0.45 ns of the 0.50 ns of hold that the memory inputs ask, and hold
cells cover the rest, well inside the 500 planned:

=========================  ==================  ==================  ==================
figure                     first clock cut     taps (895207d)      final layout
=========================  ==================  ==================  ==================
worst hold before repair   -0.634 ns (slow)    -0.303 ns (both)    -0.412 ns (both)
total before repair        -52.188 ns          -4.581 ns           -20.226 ns
hold cells                 236 (slow only)     135                 222
=========================  ==================  ==================  ==================

The rover memory's pin row is 800 um from the root of the tree, so its tap
arrives 0.2 ns later than the reference memory's, and the final layout, whose
clock pin moved (see the record of the clock trunks), needed more hold cells
at the rover's inputs.

Routing
-------

The first detailed route left 15 violations at (849, 907) um, all between
north pins (``res_q[15]`` to ``res_q[25]``) and the via stacks that join the
top row's rail to the TopMetal1 strap pair at x = 849.6 um::

  violation type: Short
        srcs: net:res_q[21] net:VDD
        bbox = (850.4600, 907.3200) - (850.6600, 907.3450) on Layer Metal2

The pin placer now keeps each strap's width plus 0.5 um on either side clear
of pins, and the route closes with no violation. The extraction then stopped
on a net named after the tap buffer (``u_ref_mem\_u_macro_A_CLK_tap``), whose
backslash broke the SPEF. Tap and tree names are now built without escapes.

Sign-off
--------

``signoff run signoff/caf_slice.toml --only slack,electrical,clocks`` first
failed on ``port_buffers`` (118 ports, the registered outputs, met logic with
no buffer). Every port is now buffered after placement, and ports whose
buffer repair took out get one back before routing (49 in the final layout).

==========================  =============  =============
final layout                slow           fast
==========================  =============  =============
setup, flow                 +1.028 ns      +2.447 ns
hold, flow                  +0.238 ns      +0.098 ns
setup, sign-off             +1.114 ns
hold, sign-off              +0.078 ns
latency, registers          1.244-1.340    0.536-0.574
skew                        0.096 ns       0.038 ns
largest clock pin slew      86 ps          38 ps
==========================  =============  =============

At the typical corner the views' session reads a latency of 0.701 to 0.776 ns,
76 ps of skew and 56 ps of slew at the slowest register clock pin. The tree
has 140 trunk nets on the rule of twice the width and spacing. Global routing
left no edge over its adjusted capacity, and detailed routing and antennas
end with no violation. The placed area is 484,556 um2 (59%), with 18,639
cells besides fill.

The final layout passes ``signoff run signoff/caf_slice.toml --only
slack,electrical,clocks,placement,macros,grid,routing,antenna,drc,lvs``, DRC
without the density rules in 379 s and LVS in 174 s, the memory as the kit's
black box.

Not checked: IR drop and power, and the scan and equivalence checks on the
routed netlist.
