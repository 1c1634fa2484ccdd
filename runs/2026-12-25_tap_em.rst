Current density where the taps feed the slices
===============================================

At Release 1.0 the least EM margin of the grid was a three-cut TopVia2
array at x = 1,135.92 um on the top's southernmost full VDD TopMetal2 strap
(y = 40.16 um), 7.8 um from the south VDD tap at x = 1,128.10 um. It carried
9.69 mA at 1.25 times the peak workload, 32.3% of the technology LEF's limit
per cut, against 4.2% for VSS TopMetal1 and about 2.5% for the lower vias.

Cause
-----

The current map of the 1.0 sign-off run (``ir/VDD.current.csv`` of
``build/signoff/kluang_caf``) shows that a south tap feeds the slices along
one strap only, and that the current falls by a factor of about 1.5 from
each crossing to the next, 75.6 um further on. The tap's box covers the
crossing at x = 1,135.92 um, which took 7.76 mA of the 36 mA that the tap
delivered at 1x:

=========  ======  ======  ======  ======  ======  ======  ======
x (um)     891.36  984.72  1060.32 1135.92 1211.52 1287.12 1362.72
mA at 1x   2.38    3.08    5.19    7.76    4.89    3.09    1.96
=========  ======  ======  ======  ======  ======  ======  ======

A 75.6 um run of the 6 um TopMetal2 strap has 0.18 ohm, and a three-cut
TopVia2 array 0.73 ohm (2.2 ohm a cut), so each step along the strap costs as
much as the next array, and the crossing under the tap takes a fifth of the
tap's current through three cuts. The tap position against the crossings is
fixed by the released pin positions, and the 3 um TopMetal1 pins of the
slice leave room for one column of cuts, so the only way to more cuts per
crossing is a longer overlap along the pin.

Fix
---

``flow/kluang_caf/pdn.tcl`` draws every TopMetal2 strap 12 um wide in place
of 6 um, with the pairs still 10 um apart (TM2.bR asks for 5 um between lines
over 5 um wide) and the first pair still 1 um inside the slices' south edge.
Each crossing now has six TopVia2 cuts (``via6_7_3000_12000_6_1``), and each
strap half the resistance, so the tap current spreads further along it. The
taps stay on their edges at the same x positions; their centres move to the
new strap centres. The slice's feed points were regenerated
(``make slice-sources``): the same 180 crossings a net, now of six cuts.

Results
-------

Sign-off runs of the rebuilt top (``--only power,ir``, after a whole slice
run that passed, both into ``build/signoff/LEVEL``) and ``make
own-em-kluang_caf own-em-caf_slice`` on them, at the working tree of commit
5e42d56 with this change:

=====================  =================  =================
figure at 1.25x peak   before (1.0)       after
=====================  =================  =================
top TopVia2 VDD        32.3% (9.69 mA,    7.8% (4.65 mA,
                       3 cuts)            6 cuts)
top TopVia2 VSS        25.3%              6.1%
top TopMetal2 VDD      24.3% (6 um)       12.4% (12 um)
top TopMetal1 VDD      18.7%              16.6%
top worst via class    32.3% (TopVia2)    7.8% (TopVia2)
top worst wire class   24.3% (TopMetal2)  17.6% (Metal1, VSS)
slice TopVia2 feed     1.3%               0.6%
slice worst            18.3% (Metal1)     18.3% (Metal1)
=====================  =================  =================

=====================  =================  =================
static drop at 1x      before (1.0)       after
=====================  =================  =================
top VDD                0.627%             0.355%
top VSS                0.418%             0.251%
slice VDD              0.103%             0.102%
slice VSS              0.107%             0.107%
=====================  =================  =================

Every via class of the top is now at 7.8% or less, and the widest margin
loss on the grid is a Metal1 rail at 17.6%. The power in the batch window
is unchanged (120.72 mW). The placement of the top moved with the grid
(the placer reads the supply shapes), and the flow's routed setup slack of
``clk_core`` went from +0.930 to +0.798 ns; the sign-off figures follow from
the integrated build.

The layouts of commit a720d99, which add the spare cells, give the same
picture in their whole sign-off runs and own EM check: top TopVia2 7.8% VDD
(4.70 mA on six cuts at x = 1,135.92 um) and 6.2% VSS, TopMetal2 12.5%,
TopMetal1 16.8%, the top's worst class Metal1 at 17.2%, and a drop of 0.358%
VDD and 0.255% VSS at 1x (``runs/reports/em.rst``, ``runs/reports/ir.rst``).
