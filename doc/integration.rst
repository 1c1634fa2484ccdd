Kluang-CAF integration notes
============================

``kluang_caf`` is delivered as a hard block in IHP SG13G2 with four copies of
the hardened correlator slice ``caf_slice`` inside it. The chip sees only the
top's ports, supply taps and outline. The slice is described here where its
figures add to the top's, as for supply drop and clock insertion. Ports and
registers are in the interface document (Kluang-CAF interface), and the
function is in the specification (Kluang-CAF specification).

The deliverable is Release 2.3, which mends seven defects of the top of
Release 2.2 at the same 150 MHz grade. Its slice is that of 2.2 byte for
byte. The top's RTL is that of 2.2 (frozen at commit 16e0438) with the mends
of commit 0e4408d, and both outlines are those set at commit 22fb75a. Its
layouts are those of the release build of commit 4508fab, made from a clean
clone with an empty build folder and an empty HOME (run R). What 2.3 changes
for a chip team is under Release 2.3 below. Each figure names its run in the
run column of its table or in parentheses, and the runs are listed under
Sources.

Release 2.3
-----------

Release 2.3 keeps the ports, register map, speed grade and port budgets of
Release 2.2 and mends seven defects of its top, each found at the ports
against the specification and the interface document. The slice is unchanged.
Its final layout, netlist and parasitics are those of 2.2 byte for byte
(``final.def`` 73bf4eab), and so are its hand-off views other than the three
SDC files, which carry the date they were written. Every slice figure in these
notes therefore stands with its 2.2 run. The top was synthesized and laid out
again on the outline, pins, supply taps and floorplan of 2.2. Every view of
the top handed over for 2.2 is therefore replaced, and scan patterns for the
top's chains must be generated again.

A chip team must take note of the following. The rules are given in full in
the interface document (Kluang-CAF interface, AHB-Lite slave, Registers and
STATUS) and in the specification (Kluang-CAF specification, Clocks, resets
and modes, Channel output, Flush and Map).

- ``rst_fab_n`` is the bus's HRESETn, and the masters drive IDLE while it is
  low. After it rises, an address phase on the third rising edge of
  ``clk_fab`` or later is taken and served. In 2.2 phases on the third to
  fifth edges were ignored.
- Every reset must be held low for at least 200 ns with every clock
  running, where 2.2 asked for its own clock only, because each crossing
  half takes the other domain's reset on its own clock.
- A capture across ``CTRL.CHAN_EN`` cleared and set again fails
  (``STATUS.CAPTURE_ERROR``), as one across an ADC reset does. An ADC reset
  just after the marked word no longer hangs the capture.
- The ``PASS_FREQ`` of row ``r`` is ``DOPPLER_START + r * DOPPLER_STEP``,
  taken from the registers as the row starts.
- A reference write cut by a fabric reset keeps its address and data.
- An AHB transfer that the core answered just before a core reset ends with
  that answer and not with ERROR.

Inside the block, the MBIST status bits into the TAP are now timed to one
``clk_core`` period, and so are the raw resets where they enter the reset
synchronizers of the crossing halves on ``clk_core``. The port budgets are
unchanged. The top's main figures compare with 2.2 as follows, and the
sections below give them in full:

==========================  ==========================  ==========================  ===
top figure                  Release 2.2                 Release 2.3                 run
==========================  ==========================  ==========================  ===
cells after synthesis       21,819                      22,265                      T
setup at sign-off, slow     +0.235 ns                   +0.361 ns                   T
hold at sign-off, fast      +0.081 ns                   +0.084 ns                   T
setup and hold, both        +0.142 and +0.085 ns        +0.297 and +0.090 ns        C
levels flattened
power in the workload       118.21 mW                   117.61 mW                   T
window
whole block with cell       167.4 mW                    165.0 mW                    W
delays
``clk_core`` insertion,     2.061 to 2.252 ns, skew     2.173 to 2.461 ns, skew     H
slow                        0.190 ns                    0.288 ns
``clk_fab`` insertion,      0.643 to 0.652 ns           0.795 to 0.847 ns           H
slow
``clk_adc`` insertion,      0.874 to 0.942 ns           0.519 to 0.666 ns           H
slow
ADC input hold at           +0.845 and +0.236 ns        +0.344 and +0.101 ns        T
sign-off, slow and fast
AHB-Lite input setup at     +4.321 ns                   +4.701 ns                   T
sign-off, slow
static IR drop at 1x, VDD   0.3077% and 0.2625%         0.3083% and 0.2598%         T
and VSS
worst EM at 1.25 times      24.3%                       17.6%                       C
peak
strip fill                  54.99%                      54.91%                      C
scan chains 16 to 22        1,119, 1,119, 1,119,        the same lengths on the     M
                            1,120, 113, 211 and 178     new netlist
                            flops
spare cells                 464 in 29 clusters, reach   the same cells at the same  P
                            223.8 um                    places
==========================  ==========================  ==========================  ===

What did not change was checked as follows:

==================================  ========================================  ================================
item                                Release 2.3 against 2.2                   checked in
==================================  ========================================  ================================
slice layout, netlist, parasitics   byte for byte, ``final.def`` 73bf4eab,    runs R and H
and views                           ``final.gds`` 3a28bb08, ``final.v``
                                    fbb8d58d, ``final.spef`` 68167753, and
                                    every hand-off view but the SDC files
outlines of both levels             unchanged                                 run L
pins, layers and places             unchanged at both levels                  run L
supply taps and slice feed points   unchanged                                 runs L and S
ports, directions and widths        unchanged                                 Kluang-CAF interface, Top ports
                                                                              and Slice ports
register map, reset values and      unchanged                                 Kluang-CAF interface, Address
commands                                                                      map, Registers and Commands
clocks, speed grade and port        unchanged                                 the specification's limits
budgets
TAP, IDCODE, MBIST register and     unchanged                                 run M
good signatures
function                            the locked testbench passes at both       runs S, T and M
                                    levels, and the nine runs added for
                                    the mends pass at 6.666 and 8.333 ns
==================================  ========================================  ================================

Release 2.2
-----------

Release 2.2 (commit 2e167d7) was a power recovery of Release 2.1 at the same
grade. Clock gates and registered sums of products brought the top's
workload power from 147.95 to 118.21 mW, and both levels were laid out again
on outlines lowered at the north edge. It was the first release whose top
passed its release sign-off. What it changed against 2.1, in outlines, north
pins and taps, scan chains and spare cells, is given in the 2.2 edition of
these notes (``git show 4508fab:doc/integration.rst``).

Release 2.1
-----------

Release 2.1 (commit 553d42d) was the 150 MHz grade of Release 2.0 with a
smaller top on a lower outline. What it changed against 2.0, in the top's
outline, north pins and spare cells and in four events that a host sees, is
given in the 2.1 edition of these notes (``git show
5c3ece5:doc/integration.rst``).

Release 2.0
-----------

Release 2.0 (commit 3ea584b) raised ``clk_core`` from 120 to 150 MHz on the
function of Release 1.2 and laid both levels out anew. What it changed
against 1.2, in latencies at the slice ports, outlines, pins and spare cells,
is given in the 2.0 edition of these notes (``git show
d37f8d8:doc/integration.rst``).

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

Each release builds from its own commit in a clean clone with an empty build
folder, and its run record gives the commands, times, verdicts and the
views' sizes and checksums.

=======  =======  =======  ======================================================================  ==============================
release  commit   grade    rebuild                                                                 release verdicts
=======  =======  =======  ======================================================================  ==============================
1.0      2941a4b  120 MHz  ``git checkout 2941a4b && make signoff``                                caf_slice PASS, kluang_caf
                                                                                                   FAIL on the mutant draw alone
1.1      a720d99  120 MHz  ``git checkout a720d99 && make signoff``                                caf_slice PASS, kluang_caf
                                                                                                   FAIL on the mutant draw alone
1.2      6b5fc8a  120 MHz  ``git checkout 6b5fc8a && make signoff``, which rebuilds 1.1 and then   caf_slice_eco PASS,
                           makes the change in metal                                               kluang_caf_eco FAIL on the
                                                                                                   mutant draw alone
2.0      3ea584b  150 MHz  ``git checkout 3ea584b && make signoff SIGNOFF_RUN_FLAGS=--release``    caf_slice PASS, kluang_caf
                                                                                                   FAIL on the mutant draw alone
2.1      553d42d  150 MHz  ``git checkout 553d42d && make signoff SIGNOFF_RUN_FLAGS=--release``    caf_slice PASS, kluang_caf
                                                                                                   FAIL on the mutant draw alone
2.2      2e167d7  150 MHz  ``git checkout 2e167d7 && make signoff SIGNOFF_RUN_FLAGS=--release``    caf_slice PASS (30 passed),
                                                                                                   kluang_caf PASS (31 passed)
2.3      4508fab  150 MHz  ``git checkout 4508fab && make signoff SIGNOFF_RUN_FLAGS=--release``    caf_slice PASS (30 passed),
                                                                                                   kluang_caf PASS (31 passed)
=======  =======  =======  ======================================================================  ==============================

No second clean build of 4508fab was made. The release build's top gave the
same 68 synthesis, stage, final and SPEF files, byte for byte, as a build of
commit 6224167 on the same machine, whose RTL, constraints and layout scripts
are those of 4508fab (run B). The slice's final DEF, GDS, netlist and SPEF
files equal those of the 2.2 release build.

The sign-off command's ``lock`` item compares a checkout with the limits that
are locked today. They were set for 2.2 and are unchanged in 2.3. They hold
``clk_core`` at 6.666 ns in ``func`` and ``bist`` and the slice's die area at
790,200 to 791,400 um2, and they give the top three goals: at most 24,000
cells after synthesis (``synth_cells``), at most 140.0 mW in the workload
window (``power_mw``) and a die area of 4,806,900 to 4,808,100 um2
(``die_area_um2``). A rebuilt 2.1 therefore fails ``signoff lock`` on both
die-area goals and on the power goal, since it gave 147.95 mW. A rebuilt 2.0
fails on the top's cell goal as well, and a rebuilt 1.0, 1.1 or 1.2 on its
clock period too. The other checks of a rebuilt release judge it by the limits
committed with it.

Outline
-------

The slices stand in a row along the south edge of the top, all R0, at
x = 40.32, 965.28, 1,890.24 and 2,815.20 um and y = 20.16 um, with channels
of 20.16 um between them (run L). A strip of 101 rows along the north edge,
above y = 894.18 um, holds the rest of the top. Its placed cells fill
54.91% of the strip outside the SRAMs and their halos, against the
specification's 55% (run C), which leaves room for about 960 um2 of cells
more.

==========  ==========================  ==========================  ===========  ===
level       die, width x height (um)    core, width x height (um)   die (um2)    run
==========  ==========================  ==========================  ===========  ===
caf_slice   904.80 x 874.02             901.92 x 869.40             790,813      S
kluang_caf  3,760.32 x 1,278.48         3,757.44 x 1,273.86         4,807,494    T
==========  ==========================  ==========================  ===========  ===

Pin order
---------

The pins of each level are placed from the pin order file beside its
floorplan script (``flow/LEVEL/pin_order.txt``), grouped by interface and in
bit order. The tables give them as placed in the final layouts (run L), with
the position of the first and the last pin centre of each group. North pins
run west to east, and west and east pins run south to north.

In the slice, a north row on Metal2 and Metal4 places two pins at every
position, the first on Metal2 and the next on Metal4, and a group goes on at
the position after the previous one. North pins of the slice lie on its top
edge (y = 874.02 um), and they skip the via stacks of the VDD and VSS
straps at x = 851.04 and 860.04 um and the clearance of the clock from
898.02 to 901.02 um. The channel rows start 183.12 um below the north edge,
so that they keep their distance below the reference SRAM when the outline
changes.

=====  ================  ==================  ======  ===========  ============================================
edge   layer             position (um)       pitch   interface    pins, in order
=====  ================  ==================  ======  ===========  ============================================
west   Metal3            y 690.90 to 741.30  2.52    channel      ``ch_in_data[0:19]``, ``ch_in_valid``
east   Metal3            y 690.90 to 741.30  2.52    channel      ``ch_out_data[0:19]``, ``ch_out_valid``
north  Metal4            x 899.52            none    clock        ``clk_core``, 1.5 um clear on each side
north  Metal2, Metal4    x 796.80 to 816.00  0.96    reference    ``ref_we``, ``ref_addr[0:8]``,
                                                                  ``ref_wdata[0:31]``
north  Metal2, Metal4    x 816.96 to 834.24  0.96    bist         ``bist_sel[0:1]``, ``bist_sig_sel``,
                                                                  ``bist_done``, ``bist_fail[0:1]``,
                                                                  ``bist_sig[0:31]``
north  Metal2, Metal4    x 835.20 to 838.08  0.96    scan         ``scan_in[0:3]``, ``scan_out[0:3]``
north  Metal2, Metal4    x 839.04 to 840.00  0.96    command      ``cmd_capture``, ``cmd_pass``, ``cmd_bist``
north  Metal2, Metal4    x 840.00 to 840.96  0.96    test         ``test_mode``, ``scan_en``
north  Metal2, Metal4    x 840.96 to 878.40  0.96    result       ``res_valid``, ``res_pop``, ``res_lane[0:2]``,
                                                                  ``res_i[0:27]``, ``res_q[0:27]``
north  Metal2, Metal4    x 879.36 to 896.64  0.96    config       ``cfg_we``, ``cfg_addr[0:3]``,
                                                                  ``cfg_wdata[0:31]``
north  Metal4            x 896.64            none    reset        ``rst_core_n``
north  Metal2, Metal4    x 897.60 to 901.44  0.96    status       ``sts_ready``, ``sts_armed``, ``sts_busy``,
                                                                  ``sts_error``
=====  ================  ==================  ======  ===========  ============================================

At the top every north pin is on Metal4 at the top edge (y = 1,278.48 um) and
every west pin on Metal3. Groups skip the via stacks of the supply straps, so
a group can span more than its pin count times the pitch.

=====  ======  ====================  ======  ============  ============================================
edge   layer   position (um)         pitch   interface     pins, in order
=====  ======  ====================  ======  ============  ============================================
west   Metal3  y 1,058.40 to         2.52    adc           ``adc_i[0:11]``, ``adc_q[0:11]``,
               1,118.88                                    ``adc_valid``
west   Metal3  y 1,127.70            none    clock         ``clk_adc``, 1.5 um clear on each side
west   Metal3  y 1,131.90            none    reset         ``rst_adc_n``
north  Metal4  x 1,300.80 to         1.92    test          ``test_mode``, ``scan_en``
               1,308.48
north  Metal4  x 1,310.40 to         1.92    scan          ``scan_in[0:22]``, ``scan_out[0:22]``
               1,408.32
north  Metal4  x 1,420.80            none    clock         ``clk_fab``, 1.5 um clear on each side
north  Metal4  x 1,425.60            none    reset         ``rst_fab_n``
north  Metal4  x 1,428.48 to         1.92    ahb_request   ``ahb_hsel``, ``ahb_htrans[0:1]``,
               1,566.72                                    ``ahb_hwrite``, ``ahb_hsize[0:2]``,
                                                           ``ahb_hburst[0:2]``, ``ahb_hprot[0:3]``,
                                                           ``ahb_hmastlock``, ``ahb_hready``,
                                                           ``ahb_haddr[0:15]``, ``ahb_hwdata[0:31]``
north  Metal4  x 1,568.64 to         1.92    ahb_response  ``ahb_hreadyout``, ``ahb_hresp``,
               1,641.60                                    ``ahb_hrdata[0:31]``
north  Metal4  x 1,643.52            none    interrupt     ``irq``
north  Metal4  x 1,660.80            none    clock         ``tck``, 1.5 um clear on each side
north  Metal4  x 1,663.68 to         1.92    jtag          ``trst_n``, ``tms``, ``tdi``, ``tdo``
               1,669.44
north  Metal4  x 1,880.16            none    clock         ``clk_core``, 1.5 um clear on each side
north  Metal4  x 1,884.96            none    reset         ``rst_core_n``
=====  ======  ====================  ======  ============  ============================================

Clocks
------

The four clocks are mutually asynchronous. Every crossing between them lies
inside the block, so the chip needs no phase relation between them.

========  ==========  ===============  =========  ========  ==================
clock     entry pin   position (um)    func and   shift     uncertainty,
                                       bist (ns)  (ns)      setup / hold (ns)
========  ==========  ===============  =========  ========  ==================
clk_core  north edge  x = 1,880.16     6.666      40        0.25 / 0.05
clk_fab   north edge  x = 1,420.80     16.666     40        0.5 / 0.05
clk_adc   west edge   y = 1,127.70     40.69      40        1.2 / 0.05
tck       north edge  x = 1,660.80     40         40        0.5 / 0.05
========  ==========  ===============  =========  ========  ==================

``clk_core`` lies at the centre of the north edge (run C). Every clock path
of both levels is limited to 0.35 ns of slew in every mode. The worst as
built is 0.206 ns at the top, at the input of a buffer of the ``clk_core``
tree (``clkbuf_3_0__f_clk_core``), and 0.189 ns in the slice, at the BIST
clock pin of the rover SRAM, each at the slow corner (run C).

Insertion delay runs from the clock pin to the clock pins of the registers.
At the top it is taken over the top's own registers, and in the slice from
its ``clk_core`` pin to its registers. The table gives the figures of the
sessions that write the hand-off timing models, with an ideal slew at the
clock pin (run H).

==================  ======  ==================  =========  ===
clock               corner  insertion (ns)      skew (ns)  run
==================  ======  ==================  =========  ===
clk_core, top       slow    2.173 to 2.461      0.288      H
clk_core, top       typ     1.404 to 1.564      0.161      H
clk_core, top       fast    0.942 to 1.048      0.107      H
clk_fab             slow    0.795 to 0.847      0.051      H
clk_fab             typ     0.495 to 0.529      0.033      H
clk_fab             fast    0.326 to 0.358      0.032      H
clk_adc             slow    0.519 to 0.666      0.147      H
clk_adc             typ     0.326 to 0.420      0.095      H
clk_adc             fast    0.215 to 0.285      0.070      H
tck                 slow    0.449 to 0.462      0.013      H
tck                 typ     0.295 to 0.306      0.011      H
tck                 fast    0.207 to 0.218      0.010      H
clk_core, slice     slow    1.137 to 1.321      0.184      H
clk_core, slice     typ     0.723 to 0.823      0.100      H
clk_core, slice     fast    0.485 to 0.543      0.058      H
==================  ======  ==================  =========  ===

The own skew check, on its own extraction and with the port drivers, reads
2.292 to 2.581 ns for the top's ``clk_core`` at the slow corner and 0.981 to
1.088 ns at the fast one, and 1.206 to 1.390 ns and 0.507 to 0.565 ns in the
slice (run C). At the typical corner the mean arrival at the top's registers
is 1.465 ns for ``clk_core``, 0.509 ns for ``clk_fab``, 0.423 ns for
``clk_adc`` and 0.344 ns for ``tck`` (run T).

The flow puts ``sg13g2_buf_4`` cells in front of a slice's ``clk_core`` pin
while the slice's registers, by the latency of its slow timing view, lie
ahead of the mean latency of the top's registers at the slow corner by at
least 0.05 ns and at least half the last buffer's delay. Slices 1 to 3 have
one buffer each. Slice 0 has none, because its registers lie only 0.048 ns
ahead. After clock tree synthesis the slices' registers reach 2.116 to
2.242 ns against the top's 2.164 ns (run L). The SRAM clock pins at the top
are tapped early on purpose, at 0.902 to 1.645 ns at the slow corner, and the
slice's at 0.441 to 0.466 ns (run C). The latest tap lies 0.65 ns ahead of
the earliest of the top's registers. Each SRAM's BIST clock pins hang
on the same net as its function clock pins in the final netlists of both
levels (runs L and K).

Timing of both levels flattened keeps +0.297 ns of setup at the slow corner
and +0.090 ns of hold at the fast one in ``func`` and ``bist``, and
+3.982 ns of setup in ``shift`` (run C). Each level alone keeps +0.657 ns
(slice) and +0.361 ns (top) of setup and +0.095 ns and +0.084 ns of hold
(runs S and T). The flattened figures come from the layout flow's timer,
which at the top's 20 worst setup endpoints reads 0.051 to 0.125 ns less
slack than the sign-off (run Q).

The flow's timer also gives the worst setup slack of each class of paths at
the top, on the final layout at the slow corner in ``func`` (run Q). The
channelizer's arithmetic is the critical class, and every path between the
top and the slices keeps more than 1.2 ns:

========================================  ==========
path class                                slack (ns)
========================================  ==========
channelizer mixer                         +0.297
channelizer CIC                           +0.332
channelizer FIR                           +0.454
``peak_refine``                           +0.611
``power_calc``                            +0.625
``collect_slice`` into ``u_result_data``  +0.841
AHB request fields                        +0.916
BIST reads, every SRAM                    +1.085
history SRAM reads                        +1.109
slice outputs into the top                +1.291
map SRAM BIST inputs                      +1.501
top to slice inputs other than            +1.628
``ref_wdata`` and ``cfg_wdata``
history SRAM BIST inputs                  +2.158
top to slice ``ref_wdata``                +2.984
top to slice ``cfg_wdata``                +3.027
map SRAM inputs                           +3.336
history SRAM inputs                       +3.668
map SRAM reads on port B                  +4.621
AHB request toggle                        +5.816
========================================  ==========

At the fast corner the worst hold slack is +0.090 ns over every path, and
+0.101 ns at the SRAM inputs (the history SRAM's). In the slice the worst
class is the Doppler rotator at +0.545 ns and the BIST reads keep +0.785 ns
(run Q).

Resets
------

Every reset is active low and asserted asynchronously, and each is released
through a reset synchronizer of its own domain on the second rising edge of
its clock after the pin rises. The crossing halves of the other domains take
it through a synchronizer on their own clocks, two to three edges later, so a
reset must be held low for at least 200 ns with every clock running. While a
domain is in reset its port accepts nothing: ``ahb_hreadyout`` stays low, ADC
samples are dropped and the TAP stays in Test-Logic-Reset. The TAP leaves
Test-Logic-Reset at the earliest on the third rising edge of ``tck``.

==========  =========  ===============================================
reset       entry pin  effect of this reset alone
==========  =========  ===============================================
rst_core_n  north      The core and all four slices return to their
                       reset state. A batch is abandoned and no capture
                       is held, though the SRAMs keep their contents. An
                       open AHB transfer ends with ERROR unless the core
                       had already answered it, the ADC FIFO drops its
                       samples, and a running MBIST stops with DONE at 0.
rst_fab_n   north      It is the bus's HRESETn. The AHB slave and its
                       half of the crossing return to reset. A transfer
                       that has reached the core may still take effect.
                       Registers keep their values and ``irq`` is low.
rst_adc_n   west       The ADC FIFO is emptied and the channelizer is
                       flushed. A capture in progress is reported as
                       failed (``STATUS.CAPTURE_ERROR``).
trst_n      north      The TAP returns to Test-Logic-Reset with IDCODE
                       selected. A running MBIST goes on and its result
                       stays readable.
==========  =========  ===============================================

Each reset pin is timed to one period of its own clock, and ``rst_fab_n``,
``rst_adc_n`` and ``trst_n`` also to one ``clk_core`` period where they
enter a crossing half on ``clk_core``. No release needs a removal check at
the pin.

Port budgets
------------

Port delays count from the mean clock arrival at the block's registers, not
from the clock pin, so the chip must launch and capture with its clock
balanced to that arrival. The budgets give the time outside the block and
are the same in every mode (func, shift and bist). Minimum delays are 0 ns.
The budgets assume an ``sg13g2_buf_4`` driving every input and 20 fF on
every output.

===================================  ===========  ==========  ===========
ports                                clock        input (ns)  output (ns)
===================================  ===========  ==========  ===========
``adc_valid``, ``adc_i``, ``adc_q``  clk_adc      18.0        none
``ahb_*``, ``irq``                   clk_fab      8.3         7.5
``tms``, ``tdi``, ``tdo``            tck          8.3         7.5
``scan_in``, ``scan_out`` 0 to 19    clk_core     8.3         7.5
``scan_in``, ``scan_out`` 20         clk_fab      8.3         7.5
``scan_in``, ``scan_out`` 21         clk_adc      8.3         7.5
``scan_in``, ``scan_out`` 22         tck          8.3         7.5
``test_mode``, ``scan_en``           every clock  8.3         none
===================================  ===========  ==========  ===========

``tdo`` is launched on the falling edge of ``tck``, so it has half a period
less inside the block than the other outputs. In ``func`` and ``bist`` the
setup paths of the scan ports are not timed, because the chains shift only
in ``shift``. Their hold is timed in every mode. Inside the block, every
registered slice port leaves 60% of the period to the top side (4.0 ns of
6.666 ns in ``func``).

The top's timing models were timed inside a wrapper with these budgets, once
with ideal and once with propagated clocks. The table gives the worst slack
of each interface in ns beside the top's sign-off (runs H and T).

=================  =====  =======  ==========  ========  =======  ==========  ========
interface          check  slow,    slow,       slow,     fast,    fast,       fast,
                          ideal    propagated  sign-off  ideal    propagated  sign-off
=================  =====  =======  ==========  ========  =======  ==========  ========
ADC inputs         setup  +19.411  +20.036     +19.320   +20.681  +20.924     +20.625
ADC inputs         hold   +0.453   -0.325      +0.344    +0.142   -0.173      +0.101
AHB-Lite inputs    setup  +4.703   +5.545      +4.701    +6.639   +6.977      +6.624
AHB-Lite inputs    hold   +0.485   -0.409      +0.387    +0.141   -0.228      +0.100
AHB-Lite outputs   setup  +7.540   +6.648      +7.433    +8.259   +7.890      +8.219
AHB-Lite outputs   hold   +0.614   +1.457      +0.577    +0.213   +0.552      +0.186
JTAG inputs        setup  +29.590  +30.156     +29.601   +30.590  +30.834     +30.585
JTAG inputs        hold   +0.806   +0.223      +0.722    +0.275   +0.020      +0.245
JTAG output        setup  +10.992  +10.431     +10.903   +11.630  +11.384     +11.600
JTAG output        hold   +20.892  +21.441     +20.868   +20.304  +20.540     +20.287
scan inputs        hold   +0.596   -1.688      +0.477    +0.165   -0.803      +0.123
scan outputs       hold   +1.750   +2.594      +1.313    +0.641   +0.980      +0.452
=================  =====  =======  ==========  ========  =======  ==========  ========

Against 2.2 the ADC inputs lose 0.50 ns of hold in the sign-off at the slow
corner and 0.14 ns at the fast one, where they keep +0.101 ns, and their setup
grows by 1.26 and 0.38 ns. The AHB-Lite inputs gain 0.38 ns of setup at the
slow corner (+4.321 ns in 2.2), the JTAG output loses 0.33 ns of setup there,
and the scan outputs gain 0.42 and 0.14 ns of hold. No other sign-off slack
under 10 ns moved by more than 0.12 ns.

With ideal clocks the models count a budget from the block's registers, as the
constraints do, and they stay within 0.12 ns of the sign-off, except for the
hold of the scan outputs, which they read 0.44 ns (slow) and 0.19 ns (fast)
above it. With propagated clocks they count from the clock pin, so the input
hold slack drops by about the clock latency. It goes negative for the ADC,
AHB-Lite and scan inputs at both corners. A chip that balances its clocks to
the block's clock pins rather than to the mean register arrival (at the slow
corner 0.806 ns for ``clk_fab``, 0.675 ns for ``clk_adc`` and 0.526 ns for
``tck``, run H) must add that hold margin outside. Resets, ``test_mode`` and
``scan_en`` carry no budget in the wrapper.

Test access
-----------

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``. ``tdo`` changes on the falling edge of ``tck`` and reads 0 outside
Shift-IR and Shift-DR, as the block has no three-state output. Registers
shift least significant bit first.

===========  ======  ==============================================
instruction  code    data register
===========  ======  ==============================================
IDCODE       0001    32 bits, selected after reset
MBIST        1000    48-bit MBIST register
BYPASS       1111    1 bit, capturing 0
any other            bypass
===========  ======  ==============================================

The identification code is ``{4'h1, 16'hCAF5, MANUFACTURER[10:0], 1'b1}``,
where ``MANUFACTURER`` is a parameter of ``kluang_caf`` that the chip sets.
With its default of 0 the code reads ``0x1CAF5001`` (run M).

Scan
~~~~

Scan is full mux-D with 23 chains, each in one clock domain. ``test_mode``
at 1 selects scan shift and capture. It passes each raw reset to its
domain's registers and puts the clock gates in test enable. ``scan_en`` at 1
shifts. In shift every clock runs at 25 MHz, and the resets must be held
inactive. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

================  ==============  ======  =============  ===
chains            origin          flops   shift cycles   run
================  ==============  ======  =============  ===
4 k               chain 0 of      462     462            M
                  slice k
4 k + 1 to        chains 1 to 3   463     463            M
4 k + 3           of slice k
16 to 18          top clk_core    1,119   1,119          M
19                top clk_core    1,120   1,120          M
20                top clk_fab     113     113            M
21                top clk_adc     211     211            M
22                top tck         178     177            M
================  ==============  ======  =============  ===

Chain 22 starts at the falling-edge ``tdo`` flop, which takes its bit in the
cycle in which it is driven, so it shifts in one cycle less than its flop
count. The top's chains hold as many flops as in 2.2, on the new netlist,
and the slice's chains are those of 2.2.

Memory BIST
~~~~~~~~~~~

Each of the 11 SRAMs has its own March C- engine on ``clk_core``, started
through the TAP. A run waits for a batch to end and holds the channelizer and
the batch sequencer while it runs. Afterwards no capture is held, and the
SRAMs that the run selected hold undefined contents. Every scan below starts
and ends in Run-Test/Idle, and registers shift least significant bit first.
A tester runs MBIST as follows:

#. Reset the TAP, with ``trst_n`` low or five ``tck`` cycles with ``tms``
   at 1, and go to Run-Test/Idle.
#. Shift ``1000`` (MBIST) into the instruction register and pass Update-IR.
#. Scan the 48-bit MBIST register with START (bit 0) at 1, SELECT (bits
   11:1) naming the SRAMs to test and SIG_SEL (bits 15:12) at 0. SELECT is
   ``0x7FF`` for all of them. The run starts at Update-DR.
#. Scan it again with START at 0 and the same SELECT until a capture shows
   DONE (bit 0) at 1. Bit ``n + 1`` of that capture is the FAIL bit of SRAM
   ``n``.
#. For each SRAM ``n``, scan with ``n`` in SIG_SEL and START at 0, stay in
   Run-Test/Idle for at least 8 ``clk_core`` periods (2 ``tck`` cycles with
   ``clk_core`` at 150 MHz and ``tck`` at 25 MHz), and scan once more. This
   capture holds ``n`` in bits 15:12 and the signature of SRAM ``n`` in bits
   47:16.

The wait in the last step is needed because the signature of a slice SRAM
reaches the status register up to 8 ``clk_core`` cycles after the Update-DR
that sets SIG_SEL, 4 cycles after SIG_SEL itself. A capture without the wait
can show the new SIG_SEL beside the previous SRAM's signature.

The FAIL bits decide pass or fail. The signature is a 32-bit MISR
(``x^32 + x^22 + x^2 + x + 1``, from 0 at each run) over the read data in
March order, the low half of a 64-bit word first. Every word read in March C-
is all zeros or all ones, so a good SRAM of each size has one signature:

========  ==========  ==============  ===
SRAM      size        signature       run
========  ==========  ==============  ===
0         256 x 32    ``0x0C49622D``  M
1, 2      512 x 32    ``0x4019E836``  M
3 to 10   256 x 64    ``0x4019E836``  M
========  ==========  ==============  ===

A run of all 11 SRAMs took 55.1 us with ``clk_core`` at 150 MHz and ``tck``
at 25 MHz, and DONE read 1 on the 26th poll (run M).

The signature of a failing SRAM depends on its fault. The fault runs forced
one pin of one SRAM macro in the final netlists. Each run set the FAIL bit of
that SRAM alone, and read the signature that a March C- walk over the SRAM's
words with the fault gives, while every other SRAM read its good signature.
A stuck address bit makes two words share one. On the single-port macros the
BIST address serves reads and writes alike. The map SRAMs are written on port
A and read on port B, and their read address ``B_BIST_ADDR`` was forced, so
only the reads of those SRAMs alias.

====  ================================  ==================  ========  ==============  ===
SRAM  instance                          pin                 stuck at  signature       run
====  ================================  ==================  ========  ==============  ===
0     ``u_fir_hist/u_macro``            ``A_DOUT[5]``       0         ``0xAF645E16``  F
0     ``u_fir_hist/u_macro``            ``A_DOUT[30]``      1         ``0x29A06EE9``  F
0     ``u_fir_hist/u_macro``            ``A_BIST_ADDR[3]``  1         ``0xCB3C8A79``  F
1     ``u_map0/u_macro``                ``B_DOUT[0]``       1         ``0xB481E129``  F
1     ``u_map0/u_macro``                ``B_BIST_ADDR[8]``  0         ``0xE12C8B9B``  F
2     ``u_map1/u_macro``                ``B_DOUT[17]``      0         ``0xD0DBE5C7``  F
2     ``u_map1/u_macro``                ``B_BIST_ADDR[2]``  1         ``0x41A27CA9``  F
4     ``u_slice0/u_ref_mem/u_macro``    ``A_DOUT[40]``      1         ``0x231EE372``  F
5     ``u_slice1/u_rover_mem/u_macro``  ``A_DOUT[63]``      1         ``0x1B0D4784``  F
7     ``u_slice2/u_rover_mem/u_macro``  ``A_DOUT[12]``      0         ``0x28F9F782``  F
10    ``u_slice3/u_ref_mem/u_macro``    ``A_BIST_ADDR[0]``  0         ``0xECB4D41F``  F
====  ================================  ==================  ========  ==============  ===

SRAMs
-----

================================  ===============================  =======  ===========
instance                          macro                            MBIST    orientation
================================  ===============================  =======  ===========
``u_fir_hist/u_macro``            RM_IHPSG13_1P_256x32_c2_bm_bist  0        R0
``u_map0/u_macro``                RM_IHPSG13_2P_512x32_c2_bm_bist  1        R0
``u_map1/u_macro``                RM_IHPSG13_2P_512x32_c2_bm_bist  2        R0
``u_sliceS/u_rover_mem/u_macro``  RM_IHPSG13_1P_256x64_c2_bm_bist  3 + 2 S  MX
``u_sliceS/u_ref_mem/u_macro``    RM_IHPSG13_1P_256x64_c2_bm_bist  4 + 2 S  R0
================================  ===============================  =======  ===========

``S`` is the slice, 0 to 3. The top's SRAMs lie along the north edge with
their pins facing south. In each slice the reference SRAM lies along the
north edge and the rover SRAM along the south edge, with their pins facing
inwards (run C).

The kit's timing model times a BIST read from the SRAM's function clock pin,
which shares its tap with the BIST clock pins. Timed from each BIST clock
pin's own arrival, the reads keep +0.785 ns (reference SRAM), +0.915 ns
(rover SRAM), +1.085 ns (history SRAM) and +6.310 and +6.314 ns (the B ports
of ``u_map0`` and ``u_map1``, two-cycle reads) of setup at the slow corner
(run K). The history SRAM kept +0.938 ns in 2.2. The map SRAMs' A ports
drive no read.

Supply
------

The block is supplied through ten taps on TopMetal2, five for VDD and five
for VSS, each 20 um of the outermost full TopMetal2 strap. They alternate
along the north and south edges at a tenth, three tenths, a half, seven
tenths and nine tenths of the die width (run C). The tap centres are those of
the final layout (run L):

====  ===============================  =========  ===============================  =========
rail  north edge, x (um)               y (um)     south edge, x (um)               y (um)
====  ===============================  =========  ===============================  =========
VDD   376.03, 1,880.16, 3,384.29       1,258.76   1,128.10, 2,632.22               49.16
VSS   1,128.10, 2,632.22               1,236.76   376.03, 1,880.16, 3,384.29       27.16
====  ===============================  =========  ===============================  =========

Every x and the south taps are those of 2.1. The north taps lie one strap
pitch lower than in 2.1, on the outermost full pair under the lower north
edge. TopMetal2 straps 12 um wide run in VDD and VSS pairs at a pitch of
60.48 um across the whole die. Each slice takes its supply on its TopMetal1
straps, which the top's TopMetal2 pairs feed through TopVia2. The slice's
sign-off run feeds it at those crossings, 180 points for VDD and 180 for VSS
(run S).

Power
~~~~~

Power, drop and current are judged at the peak workload of the specification
(Kluang-CAF specification, Peak workload). Each sign-off run averages the
power of the workload test over the batch of 8 rows by 16 columns, from
809,840 ns to 978,516 ns of the run (168.7 us), with all four slices
correlating and the channelizer running at 150 MHz. The window is that of
2.1. The corner is typical (1.20 V, 25 C) in ``func``, and the activity comes
from a simulation without cell delays. The top's figure counts each slice at
the slice's own 23.12 mW.

==========  ==========  ===================================  ===
level       power (mW)  of which                             run
==========  ==========  ===================================  ===
caf_slice   23.12       clock network 4.21                   S
kluang_caf  117.61      macros 94.95, the slices included    T
==========  ==========  ===================================  ===

The top takes 0.60 mW less than in 2.2 (118.21 mW), and the slice is
unchanged. Without cell delays a net changes at most once a cycle, so glitches
are not charged, and the specification's power goal is judged this way, at
zero delay. Pass 12 of the workload (1,040 cycles) was replayed into the
routed top and into a slice with the typical corner's cell delays and without
them. The figures are OpenROAD's, which the sign-off power check runs, and
the glitch share is the part of the timed power that the delays add (run W):

==========================  ===============  ==========  ============
part                        zero delay (mW)  timed (mW)  glitch share
==========================  ===============  ==========  ============
top's own logic             25.371           39.008      35.0%
one slice                   23.233           31.489      26.2%
whole block                 118.303          164.964     28.3%
==========================  ===============  ==========  ============

The whole block is the top's own logic and four slices. With delays it takes
165.0 mW, above the specification's goal of 140.0 mW, so supply planning
should use the timed figure. Of the 13.64 mW that the delays add to the
top's own logic, 13.57 mW lie in the channelizer, and of the slice's
8.26 mW, 6.94 mW in its lanes. The router's timer reads the whole block at
104.0 mW without and 142.9 mW with delays (27.2%). Without delays the pass
lies within 0.7 mW of the sign-off's batch figure.

IR drop
~~~~~~~

Static drop scales with the current, so at 1.25 times the power both drops
grow by a quarter. A slice's drop is read from its own feed points and the
top's up to the slices' pins, so a cell in a slice sees the sum of both. The
specification gives each level a share of the 2% limit at 1.25 times peak.

==========  ====  ==========  ===========  =============  ==============  ====
level       rail  drop at 1x  share at 1x  drop at 1.25x  share at 1.25x  run
==========  ====  ==========  ===========  =============  ==============  ====
caf_slice   VDD   0.0757%     0.6%         0.0946%        0.75%           S
caf_slice   VSS   0.0817%     0.6%         0.1021%        0.75%           S
kluang_caf  VDD   0.3083%     1.0%         0.3854%        1.25%           T
kluang_caf  VSS   0.2598%     1.0%         0.3248%        1.25%           T
both        VDD   0.3840%     none         0.4800%        2%              S, T
both        VSS   0.3415%     none         0.4269%        2%              S, T
==========  ====  ==========  ===========  =============  ==============  ====

VDD is the worse rail of both levels together. The top's worst VDD drop is
reported at ``u_slice0``. The sum takes the worst points of both levels as
one, so it bounds the drop at any single cell.

Electromigration
~~~~~~~~~~~~~~~~

Every supply wire and via of each level is held, at 1.25 times the peak
workload's current, to 35% of the average DC current density of the
technology LEF (per um of width for a wire, per cut for a via, for example
1 mA/um on Metal1). The worst use of the limit is 17.6% at the top, on a VDD
Metal1 rail under the north edge at (1,603.13, 1,270.08) um, and 17.6% in
the slice, on a VSS Metal1 rail, against the specification's bound of 35%
(run C). The TopMetal1 VDD pin of ``u_slice1`` beside the south tap at
x = 1,128.10 um uses 14.3%, and the worst TopVia2 array at the top, with six
cuts beside the same tap, 6.7%. The worst TopMetal2 wire is a VDD strap
beside the south tap at x = 2,632.22 um, at 10.3%. The LEF names no
temperature for its limits, so the margin at 125 C is not checked beyond
that bound.

Layers
------

==========  ===========================  ==================================  ===
level       signal routing               supply grid                         run
==========  ===========================  ==================================  ===
caf_slice   Metal2 to TopMetal1          Metal1 rails, Metal5 over the       S
                                         SRAMs, TopMetal1 straps
kluang_caf  Metal2 to TopMetal1          Metal1 rails, Metal5 over the       T
                                         SRAMs, TopMetal1, TopMetal2
==========  ===========================  ==================================  ===

No signal uses TopMetal2, and the slice has no TopMetal2 at all (run C).
TopMetal2 at the top carries power only, with lines at least 5.00 um apart
beside wide lines, so the TM2.bR spacing rule holds (run C).

The trunk of every clock tree, from the port down to the nets that feed the
leaf drivers, is routed at twice the minimum width and spacing, and it may
run at the default width for at most 2 um where it enters a load pin
(Kluang-CAF specification, Clock trees). Every trunk wire of both levels
holds the rule. The longest taper is 1.67 um over 113 trunk nets in the
slice and 1.98 um over 487 trunk nets at the top (run C). The top's route
stage widens the tapers once more after its hold repair. Where the router's
checker objects to a widened pin, 0.5 um next to that pin stays at the
default width. A trunk run at full width closer to a supply shape than the
rule's spacing is routed again on its own, clear of that shape, and then
widened. At the top this moved ``clknet_4_1_0_clk_core`` away from the
Metal5 of a supply via stack, where its run had ended 0.416 um from it
against the rule's 0.42 um, and the nearest Metal5 neighbour of a trunk is
now 0.420 um away (runs L and C).

Neither level carries metal fill, and chip integration must fill the block
with the chip. The kit's density rules then fail the minimums below and pass
every maximum, while the minimums of GatPoly and of Activ and Metal1 in
800 um windows pass (run D). The rules were not run on the 2.3 top, so the
top's column is that of the 2.2 top:

==============================  ==============  ==============  =======
rule                            caf_slice       kluang_caf      minimum
==============================  ==============  ==============  =======
Activ, whole die (AFil.g)       34.97%          33.85%          35%
Metal1, whole die (M1.j)        28.49%          27.99%          35%
Metal2 (M2.j)                   15.11%          14.73%          35%
Metal3 (M3.j)                   17.32%          18.50%          35%
Metal4 (M4.j)                   17.82%          17.05%          35%
Metal5 (M5.j)                   10.56%          12.83%          35%
TopMetal1 (TM1.c)               9.47%           9.91%           25%
TopMetal2 (TM2.c)               0.00%, none     pass            25%
Metal2 to Metal5 in 800 um      3 windows a     26 or 27        25%
windows (M2Fil.h to M5Fil.h)    layer, worst    windows a
                                10.23%          layer, worst
                                (Metal5)        8.83% (Metal5)
==============================  ==============  ==============  =======

The slice's Activ falls just under its minimum, where 2.1's passed. The
sign-off timing carries no fill, so the fill's coupling on the block's nets
is not in the timing figures.

Spare cells
-----------

Each level carries spare cells for functional changes in metal alone. They
stand in clusters on a square grid over the level's logic area, which is the
core less the SRAMs, the slices and their halos, so the top's clusters lie in
the north strip and none over a slice. A grid point inside an SRAM or its
halo gets no cluster. The clusters are placed and fixed before global
placement, and the placer works around them. The flip-flops' ``D`` and
``CLK`` are tied low and their ``RESET_B`` high, so that they hold 0, and
every gate input is tied low. Outputs are open. A tie cell drives at most
eight pins, the kit's fanout limit, so each cluster has three
``sg13g2_tielo`` and one ``sg13g2_tiehi``. Spares are kept from repair and
buffering, and they are on no scan chain.

==========  ===============================================  ========  =====  =====  =========  =====  =====  ====
level       cells of one cluster                             clusters  cells  share  area       pitch  reach  run
                                                                                     (um2)      (um)   (um)
==========  ===============================================  ========  =====  =====  =========  =====  =====  ====
caf_slice   2 ``inv_2``, ``buf_2``, 2 ``nand2_1``,           26        338    2.15%  4,010      170    167.6  L
            ``nor2_1``, ``a21oi_1``, ``mux2_1``,
            ``dfrbp_1``, 3 ``tielo``, ``tiehi``
kluang_caf  2 ``inv_2``, 2 ``buf_2``, 2 ``nand2_1``,         29        464    2.08%  6,472      224    223.8  L
            2 ``nor2_1``, ``a21oi_1``, ``mux2_1``,
            2 ``dfrbp_1``, 3 ``tielo``, ``tiehi``
==========  ===============================================  ========  =====  =====  =========  =====  =====  ====

The share is of the level's synthesized cells (15,740 and 22,265, runs S and
T). The pitches are the placement scripts' settings. In the slice the 170 um
pitch gives a grid of 6 by 6 points, 26 of them clear of the SRAMs and their
halos. At the top the 224 um pitch gives a grid of 17 by 2 points over the
strip, 29 of them clear of the SRAMs and their halos. Both shares lie near the
specification's figure of about 2%. The reach is the longest Manhattan
distance from a row of the logic area to the centre of the nearest cluster,
sampled every 10 um along every fourth row, as the flow prints it in its
placement log (run L). In the slice the farthest point is at (451.44, 440.37)
um. At the top it lies under the north edge at (2,620.32, 1,268.19) um, just
east of the halo of ``u_map0`` in the gap between the map SRAMs, because the
grid's upper line gets no cluster over the map and history SRAMs.

A spare cell is named ``spare_C_N``, cluster ``C`` and cell ``N`` in the
order of the table, ties last, and its tie nets ``spare_tie_C_N``. The lists
``doc/spares/caf_slice.csv`` and ``doc/spares/kluang_caf.csv`` give every
spare cell with its cell, the lower left corner of its place in um and its
orientation. ``make spare-lists`` writes them from the final DEFs. The top's
464 spares stand where they stood in 2.2, and in Release 2.3 no spare is
wired in (run P).

A metal-only change uses the spares as follows:

#. Pick the cluster nearest the logic to change from the level's list.
#. Disconnect the inputs to be used from their tie net, and connect them and
   the spare's output to the design's nets. A spare flip-flop takes its
   ``CLK`` from the nearest leaf net of its clock tree (``clknet_leaf_*``) and
   its ``RESET_B`` from its domain's reset tree. The tie cells stay and hold
   the inputs left unused.
#. Reroute only the changed nets on the final database: incremental global
   routing, the old wires of each changed net removed, then detailed routing.
   No cell is added, moved or resized, so the base layers stay as they are.
#. Sign the level off again with ``[frozen]`` keeping ``base_layers`` against
   the previous final layout.

A change in the slice is a change of all four copies, since they share one
layout.

``make spare-trial`` makes such a change on a copy of each final level, with
an inverter's input moved from its tie to a design net, and judges it by the
sign-off command's ``frozen``, routing and antenna checks. In the slice it
moved input A of ``spare_12_0`` from its tie net to the net of the nearest
cell input, 5.22 um away, and at the top input A of ``spare_9_0``, 4.26 um
away, and rerouted those nets. The base layers kept 0 changes, and routing
and antenna were clean at both levels (run P).

The spares' pins are on Metal1, so a change touches Metal1 and Via1 at least.
Signal routing of both levels uses Metal2 to TopMetal1. Metal1 carries no
signal wire, only pins and rails, and TopMetal1 little: 7.2 mm in the slice
and 21.4 mm at the top, against 210 to 959 mm on each of Metal2 to Metal5
(runs S and T), so a long connection goes on TopMetal1 between its supply
straps. TopMetal2 belongs to the top's supply and takes no signal. A spare
flip-flop wired in by a change is on no scan chain, and the own scan check
passes one only when ``doc/spares/wired_flops.txt`` lists it.

Limitations and open items
--------------------------

Both levels end their release sign-off in SIGNOFF PASS, the slice with 30
checks passed and the top with 31 (run R). The project's 17 own checks pass,
and so do its own simulation checks, the collide margin and the bench runs
added for 2.3 among them (runs C and M). What stays open at 2.3 is below, each
item with the reason it is left.

============================  ==================================================  =======
item                          figure                                              run
============================  ==================================================  =======
block power with delays       with the typical corner's cell delays the whole     W
                              block (the top's own logic and four slices) takes
                              165.0 mW in a pass of the workload, against
                              118.3 mW without them, so it stands above the
                              specification's goal of 140.0 mW, which is judged
                              at zero delay. Supply planning should use the
                              timed figure. Drop and current density were judged
                              at 1.25 times the zero-delay power only, and
                              neither was run at the timed power, 1.39 times it.
                              The extra power lies mostly in the channelizer and
                              in the slices' lanes
registers behind closed       the 2.1 power table gave 4.32 mW to registers       none
gates                         behind gates of 10% duty or less whose ``D``
                              inputs still toggle, the largest ``u_result_hold``
                              and the CIC's comb stages (run record Power table
                              of Release 2.1 for 2.2). Holding those inputs
                              still was not among the levers of 2.2's plan, nor
                              among the mends of 2.3, and it is left for a later
                              release
testbench run time            the twelve runs' CPU times summed to 62.1 s         S, T
                              (slice) and 60.3 s (top) in the sign-off runs of
                              2.3, against the sign-off command's guidance of
                              40 s, beyond which the gate-level and mutant runs
                              slow down (58.9 and 63.7 s in 2.2). The clock
                              gates of 2.2 add to the simulator's handling of
                              the design's clock gates, so no margin under 40 s
                              is kept without a change to the RTL
flow against sign-off         at the top's 20 worst setup endpoints at the slow   Q
                              corner the flow's timer reads 0.051 to 0.125 ns
                              less slack than the sign-off in ``func`` and
                              ``bist``, every one beyond the compare's 0.05 ns,
                              as in 2.2 (0.065 to 0.096 ns). The flow's repair
                              and the flattened timing therefore work to a
                              pessimistic figure. The sign-off's figures are the
                              block's, and the cause of the difference was not
                              traced
crowding of the strip         962 gcell edges over their adjusted capacity at     L, T
                              placement, 1,813 at global routing and 2,863 after
                              the routing repair, every one with free tracks
                              (1,097, 1,932 and 1,960 in 2.2). Of the 750 edges
                              that the placement report lists, 621 lie between
                              x = 1,750 and 2,500 um, where the wires to the
                              result path enter the strip under and beside
                              ``u_map0``. The router completes the top with no
                              violation, but a change that adds wires there has
                              little room
strip fill                    the placed cells fill 54.91% of the strip outside   C
                              the SRAMs and their halos, against the
                              specification's 55%, so about 960 um2 more of
                              cells would reach the limit. The own check counts
                              102 rows needed at 55%, since it rounds up a fill
                              of 101.43 rows in a strip of 101 whole rows and
                              part of another. A change through the spare cells
                              adds no cell
metal fill                    none in either layout. The global minimums of       D
                              Activ and Metal1 to TopMetal1 fail, the slice's
                              Activ among them, and every maximum passes. These
                              figures are of the 2.2 layouts, and the density
                              rules were not run on the 2.3 top. Chip
                              integration must fill the block, and the timing
                              has no fill parasitics
DRC rule set                  the release runs ran 590 rules of the kit's deck,   S, T, E
                              since the sign-off command leaves the kit's extra
                              rules out of a release of over 10,000 cells. With
                              them the deck ran clean on the 2.3 top's layout
                              and, with 862 rules, on the slice's
antenna, stricter deck        the sign-off command's stricter antenna deck gave   A
                              no marker in its 31 rule categories on the 2.2
                              top's GDS with the slices merged, run by hand, not
                              from make. It was not run on the 2.3 top
supply netlist LVS            ``make handoff-lvs`` matched each level's supply    none
                              netlist view with its hand-off GDS for 2.2 (run
                              record LVS of the hand-off supply netlists, 2.2).
                              The slice's views are those of 2.2, and the top's
                              new views were not compared
unit cell budgets             eight units stand over their budgets of the         K
                              specification, while the top is 1,549 cells under
                              the budgets' total of 23,814. They are the
                              top-level glue (534 against 290), ``batch_seq``
                              (1,499 against 1,150), ``mbist_ctrl`` (1,506
                              against 1,450), ``power_calc`` (943 against 900),
                              ``chan_mixer`` (3,133 against 3,100), the reset
                              and synchronizer wrappers (25 against 14),
                              ``adc_cdc`` (501 against 500) and ``chan_out``
                              (201 against 200)
RTL proof                     226 of 6,237 compare points of the slice and 73 of  S, T
                              16,211 of the top rest on 20,000 random cycles in
                              the sign-off's rtl check. In the slice they are
                              bits of the lanes' and the rotator's registered
                              sums, and at the top 27 bits of the FIR's
                              products, 28 of the mixer's outputs, 8 of the
                              power unit's product and 10 of the batch
                              sequencer's ``pass_freq``. The slice's count
                              changes between runs on the same netlist, 209 in
                              an earlier run
mutant survivors              both draws pass, with 26 of 30 and 15 of 20 caught  S, T
                              in the slice and 26 of 30 (one more proved
                              equivalent) and 17 of 20 at the top. One survivor
                              is of a kind new in 2.3, the scan path of the ADC
                              half's crossing reset with ``rst_adc_n`` stuck
                              inactive (``u_channelizer.u_adc_reset``), which
                              matters only with ``test_mode`` at 1. The slice's
                              survivors include its BIST run selection
                              (``u_bist.selected[0]``) stuck at 1, which matters
                              only when an SRAM fails, and a slice's
                              ``cfg_we_q`` stuck at 1, which repeats a write
                              with the value already held
collide run margin            the bench's collide run keeps 63 cycles before and  M
                              21 after the end of a run at 6.666 ns, and 58 and
                              9 at 8.333 ns. The bench passes a copy of the RTL
                              whose ``RUN_BUSY`` falls 88 cycles early at 8.333
                              ns, which only the collide monitor catches (run
                              record Collide margin of the 2.2 RTL)
map drain                     a drain that skips its wait for ``map_busy``        S, T
                              survives every bench run, because the last map
                              write lands one cycle before the swap
abort at gate level           the abort run covers an abort of armed slices       M
                              only, and it passes a slice that goes idle early
abort windows                 the bench's aborts after CAPTURE reach core cycles  S, T, M
                              9 to 16 after it, the earliest that a bus write
                              can reach at 6.666 ns, and no run aborts slices
                              that are being configured
crossing alignment            the align run covers five sample offsets of a       S, T
                              transfer between clocks, not every cycle
resets from a random start    run on the netlists only, from three random starts  S, T, M
                              and all ones in the sign-off gate runs and from
                              all-X in the reset check
noise on a reset net          the route stage's repair reports that switching     L
                              neighbours could move
                              ``u_channelizer_u_flush_reset__07__tree_010922``,
                              ahead of reset pins, by 0.64 of the supply (0.70
                              on another tree of the same reset in 2.2).
                              Neither the sign-off nor the own checks analyse
                              noise, so it is not checked
EM at temperature             the LEF's limits name no temperature                C
============================  ==================================================  =======

The netlist simulations of the sign-off and the own checks carry no delays,
and they cover no scan capture cycle, no single MBIST engine started alone and
no reset applied alone on the netlist. SRAM faults are run one at a time, as
stuck pins of the macros. The testbench runs each reset alone and the MBIST
selections on the RTL.

Sources
-------

Run R is the release build of commit 4508fab, made from a clean clone with an
empty build folder and an empty HOME. Runs S, T, C, M, F, L, H, P, K and Q are
parts of it. Runs E and W are of layouts equal to its own, runs D and A are of
the 2.2 layouts and were not repeated, and run B compares its top with a build
of commit 6224167.

The slice is that of 2.2 byte for byte, so a figure given for the slice alone
is that of the 2.2 release build of commit 2e167d7 and its run of the same
letter, as the 2.2 edition of these notes lists them. Runs S, C, H, K, P and Q
of 2.3 repeat the slice's sign-off, own checks, timing views, BIST reads,
spare list and path classes and give the same figures. The testbench's run
time is the exception, since the bench was changed for 2.3, and its row under
Limitations and open items gives the 2.3 figure.

=====  =======================================================================
run    source
=====  =======================================================================
R      ``git checkout 4508fab && make signoff SIGNOFF_RUN_FLAGS=--release`` in
       a clean clone with an empty build folder and an empty HOME, followed in
       the same clone by ``make handoff``, ``make handoff-wrapper``,
       ``make handoff-sums``, ``make reports``, ``make pictures``,
       ``make congestion-map``, ``make spare-lists``, ``make path-classes``,
       ``make bist-read-timing``, ``make endpoint-compare`` and
       ``make spare-trial``. The release verdicts of both levels
S      the slice's whole sign-off run
       (``signoff run signoff/caf_slice.toml --release`` inside the
       ``make signoff`` of run R, build/signoff/caf_slice), SIGNOFF PASS with
       30 checks passed
T      the top's whole sign-off run
       (``signoff run signoff/kluang_caf.toml --release`` in the same
       ``make signoff``, build/signoff/kluang_caf), SIGNOFF PASS with 31
       checks passed
C      ``make own-checks`` in the same ``make signoff`` (build/checks), 17 run
       and passing
M      ``make own-sim-checks`` in the same ``make signoff`` on the final
       netlists of both levels (build/simchecks), the collide margin and the
       added bench runs included
F      ``make mbist-faults``, part of ``make own-sim-checks``, on the same
       netlists (build/simchecks/mbist-faults)
L      the layout flow's stage logs, final DEFs and netlists of the same
       ``make signoff`` (build/LEVEL)
H      ``make handoff`` and ``make handoff-wrapper`` on the same layouts
       (build/handoff)
P      ``make spare-lists`` and ``make spare-trial`` on the same layouts
       (doc/spares, build/spare_trial)
K      ``make bist-read-timing`` on the same layouts (build/bist_timing), and
       the top's synthesized cells by unit from ``scripts/unit_cells.py``, run
       as ``make unit-cells`` runs it on run R's synthesized netlist
Q      ``make path-classes`` at placement, after clock tree synthesis and on
       the final layouts, and ``make endpoint-compare``, on the same layouts
       (build/paths, build/endpoint_compare)
D      ``make density`` on the final GDS files of the 2.2 release build (its
       build/density), which exits with an error because the density minimums
       fail. It was not run for 2.3
E      the sign-off command's drc check without ``--release``, which takes in
       the kit's extra rules. For the top it ran in a record run of the top's
       sign-off (``--record``) on the layout of the 6224167 build of run B,
       equal to run R's, and its drc item passed there, while that run failed
       on the bench checks of the checkout it ran from. For the slice it is
       the ``--only drc`` run of 2.2 on the same slice layout
A      the stricter antenna deck of the sign-off command's notes, run by hand
       on the 2.2 release build's top GDS. It was not run for 2.3
W      pass 12 of the workload (1,040 cycles) replayed once with the typical
       corner's SDF and once without delays, each replay checked against the
       RTL run and powered on the typical parasitics: slice 0's ports into the
       routed slice by ``make timed-power``, and the top's ports into the
       routed top by ``make timed-power-top``, both on the layouts of the
       6224167 build of run B, equal to run R's. The release build did not
       repeat them
B      a build of commit 6224167 on the same machine, whose top synthesis,
       stage, final and SPEF files were compared file by file with run R's. No
       second clean build of 4508fab was made
=====  =======================================================================

The report excerpts (Timing of both levels, Static IR drop, Supply current
density, Power by group, and Scan, MBIST, reset, abort and power shift
simulations) are generated from runs S, T, C and M by ``make reports``. At
4508fab that target stops with a usage error, because the report script does
not take the two bench checks that ``make own-sim-checks`` added for 2.3. It
ran again in the same clone with the report target of 96d68bb, which leaves
them out. The excerpts' heading reads "working tree with uncommitted
changes", because the hand-off checksums, the layout picture and that target
had changed in the clone.
