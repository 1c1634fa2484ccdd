Trunk tapers at the leaf drivers' pins
======================================

Every clock trunk carries a rule of twice the minimum width and spacing, and
the specification allows a run at the default width of at most 2 um where a
trunk enters a load pin (Clock trees). The own trunk check printed only the
longest taper, 4.45 um at both levels, and the open item counted it as one
net. Counted in full on the layouts of 962b800, 43 tapers on 39 trunk nets in
the slice and 59 on 58 at the top were longer than 2 um. The check now prints
the count with the longest.

Cause
-----

The router draws a rule net at the default width for up to 4.2 um before a
pin that it reaches along the pin's layer, and marks that stretch as a taper
in the DEF, whether or not another wire stands near. Every long taper was such
a run: a Metal3 or Metal4 wire from the trunk's last via to a leaf driver's
input, or a Metal2 run onto the pin. Where the trunk drops onto the pin by a
via, the taper is a few tenths of a micron.

Attempts
--------

1. Trunks first. ``detailed_route -first_nets`` with every trunk net, so that
   the trunks reach their pins before other wires crowd them. The slice's
   route came out the same, with the same 4.45 um taper and the same 1,395
   full-width segments: the router narrows the run by its own rule near the
   pin, not for want of room. Not kept.

2. Widening after routing (kept). ``widen_trunk_tapers`` in
   ``flow/lib/clock.tcl`` runs after detailed routing at both levels. Each run
   of a trunk at the default width longer than 1.5 um on Metal2 to Metal5 is
   rebuilt in the database at the rule's width, but for 0.5 um at an end that
   lies within 1.5 um of a load pin or meets a short narrow wire, and only
   where no wire or via of another net comes within the rule's spacing. The
   router's checker then reads the whole design, and a net that it objects to
   is tried with 1.0 and 1.4 um left narrow, then gets its old wire back.

3. Rerouting the neighbours. For runs left narrow because another net's wire
   stood within the rule's spacing, that wire was destroyed and routed again
   (incremental global and detailed routing) around the widened run. In the
   slice two of three such runs closed, but the reroute left new tapers of
   2.72 um elsewhere; at the top it moved ``clk_adc`` beside the ADC pins,
   which then tapered over 74.96 um. Not kept.

Results
-------

=============================  ===================  ===================
tapers over 2 um               slice                top
=============================  ===================  ===================
962b800, as routed             43 on 39 nets, 4.45  59 on 58 nets, 4.45
attempt 1                      same                 not run
attempt 2, old pins (68f2977)  3 nets, 2.60         4 nets, 3.48
attempt 3, old pins            2 nets, 2.72         10 nets, 74.96
attempt 2, final layouts       1 net, 2.51          7 nets, 3.26
=============================  ===================  ===================

Lengths in um, as the check measures them (the run and its end extensions).
Every run left but one is next to another net's wire within the rule's spacing:

=====  ===========================  ======  ====  ===========================================
level  net                          layer   um    neighbour and its distance
=====  ===========================  ======  ====  ===========================================
slice  ``clknet_4_12__f_clk_core``  Metal4  2.51  ``net3862``, 0.180 um
top    ``_00716_``                  Metal2  3.26  ``_14452_``, 0.135 um
top    ``clknet_leaf_26_clk_core``  Metal4  2.51  ``_03599_``, 0.070 um
top    ``clknet_9_3__f_clk_core``   Metal4  2.51  ``net3455``, 0.115 um
top    ``clknet_2_0_0__00723_``     Metal4  2.51  ``_03113_``, 0.115 um
top    ``clknet_2_0__f__00741_``    Metal4  2.51  ``_00585_``, 0.070 um
top    ``clknet_1_2__f_clk_adc``    Metal2  2.42  a synchronizer's first stage, 0.135 um
top    ``clknet_1_0_0_clk_fab``     Metal3  2.48  none; the router's checker refused each try
=====  ===========================  ======  ====  ===========================================

The final layouts are those of the commit that adds this table. The count at
the top moves between 3 and 7 from one build to the next with the placement
around the pins, as the runs above show.

The router's checker found no violation after the widening at either level,
and the routing and DRC checks of sign-off read the widened wires. The item
stays listed in ``signoff/pending`` at both levels with these figures: a
further fix would have to move the neighbouring signal wire without the
router rerouting other trunks, which attempt 3 showed it does.
