Top strip sized from its cells
==============================

At the first top placement the strip was fixed at 350 um and rows were left
in the 20 um margin below the slices. The placer spread top cells into that
margin, and their wires could only run along it, since the slices block
Metal1 to TopMetal1. Global routing at placement showed::

  [WARNING GRT-9016] 5450 gcell edges exceed the adjusted capacity by 12920
  tracks, and 59 have more wires than free tracks; the tightest area is near
  (0.0, 907.2) um.

The margin now carries a placement blockage, and the strip height follows
from the top's own cells (534,158 um2 after scan insertion) at 55% density
with 15% for repair buffers, plus the three memories with their halos. That
gives 396 um, and the die becomes 3,760.32 x 1,327.62 um, still under the
plan's 1,450 um.

=========================  ====================  ======================
figure                     strip 350 um          strip 396 um, blocked
=========================  ====================  ======================
overflow at placement      12,920 tracks, 5,450  70 tracks, 66 edges,
                           edges, 59 full        free tracks left
clk_core setup             +1.002 ns             +0.969 ns
clk_core hold              -0.542 ns             -0.484 ns
placed cells               32,068                31,126
=========================  ====================  ======================

The top synthesizes to 26,000 cells besides the slices, well over the 15,000
of the plan and close to its 30,000 ceiling. Its worst setup paths end at
the CIC integrators (``integ3_value[63]``) with 0.97 ns to spare.
