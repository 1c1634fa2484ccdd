Clock-path slew limit and the top's tree against the slices
==============================================================

Slew limit
----------

No constraint file limited the slew on clock paths, so the own clock slew
check judged nothing and the leaves of the trees were held to no slew at
125 C. Both levels' ``clocks.sdc`` now set ``set_max_transition -clock_path
0.35`` on every clock, which every mode reads. Read with a deliberately low
limit of 0.01 ns on the layouts of 962b800, the check failed at every pin and
gave the worst slews of the trees as built: 0.238 ns at the top
(``clkbuf_6_5_0_clk_core/A``, slow corner) and 0.172 ns in the slice (a
memory clock pin). The limit of 0.35 ns lies about a third above the worst.

The tree builder takes a clock-path limit as the slew to aim at on the
leaves. With the limit alone it aimed at 167 ps instead of the libraries'
85 ps, and the slice's insertion delay grew from 1.22 to 1.59 ns and the
top's from 2.07 to 2.58 ns at the slow corner. ``clock_tree_synthesis`` now
gets ``-max_slew 0.085``, and the trees keep their former shape within the
limit.

On the final floorplan the channelizer SRAM's clock, tapped about 1.9 mm
away from an ``sg13g2_buf_8``, reached 0.343 ns at the slow corner, at the
limit. The top's memory taps are now ``sg13g2_buf_16`` cells, and that pin
reads 0.259 ns. The own check (``make own-clock-slew``, part of ``make
signoff``) reads every pin of every tree in each mode at both corners:

=========  ===========  =====================  =========================  =====
level      corner       worst slew, ns         at                         over
=========  ===========  =====================  =========================  =====
slice      slow         0.171                  a clk_core leaf driver     0
slice      fast         0.076                  a clk_core trunk buffer    0
top        slow         0.259                  channelizer SRAM clock     0
top        fast         0.204                  channelizer SRAM clock     0
=========  ===========  =====================  =========================  =====

The figures are those of the final layouts; ``build/checks/own-clock-slew.log``
has every clock, mode and corner.

Balance against the slices
--------------------------

The top's tree reached the slices' clock pins at about 0.75 ns, and the
slices' registers lie 1.1 to 1.2 ns behind their pin, so they ran about
0.15 ns ahead of the top's registers after the tree, and about 0.4 ns ahead
once the top's long wires were extracted. The tightest hold path, from a
slice into a top register, kept +0.049 ns at the fast corner.

After the tree, ``delay_block_clocks`` now reads each slice's
``max_clock_tree_path`` from its slow view at the slew on its clock pin, and
puts ``sg13g2_buf_4`` cells in front of the pin until the slice's registers
meet the mean latency of the top's registers, within half a buffer. Each
slice took one buffer (0.11 to 0.14 ns). Hold repair then runs as before.

Flat timing (``make flat-timing``) with the routed netlists and parasitics of
both levels gives the arrival of clk_core at every register of both levels.
The first pair of columns is the old floorplan (layouts of 962b800 and
59560bb), the second pair the final one with the pin order files (a9b4c03),
built once with the slice buffers and once without:

====================================  ========  =======  ================  =============
figure                                962b800   59560bb  a9b4c03, without  a9b4c03, with
====================================  ========  =======  ================  =============
clk_core spread, slow                 0.557     0.184    0.424             0.264
clk_core spread, typical              0.365     0.128    0.274             0.173
clk_core spread, fast                 not read  0.096    0.186             0.097
setup across slice edges, slow        +1.651    +1.939   +2.035            +2.048
hold across slice edges, fast         +0.169    +0.206   +0.229            +0.252
hold, all paths, fast                 +0.097    +0.082   +0.070            +0.072
hold cells at the top (tree + route)  155       93       407               339
====================================  ========  =======  ================  =============

All figures are in ns except the cell counts; the spread is the latest less
the earliest register. The balanced tree is kept: on both floorplans it
halves the spread, widens hold across the slice edges and needs fewer hold
cells. The top's sign-off margins on the final layout are in the sign-off
record.

Not checked: the balance at the typical and fast corners is a result, not a
target; the buffers are sized for the slow corner only.
