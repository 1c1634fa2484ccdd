Static IR drop at the top
=========================

The first whole sign-off of the top failed ``ir`` on VSS, with the drop read
at the four slices, which the analysis takes as one load each at its centre::

  fail drop/VSS: 1.9151 % (at most 1), 23 mV at u_slice2 (2334.48, 474.18)

VDD dropped only 3.1 mV (0.26%) on the same grid. The TopMetal2 pairs start
with VSS, and with an offset of 8 um the lowest VSS strap lay at y = 11.78 um,
in the 20 um margin below the slices, while the lowest VDD strap, at 27.78
um, already crossed the slices' TopMetal1 pins. The three south VSS taps sit
on that margin strap. Their current reached the slices only through the
TopMetal1 straps of the margins and channels: the west margin strap at
x = 19.44 um carried 8.6 mA over its full height.

The TopMetal2 offset is now derived from the slices' south edge, so that the
first full pair lies 1 um inside it, and the taps go on the outermost straps
of full width. pdngen fills the margin below with two narrow straps, which
take no tap. The north VSS strap moved from 1281.86 to 1294.24 um and the VDD
strap from 1297.86 to 1310.24 um.

``signoff run signoff/kluang_caf.toml --only power,ir`` on each layout, with
each slice counted at the 7.89 mW of its own sign-off run:

=========================  =================================  ==================================
figure                     before (build/signoff/top_ir1)     after (build/signoff/top_ir2)
=========================  =================================  ==================================
power                      59.5 mW                            60.1 mW
drop, VDD                  0.26%                              0.279% (3.34 mV)
drop, VSS                  1.915% (23 mV, at u_slice2)        0.346% (4.15 mV)
=========================  =================================  ==================================

A run before the slice's own run had finished counted the slices at 0 mW
(27.98 mW in all, build/signoff/top_ir0). The limit is 1.0% at the top and
0.6% in the slice. The slice's own drop was 0.067%, so a cell in a slice sees
at most 0.35% + 0.07% = 0.42% below the supply at the taps.
