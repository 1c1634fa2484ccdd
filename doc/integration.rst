Kluang-CAF integration notes
============================

``kluang_caf`` is delivered as a hard block in IHP SG13G2 with four copies of
the hardened correlator slice ``caf_slice`` inside it. The chip sees only the
top's ports, supply taps and outline. The slice is described here where its
figures add to the top's, as for supply drop and clock insertion. Ports and
registers are in the interface document (Kluang-CAF interface), and the
function is in the specification (Kluang-CAF specification).

The deliverable is Release 1.2, which adds a capture abort to Release 1.1
by a change in metal alone. What it changes for a chip team is under Release
1.2 below. The other figures are taken from the layouts and sources of
commit a720d99, which is Release 1.1 and which its release build rebuilt byte
for byte from a clean clone. The change leaves them as they were, as the
Release 1.2 section and its record show. Each figure names its run in the
run column of its table or in parentheses, and the runs are listed under
Sources.

Release 1.2
-----------

``CMD`` gains bit 2, ABORT, which ends a capture in progress, for instance one
whose channelizer stopped after ``CTRL.CHAN_EN`` was cleared or the ADC clock
was lost. Before it, such a capture stayed busy until the channelizer ran
again, and only ``rst_core_n`` ended it. The interface document (Commands,
Slice behaviour, Colliding requests) gives the function and every collision.
Software that never writes bit 2 sees no change.

No port, pin, outline, supply tap or abstract changes at either level. The
slice learns of an abort through a configuration write to its address 3,
which was unused, so the slice's ports and both LEF views are those of
Release 1.1. The change uses 12 of the slice's 325 spare cells and 41 of the
top's 512, listed in ``doc/spares/`` with the net that each drives, and no
spare flip-flop, so the scan chains and their coverage are unchanged.

The masks to make anew are Metal2, Metal3, Metal4, Via1, Via2 and Via3.
Every base layer, Metal1, Metal5, TopMetal1, TopMetal2 and their vias are
unchanged, by a per-layer XOR of the merged top, slices inside, against
Release 1.1 (``make eco-masks`` at 6b5fc8a). The release record of 1.2 gives the
timing, power, drop and current figures of the changed layouts beside those
of 1.1.

Outline
-------

The slices stand in a row along the south edge of the top, all R0, at
x = 40.32, 965.28, 1,890.24 and 2,815.20 um and y = 20.16 um (run T), with
channels of 20.16 um between them (run C). A strip along the north edge holds
the rest of the top.

==========  ==========================  ==========================  ===========  ===
level       die, width x height (um)    core, width x height (um)   die (um2)    run
==========  ==========================  ==========================  ===========  ===
caf_slice   904.80 x 908.04             901.92 x 903.42             821,595      S
kluang_caf  3,760.32 x 1,327.62         3,757.44 x 1,323.00         4,992,276    T
==========  ==========================  ==========================  ===========  ===

Pin order
---------

The pins of each level are placed from the pin order file beside its
floorplan script (``flow/LEVEL/pin_order.txt``), grouped by interface and in
bit order. The tables give them as placed in the final layouts (runs S and T),
with the position of the first and the last pin centre of each group. North
pins run west to east, and west and east pins run south to north.

In the slice, a north row on Metal2 and Metal4 places two pins at every
position, the first on Metal2 and the next on Metal4, and a group goes on at
the position after the previous one. North pins of the slice lie on its top
edge (y = 908.04 um), and they skip the via stacks of the supply straps at
849.1 to 853.1 um and 858.1 to 862.1 um and the clearance of the clock from
898.02 to 901.02 um.

=====  ================  ==================  ======  ===========  ============================================
edge   layer             position (um)       pitch   interface    pins, in order
=====  ================  ==================  ======  ===========  ============================================
west   Metal3            y 728.70 to 779.10  2.52    channel      ``ch_in_data[0:19]``, ``ch_in_valid``
east   Metal3            y 728.70 to 779.10  2.52    channel      ``ch_out_data[0:19]``, ``ch_out_valid``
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

At the top every north pin is on Metal4 at the top edge (y = 1,327.62 um) and
every west pin on Metal3. Groups skip the via stacks of the supply straps, so
a group can span more than its pin count times the pitch.

=====  ======  ====================  ======  ============  ============================================
edge   layer   position (um)         pitch   interface     pins, in order
=====  ======  ====================  ======  ============  ============================================
west   Metal3  y 1,058.40 to         2.52    adc           ``adc_i[0:11]``, ``adc_q[0:11]``,
               1,118.88                                    ``adc_valid``
west   Metal3  y 1,127.70            none    clock         ``clk_adc``, 1.5 um clear on each side
west   Metal3  y 1,131.90            none    reset         ``rst_adc_n``
north  Metal4  x 1,715.52            none    clock         ``tck``, 1.5 um clear on each side
north  Metal4  x 1,718.40 to         1.92    jtag          ``trst_n``, ``tms``, ``tdi``, ``tdo``
               1,724.16
north  Metal4  x 1,726.08 to         1.92    test          ``test_mode``, ``scan_en``
               1,728.00
north  Metal4  x 1,729.92 to         1.92    scan          ``scan_in[0:22]``, ``scan_out[0:22]``
               1,824.00
north  Metal4  x 1,880.16            none    clock         ``clk_core``, 1.5 um clear on each side
north  Metal4  x 1,884.96            none    reset         ``rst_core_n``
north  Metal4  x 2,790.72            none    clock         ``clk_fab``, 1.5 um clear on each side
north  Metal4  x 2,795.52            none    reset         ``rst_fab_n``
north  Metal4  x 2,798.40 to         1.92    ahb_request   ``ahb_hsel``, ``ahb_htrans[0:1]``,
               2,934.72                                    ``ahb_hwrite``, ``ahb_hsize[0:2]``,
                                                           ``ahb_hburst[0:2]``, ``ahb_hprot[0:3]``,
                                                           ``ahb_hmastlock``, ``ahb_hready``,
                                                           ``ahb_haddr[0:15]``, ``ahb_hwdata[0:31]``
north  Metal4  x 2,936.64 to         1.92    ahb_response  ``ahb_hreadyout``, ``ahb_hresp``,
               3,009.60                                    ``ahb_hrdata[0:31]``
north  Metal4  x 3,011.52            none    interrupt     ``irq``
=====  ======  ====================  ======  ============  ============================================

Clocks
------

The four clocks are mutually asynchronous. Every crossing between them lies
inside the block, so the chip needs no phase relation between them.

========  ==========  ===============  =========  ========  ==================
clock     entry pin   position (um)    func and   shift     uncertainty,
                                       bist (ns)  (ns)      setup / hold (ns)
========  ==========  ===============  =========  ========  ==================
clk_core  north edge  x = 1,880.16     8.333      40        0.25 / 0.05
clk_fab   north edge  x = 2,790.72     16.666     40        0.5 / 0.05
clk_adc   west edge   y = 1,127.70     40.69      40        1.2 / 0.05
tck       north edge  x = 1,715.52     40         40        0.5 / 0.05
========  ==========  ===============  =========  ========  ==================

``clk_core`` lies at the centre of the north edge. Every clock path of both
levels is limited to 0.35 ns of slew in every mode. The worst as built is
0.203 ns at the top, at the input of a leaf buffer of ``clk_core``, and
0.191 ns in the slice, at the rover SRAM's clock pin, both at the slow corner
(run C).

Insertion delay runs from the clock pin to the clock pins of the registers.
At the top it is measured over the top's own registers, and in the slice
from its ``clk_core`` pin to its registers. The flow puts ``sg13g2_buf_4``
cells in front of a slice's ``clk_core`` pin until the slice's registers come
within 0.05 ns of the mean latency of the top's registers. None was needed,
as the slices' registers reach 1.918 to 1.944 ns against the top's 1.966 ns at
the slow corner after clock tree synthesis (run P).

==================  ======  ==================  =========  ===
clock               corner  insertion (ns)      skew (ns)  run
==================  ======  ==================  =========  ===
clk_core, top       slow    1.991 to 2.221      0.230      C
clk_core, top       fast    0.854 to 0.975      0.121      C
clk_fab             slow    0.522 to 0.534      0.013      C
clk_fab             fast    0.219 to 0.229      0.011      C
clk_adc             slow    0.907 to 0.935      0.027      C
clk_adc             fast    0.398 to 0.411      0.013      C
tck                 slow    0.846 to 0.858      0.011      C
tck                 fast    0.355 to 0.360      0.005      C
clk_core, slice     slow    1.175 to 1.290      0.115      V
clk_core, slice     typ     0.753 to 0.828      0.075      V
clk_core, slice     fast    0.508 to 0.556      0.048      V
==================  ======  ==================  =========  ===

The slice's figures are those of its timing views. The own skew check, on
its own extraction, reads 1.225 to 1.340 ns at the slow corner and 0.526 to
0.574 ns at the fast one (run C). At the typical corner the mean arrival at
the top's registers is 1.407 ns for ``clk_core``, 0.320 ns for ``clk_fab``,
0.633 ns for ``clk_adc`` and 0.518 ns for ``tck`` (run T). The SRAM clock
pins at the top are tapped early on purpose, at 0.624 to 1.193 ns at the slow
corner (run C). Timing of both levels flattened keeps +0.916 ns of setup at
the slow corner and +0.091 ns of hold at the fast one (run C).

Resets
------

Every reset is active low and asserted asynchronously, and each is released
through a reset synchronizer of its own domain on the second rising edge of
its clock after the pin rises. A reset must be held low for at least 200 ns
with its clock running. While a domain is in reset its port accepts nothing:
``ahb_hreadyout`` stays low, ADC samples are dropped and the TAP stays in
Test-Logic-Reset. The TAP leaves Test-Logic-Reset at the earliest on the
third rising edge of ``tck``.

==========  =========  ===============================================
reset       entry pin  effect of this reset alone
==========  =========  ===============================================
rst_core_n  north      The core and all four slices return to their
                       reset state. A batch is abandoned and no capture
                       is held, though the SRAMs keep their contents. An
                       open AHB transfer ends with ERROR, the ADC FIFO
                       drops its samples, and a running MBIST stops with
                       DONE at 0.
rst_fab_n   north      The AHB slave and its half of the crossing return
                       to reset. A transfer that has reached the core
                       may still take effect. Registers keep their
                       values and ``irq`` is low.
rst_adc_n   west       The ADC FIFO is emptied and the channelizer is
                       flushed. A capture in progress is reported as
                       failed (``STATUS.CAPTURE_ERROR``).
trst_n      north      The TAP returns to Test-Logic-Reset with IDCODE
                       selected. A running MBIST goes on and its result
                       stays readable.
==========  =========  ===============================================

Each reset pin is timed to one period of its own clock, and its release
needs no removal check at the pin.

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
registered slice port leaves 60% of the period to the top side (5.0 ns of
8.333 ns in ``func``).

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
4 k, 4 k + 1,     chains 0 to 2   526     526            M
4 k + 2           of slice k
4 k + 3           chain 3 of      527     527            M
                  slice k
16, 17, 18        top clk_core    1,200   1,200          M
19                top clk_core    1,201   1,201          M
20                top clk_fab     113     113            M
21                top clk_adc     211     211            M
22                top tck         178     177            M
================  ==============  ======  =============  ===

Chain 22 starts at the falling-edge ``tdo`` flop, which takes its bit in the
cycle in which it is driven, so it shifts in one cycle less than its flop
count.

Memory BIST
~~~~~~~~~~~

Each of the 11 SRAMs has its own March C- engine on ``clk_core``, started
through the TAP. A run waits for a batch to end and holds the channelizer and
the batch sequencer while it runs. Afterwards no capture is held and the SRAM
contents are undefined. Every scan below starts and ends in Run-Test/Idle,
and registers shift least significant bit first. A tester runs MBIST as
follows:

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
   ``clk_core`` at 120 MHz and ``tck`` at 25 MHz), and scan once more. This
   capture holds ``n`` in bits 15:12 and the signature of SRAM ``n`` in bits
   47:16.

The wait in the last step is needed because the signature of a slice SRAM
reaches the status register up to 8 ``clk_core`` cycles after the Update-DR
that sets SIG_SEL, 4 cycles after SIG_SEL itself. Two scans back to back
capture 3 ``tck`` cycles after the update, and with a fault in SRAM 7 they
read SRAM 6's signature in the place of SRAM 7's and SRAM 7's in the place of
SRAM 8's, each beside the new SIG_SEL (run F).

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

A run of all 11 SRAMs took 67.8 us with ``clk_core`` at 120 MHz and ``tck``
at 25 MHz, and DONE read 1 on the 32nd poll (run M).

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

Supply
------

The block is supplied through ten taps on TopMetal2, five for VDD and five
for VSS, each 20 um of the outermost full TopMetal2 strap. They alternate
along the north and south edges at a tenth, three tenths, a half, seven
tenths and nine tenths of the die width. The tap centres are those of the
layout of run T:

====  ===============================  =========  ===============================  =========
rail  north edge, x (um)               y (um)     south edge, x (um)               y (um)
====  ===============================  =========  ===============================  =========
VDD   376.03, 1,880.16, 3,384.29       1,319.24   1,128.10, 2,632.22               49.16
VSS   1,128.10, 2,632.22               1,297.24   376.03, 1,880.16, 3,384.29       27.16
====  ===============================  =========  ===============================  =========

TopMetal2 straps 12 um wide run in VDD and VSS pairs at a pitch of 60.48 um
across the whole die. Each slice takes its supply on its TopMetal1 straps,
which the top's TopMetal2 pairs feed through TopVia2. The slice's sign-off
run feeds it at those crossings, 180 per rail.

Power
~~~~~

Power, drop and current are judged at the peak workload of the specification
(Peak workload). Each sign-off run averages the power of the workload test
over the batch of 8 rows by 16 columns, from 810,840 ns to 1,020,631 ns of
the run (209.8 us), with all four slices correlating and the channelizer
running. The corner is typical (1.20 V, 25 C) in ``func``. The top's figure
counts each slice at the slice's own 23.15 mW.

==========  ==========  ===================================  ===
level       power (mW)  of which                             run
==========  ==========  ===================================  ===
caf_slice   23.15       clock network 4.61                   S
kluang_caf  121.53      macros 95.56, the slices included    T
==========  ==========  ===================================  ===

IR drop
~~~~~~~

Static drop scales with the current, so at 1.25 times the power both drops
grow by a quarter. A slice's drop is read from its own feed points and the
top's up to the slices' pins, so a cell in a slice sees the sum of both. The
specification gives each level a share of the 2% limit at 1.25 times peak.

==========  ====  ==========  ===========  =============  ==============  ====
level       rail  drop at 1x  share at 1x  drop at 1.25x  share at 1.25x  run
==========  ====  ==========  ===========  =============  ==============  ====
caf_slice   VDD   0.079%      0.6%         0.099%         0.75%           S
caf_slice   VSS   0.081%      0.6%         0.101%         0.75%           S
kluang_caf  VDD   0.358%      1.0%         0.448%         1.25%           T
kluang_caf  VSS   0.255%      1.0%         0.318%         1.25%           T
both        VDD   0.438%      none         0.547%         2%              S, T
both        VSS   0.335%      none         0.419%         2%              S, T
==========  ====  ==========  ===========  =============  ==============  ====

VDD is the worse rail of both levels together. The top's worst VDD drop is
reported at ``u_slice0``. The sum takes the worst points of both levels as
one, so it bounds the drop at any single cell.

Electromigration
~~~~~~~~~~~~~~~~

Every supply wire and via of each level is held, at 1.25 times the peak
workload's current, to 35% of the average DC current density of the
technology LEF (per um of width for a wire, per cut for a via, for example
1 mA/um on Metal1). The worst use of the limit is 17.2% at the top, on a
VDD Metal1 rail in the north strip, and 16.8% in the slice, on a VSS Metal1
rail, against the specification's bound of 35% (run E). The worst TopVia2
array at the top has six cuts at the south VDD tap at x = 1,128.10 um and uses
7.8%. The worst TopMetal2 wire is a VDD strap beside the south tap at
x = 2,632.22 um, at 12.5%.
The LEF names no temperature for its limits, so the margin at 125 C is not
checked beyond that bound.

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
TopMetal2 at the top carries power only, with lines at least 5 um apart
beside wide lines, so the TM2.bR spacing rule holds.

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

==========  ===============================================  ========  =====  =====  =========  =====  =====  ===
level       cells of one cluster                             clusters  cells  share  area       pitch  reach  run
                                                                                     (um2)      (um)   (um)
==========  ===============================================  ========  =====  =====  =========  =====  =====  ===
caf_slice   2 ``inv_2``, ``buf_2``, 2 ``nand2_1``,           25        325    1.99%  3,856      185    182    P
            ``nor2_1``, ``a21oi_1``, ``mux2_1``,
            ``dfrbp_1``, 3 ``tielo``, ``tiehi``
kluang_caf  2 ``inv_2``, 2 ``buf_2``, 2 ``nand2_1``,         32        512    1.98%  7,141      200    204    P
            2 ``nor2_1``, ``a21oi_1``, ``mux2_1``,
            2 ``dfrbp_1``, 3 ``tielo``, ``tiehi``
==========  ===============================================  ========  =====  =====  =========  =====  =====  ===

The share is of the level's synthesized cells (16,346 and 25,860). The reach
is the longest Manhattan distance from a row of the logic area to the
centre of the nearest cluster, sampled every 10 um along every fourth row. It
lies near the SRAMs' halos, where the grid leaves points out.

A spare cell is named ``spare_C_N``, cluster ``C`` and cell ``N`` in the
order of the table, ties last, and its tie nets ``spare_tie_C_N``. The lists
``doc/spares/caf_slice.csv`` and ``doc/spares/kluang_caf.csv`` give every
spare cell with its cell, the lower left corner of its place in um and its
orientation. ``make spare-lists`` writes them from the final DEFs.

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

``make spare-trial`` makes such a change on a copy of the final slice, with an
inverter's input moved from its tie to a design net, and judges it by the
sign-off command's ``frozen``, routing and antenna checks. It rerouted two
nets and changed no cell (run P).

The spares' pins are on Metal1, so a change touches Metal1 and Via1 at least.
Signal routing of both levels uses Metal2 to TopMetal1. Metal1 carries no
signal wire, only pins and rails, and TopMetal1 little: 5.6 mm in the slice
and 20.9 mm at the top, against 174 to 1,068 mm on each of Metal2 to Metal5
(run P), so a long connection goes on TopMetal1 between its supply straps.
TopMetal2 belongs to the top's supply and takes no signal. A spare flip-flop
wired in by a change is on no scan chain.

Limitations and open items
--------------------------

The top ends its sign-off in SIGNOFF OPEN, on its mutant draw alone, and is
therefore not signed off. The slice passes (SIGNOFF PASS).

==========================  ===============================================  =====
item                        figure                                           run
==========================  ===============================================  =====
mutant draw of the top      23 of 30 caught (76.7%) against a bar of 26      T
                            (85%), and no survivor changes a port under
                            resets of the specified length
clock trunk tapers          1 trunk net of the slice tapers to the default   C
                            width over 2.42 um at a clock gate's input,
                            and 3 of the top, the longest over 2.51 um,
                            against the specification's 2 um
top cell count              25,860 cells after synthesis against the         T
                            plan's 15,000, most of them in the channelizer
result-path logic           placed freely, not in a band under the map       T
                            SRAMs, and timed as it falls
capture abort               a capture cannot be aborted, and only            RTL
                            ``rst_core_n`` ends one that waits for the
                            channelizer
crossing alignment          the align run covers five sample offsets of a    bench
                            transfer between clocks, not every cycle
resets from a random start  run on the netlists only, from three random      T, M
                            starts and all ones in the sign-off gate runs
                            and from all-X in the reset check
EM at temperature           the LEF's limits name no temperature             E
==========================  ===============================================  =====

The tapers left narrow stand within the trunk rule's spacing of another net's
wire, except one at the top, which the router's checker refused widened.
The netlist simulations carry no delays and cover no scan capture cycle, no
single MBIST engine started alone and no reset applied alone on the netlist.
SRAM faults are run one at a time, as stuck pins of the macros.
The testbench runs each reset alone and the MBIST selections on the RTL.

Sources
-------

Every run below is of the layouts and sources of commit a720d99, except the
trial change of run P, which was made on the same slice layout at commit
78ce30a.

=====  ==========================================================================
run    source
=====  ==========================================================================
S      the slice's whole sign-off run (``signoff run signoff/caf_slice.toml
       --record``, build/signoff/caf_slice), SIGNOFF PASS
T      the top's whole sign-off run (``signoff run signoff/kluang_caf.toml
       --record``, build/signoff/kluang_caf), SIGNOFF OPEN on the mutant draw
V      the ``clock views`` lines of the slice's timing views, written from the
       final slice
C      ``make own-checks`` on the same layouts (build/checks), but for EM
E      the own EM check of each level on the ir folder of run S or T
M      ``make own-sim-checks`` on the final netlists of both levels
       (build/simchecks)
F      ``make mbist-faults``, part of ``make own-sim-checks``, on the same
       netlists (build/simchecks/mbist-faults), recorded in the run record
       MBIST fault runs on the final netlists
P      the placement and routing logs of the layouts with spare cells and the
       spare lists written from them, as the run record Spare cells gives
RTL    the frozen RTL, as the specification describes it
bench  the testbench's align run
=====  ==========================================================================

The report excerpts (Timing of both levels, Static IR drop, Supply current
density, Power by group, and Scan, MBIST and reset simulations) are
generated from runs S, T, E and M by ``make reports``.
