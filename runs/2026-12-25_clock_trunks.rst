Clock trunks at double width and spacing
========================================

The flow gives the trunk of every clock, from the port down to the nets that
feed the leaf drivers, a rule of twice the minimum width and spacing after
the tree is built. The project's trunk check on the first routed layouts
found the rule missing on part of the trunks and not kept near some pins:

=====================================  ====================  ====================
finding                                slice                 top
=====================================  ====================  ====================
trunk nets without the rule            19 of 123             70 of 593
segments under twice the width         213                   451
segments under twice the spacing       59                    215
longest taper at a pin                 4.44 um               207.26 um (clk_adc)
=====================================  ====================  ====================

Causes and fixes
----------------

The flow took a net for a leaf as soon as it reached any sequential cell, so
nets into clock gates, and at the top the nets into the slices' clock pins,
got no rule, although the trunk goes on behind them. Only a flip-flop, a
latch or a memory clock pin now ends a trunk.

The remaining spacing faults sat where a trunk meets a clock port: the
slice's ``clk_core`` pin stood 0.96 um from its neighbours among the north
pins, and the top's clock ports among the ADC, JTAG and AHB pins. There the
router narrows the wire to keep the default spacing, and along the west edge
it ran ``clk_adc`` narrow for 207 um. Every clock port is now placed by
itself with 1.5 um free on both sides, the slice's ``clk_core`` on Metal4 at
the place of the column farthest from the supply straps. A first try put it
at the column's centre, right on a TopMetal1 strap, which the grid then moved
onto other pins (9 router violations at x = 821 um).

=====================================  ====================  ====================
after the fixes                        slice                 top
=====================================  ====================  ====================
trunk nets on the rule                 140                   596
segments under twice width, spacing    0, 0                  0, 0
longest taper at a pin                 4.45 um               4.40 um
=====================================  ====================  ====================

One taper in each level is still over the 2 um that the check allows, on
Metal3 where a trunk enters the pins of the next buffers
(``clknet_2_1__f__00131_`` in the slice, ``clknet_11_7__f_clk_core`` at the
top). It stays open.
