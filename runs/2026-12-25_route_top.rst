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
reached at about 0.53 ns and the top's registers at 1.8 to 2.0 ns after the
tree. The top was then timed flat, with the routed netlists of both levels
and each slice copy's own parasitics (``make flat-timing``). Paths across a
slice edge keep a wide margin both ways:

======================  =============  =============  =============
flat, across a slice    slow           typical        fast
======================  =============  =============  =============
setup                   +1.654 ns      +4.074 ns      +5.520 ns
hold                    +0.602 ns      +0.360 ns      +0.221 ns
all paths, setup        +0.917 ns      +3.560 ns      +5.091 ns
all paths, hold         +0.230 ns      +0.154 ns      +0.093 ns
======================  =============  =============  =============

On the worst path into a slice the top's launching register is clocked at
2.05 ns and the slice's capturing register at 1.69 ns, and on the tightest
hold path out of a slice the slice's register at 1.75 ns and the top's at
2.10 ns, so the top still runs 0.35 ns late against the slices' port
registers. Over the registers of both
levels clk_core spreads over 0.380 ns at the slow corner and 0.242 ns at the
typical one, and no register clock pin sees more than 59 ps of slew at the
typical corner.

Memory taps and diodes
----------------------

The five memory clock pins are tapped from the tree 0.8 to 0.95 ns before
the registers (at 0.97 to 1.14 ns against 1.92 ns). Hold then needed 64
cells after the tree and 47 more after global routing, most of them on
``scan_en`` paths once its tree was open to repair.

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

The layout checks (placement, macros, grid, routing, antenna) pass.

==========================  =============  =============
figure                      slow           fast
==========================  =============  =============
setup, flow                 +1.408 ns      +5.257 ns
hold, flow                  +0.222 ns      +0.071 ns
setup, sign-off             +1.052 ns
hold, sign-off              +0.087 ns
clk_core latency, top       2.113-2.374    0.927-1.071
clk_core skew, top          0.261 ns       0.144 ns
clk_fab, clk_adc, tck skew  84, 35, 18 ps  50, 14, 8 ps
==========================  =============  =============

At global routing the top read -0.035 ns of hold at the slow corner and
-0.108 ns (total -53.8 ns) at the fast one, on the ``scan_en`` paths whose
tree was still kept from repair; setup had +1.276 ns. Global routing left
482 tracks over the adjusted capacity on 420 edges, each with free tracks,
and detailed routing closed with no violation. The skew of clk_core among
the top's registers grows from 0.187 ns after the tree to 0.261 ns once
routed. Evening out the routed tree was tried, and the tool undid its own
round, since it counts the memory taps' 1 ns of intended skew. A tree
bound of 0.10 ns in place of 0.15 ns gave 0.095 ns after the taps but still
0.244 ns once routed, since the branches behind the channelizer's clock
gates come out about 0.22 ns later on routed wires against 0.13 ns for the
rest, so the bound was left at 0.15 ns. The placed
area is 4,257,344 um2, with 33,594 cells besides fill.

Supply taps
-----------

Five VDD and five VSS pins on TopMetal2 stand on the outermost straps along
the north and south edges, 20 um long, at a tenth, three tenths, a half,
seven tenths and nine tenths of the die width. The power grid stage writes
their centres to ``build/kluang_caf/supply_taps.toml`` in the form that the
sign-off configuration takes as ``[power]`` sources.

Not checked: DRC, LVS, IR drop and power of the top, and the slice GDS inside
the top's GDS beyond cell names and sizes.
