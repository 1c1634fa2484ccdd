Fixed slice outline
===================

The slice floorplan computed its height from the area of the synthesized
netlist at 52% utilization. Any later netlist change would have moved the
slice outline, and with it the top's floorplan, its channels and its supply
taps. The floorplan now takes the outline fixed at the RTL freeze (see the
specification, RTL status) as plain figures. Only the die and the core
changed in the script, and the memory, pin and strap positions still follow
from the memory size and the straps.

The core is given as it was built, with its lower edge on the first row at
3.78 um. The requested inset of 0.42 um had always been snapped to that row.

=============  ====================================  =====================================
figure         computed outline (3f45aa2)            fixed outline (704e967)
=============  ====================================  =====================================
die            904.80 x 908.04 um (821,595 um2)      904.80 x 908.04 um (821,595 um2)
core           (1.44, 3.78) to (903.36, 907.20) um   (1.44, 3.78) to (903.36, 907.20) um
rows           239 of 1,879 sites                    239 of 1,879 sites
log            snap warning of the core lower edge   no warning
=============  ====================================  =====================================

The floorplan log still prints the outline with the utilization of the
current netlist:

::

  outline: die 904.80 x 908.04 um, core 901.92 x 903.42 um, cells 240406 um2,
  macros 186361 um2, utilization 51.94% of the die, target 52%

The floorplan DEF of the fixed outline is byte for byte the one of the
computed outline, so no later stage of either level reran.

Utilization check
-----------------

``own-utilization`` reads the synthesized netlist named by
``SYNTH_NETLIST`` (by default the slice's own), adds the area of its cells
and memories and divides it by the core of the final layout. It fails when
the result leaves 52% by more than one point. On the current build:

::

  PASS utilization 52.38% of the synthesized netlist (426767 um2 in the
  901.92 x 903.42 um core), target 52% +- 1 point; final layout 59.47%
  (18641 cells and memories, 484556 um2)

It was seen to fail on a copy of the netlist with its first 3,000 standard
cells removed:

::

  make own-utilization SYNTH_NETLIST=build/checks/1_synth_less3000.v
  FAIL utilization 38.63% of the synthesized netlist (314768 um2 in the
  901.92 x 903.42 um core), target 52% +- 1 point; final layout 59.47%
  (18641 cells and memories, 484556 um2)

The floorplan log gives the utilization over the die (51.94%), the check over
the core (52.38%). Both lie within the point.
