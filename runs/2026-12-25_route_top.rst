Top from placement to GDS
=========================

The top was placed, clocked, repaired at both corners, routed and filled with
the four slices taken from the routed slice's views. A clean checkout builds
both levels, from synthesis to both merged GDS files, in 1 min 53 s on 8
threads, with the same figures as the working build. Detailed routing of the
top takes 10 s.

Balance against the slices
--------------------------

The first clock cut, with views written before the slice was routed, put the
top's clk_core registers 1.4 ns before the slices' registers. The tree builder
reads the slice's clock tree delay from the views (``max_clock_tree_path``)
and now balances the top's registers against it: the slice clock pins are
reached at about 0.55 ns and the top's registers at 2.0 to 2.1 ns after the
tree. The top was then timed flat, with the routed netlists of both levels
and each slice copy's own parasitics (``make flat-timing``). Paths across a
slice edge keep a wide margin both ways. In the layout of 9bea66e:

======================  =============  =============  =============
flat, across a slice    slow           typical        fast
======================  =============  =============  =============
setup                   +1.651 ns      +4.065 ns      +5.509 ns
hold                    +0.498 ns      +0.288 ns      +0.169 ns
all paths, setup        +1.008 ns      +3.635 ns      +5.154 ns
all paths, hold         +0.221 ns      +0.144 ns      +0.097 ns
======================  =============  =============  =============

On the worst path into a slice the top's launching register is clocked at
2.27 ns and the slice's capturing register at 1.90 ns, and on the tightest
hold path out of a slice the slice's register at 1.83 ns and the top's at
2.26 ns, so the top still runs about 0.4 ns late against the slices' port
registers. Over the registers of both levels clk_core spreads over 0.557 ns
at the slow corner and 0.365 ns at the typical one, and no register clock
pin sees more than 62 ps of slew at the typical corner.

Memory taps and diodes
----------------------

The five memory clock pins are tapped from the tree 0.7 to 0.9 ns before
the registers (at 1.23 to 1.39 ns against 2.10 ns). Hold then needed 101
cells after the tree and 53 more after global routing.

Beside each slice input on the north edge and beside each top gate that a
slice output drives stands an ``sg13g2_antennanp``, 784 in all. The channel
bus between slices has none, because its nets are a channel long and the
channels hold no rows.

Sign-off
--------

``signoff run signoff/kluang_caf.toml --only slack,electrical,clocks``
failed ``electrical`` twice before it passed:

=======================================  ===============================================
failure                                  cause and fix
=======================================  ===============================================
``capacitance``: ``_26715_/X`` 639.6 fF  the root net of a reset tree was kept from repair
(at most 600)                            with the rest of the tree; root nets are now free
``fanout``: ``clk_adc`` 9 (at most 8)    eight clock gates of ``adc_cdc`` stayed on the
                                         port beside the tree's root; gates left on a
                                         clock port now get a buffer of their own
``port_buffers``: ``tms``                repair had taken out the port buffer; bare ports
                                         are buffered again before routing (26)
=======================================  ===============================================

The final layout (commit 962b800, after the supply grid and clock gate
repairs of the IR and sign-off records) reads, in the flow, in the sign-off
run build/signoff/kluang_caf and in ``make own-flat``:

==========================  =============  =============
final layout                slow           fast
==========================  =============  =============
setup, flow                 +0.969 ns      +5.095 ns
hold, flow                  +0.294 ns      +0.075 ns
setup, sign-off             +0.809 ns      +5.174 ns
hold, sign-off              +0.264 ns      +0.049 ns
setup, flat                 +1.052 ns      +5.157 ns
hold, flat                  +0.235 ns      +0.093 ns
clk_core latency, top       2.265-2.617    1.010-1.169
clk_core skew, top          0.352 ns       0.158 ns
clk_fab, clk_adc, tck skew  5, 54, 14 ps   10, 24, 6 ps
==========================  =============  =============

At global routing the top read +0.045 ns of hold at the slow corner and
-0.028 ns at the fast one, setup +0.810 ns, and 162 tracks over the adjusted
capacity on 156 edges, each with free tracks. Detailed routing closed with no
violation. The skew of clk_core among the top's registers is 0.109 ns as
built, 0.291 ns once the trunks take their rule and 0.365 ns routed. The
tree is balanced on default-width wires and the rule is given afterwards, so
the wider trunks shift the branches unevenly; a tree built with the rule from
the start is untried. Evening out the routed tree was
tried, and the tool undid its own round, since it counts the memory taps'
1 ns of intended skew. A tree bound of 0.10 ns in place of 0.15 ns gave
0.244 ns once routed in place of 0.261 ns, before the trunks behind the clock
gates took their rule, so the bound was left at 0.15 ns. Every register stays
within 0.19 ns of the clock's mean arrival. The placed area is 4,248,536 um2,
with 33,295 cells besides fill.

Supply taps
-----------

Five VDD and five VSS pins on TopMetal2 stand on the outermost straps along
the north and south edges, 20 um long, at a tenth, three tenths, a half,
seven tenths and nine tenths of the die width. The power grid stage writes
their centres to ``build/kluang_caf/supply_taps.toml`` in the form that the
sign-off configuration takes as ``[power]`` sources.

GDS
---

The merged GDS passed LVS (349 s, the slice as a black box that passed its
own run). DRC failed one rule, 32 markers of ``topmetal2_pin_Offgrid`` at the
ends of the supply taps (366.03, 8.78 um and on), because the taps stood at
exact tenths of the die width (376.032 um). Their ends are now on a 10 nm
grid. The kit's antenna deck, made stricter so that only a diode on the net
itself counts, found no marker on the top's GDS.

IR drop and power of the top are in the IR record and the sign-off record.
Not checked: the slice's layout inside the top's GDS beyond cell names and
sizes.
