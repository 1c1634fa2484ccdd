First clock trees and the slice views
=====================================

Both levels were taken one step past placement, through clock tree synthesis
and hold repair at the slow corner, to size the hold work at the memory pin
rows and to give the top slice views with a real clock tree.

Slice
-----

The tree was built with clusters of at most 8 sinks (the kit's fanout limit)
and a skew bound of 150 ps. Hold was repaired to a margin of 0.1 ns, since
the memory inputs need 0.95 to 1.0 ns of hold at the slow corner::

  [INFO CTS-0901]  Latency 1097.5 - 1264.9 ps, skew 167.4 ps, largest slew at a register 84.2 ps
  clock: 196 delay cells and 40 buffers for hold
  timing 4_clock clk_core setup: worst 0.989 ns, total 0.000 ns
  timing 4_clock clk_core hold: worst 0.100 ns, total 0.000 ns

The 236 hold cells stay well inside the 500 reserved along the pin rows. The
memory clock pins were not tapped early, so this figure is the one to beat
once they are.

Slice views
-----------

The views were first written from the placed slice, before its tree. Its
``clk_core`` pin then carried every register's clock pin, and the top's tree
drove the slices with slow edges:

=====================  ====================  ====================
figure                 views at placement    views after the tree
=====================  ====================  ====================
slice clk_core pin     1.616 pF              0.021 pF
slew at a top sink     651.7 ps              95.9 ps
=====================  ====================  ====================

The views are now written from the slice's clock stage, a session a corner,
from constraints without the driving cells.

Top
---

The four trees were built the same way. Hold was met with 72 delay cells and
12 buffers, and every clock keeps its setup slack (clk_core +0.879 ns). The
clk_core tree is not balanced against the slices' own latency: it reaches
the top's registers at 0.68 ns and the slices' at up to 2.08 ns. That costs
the slice-to-top paths 1.4 ns of their budget; they still meet, but the tree
should wait for the slices once the slices are routed.

Not checked
-----------

No routing, extraction or fast corner. Clock slew and skew were read from the
tree builder's estimate.
