Kluang-CAF integration notes
============================

``kluang_caf`` is delivered as a hard block in IHP SG13G2 with four copies of
the hardened correlator slice ``caf_slice`` inside it. The chip sees only the
top's ports, supply taps and outline. The slice is described here where its
figures add to the top's, as for supply drop and clock insertion. Ports and
registers are in the interface document (Kluang-CAF interface), and the
function is in the specification (Kluang-CAF specification).

Each figure names its run in the run column of its table or in parentheses,
and the runs are listed under Sources. The figures will be refreshed from
the release runs.

Outline
-------

The slices stand in a row along the south edge of the top, all R0, at
x = 40.32, 965.28, 1,890.24 and 2,815.20 um and y = 20.16 um (run T), with
channels of 20.16 um between them (run C). A strip along the north edge holds the
rest of the top.

==========  ==========================  ==========================  ===========  ===
level       die, width x height (um)    core, width x height (um)   die (um2)    run
==========  ==========================  ==========================  ===========  ===
caf_slice   904.80 x 908.04             901.92 x 903.42             821,595      S
kluang_caf  3,760.32 x 1,327.62         3,757.44 x 1,323.00         4,992,276    T
==========  ==========================  ==========================  ===========  ===

Pin order
---------

The pin order of each level is tabled here from the pin order files beside
its floorplan script (``flow/LEVEL/floorplan.tcl``), and the table is added
with those files.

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

The pin positions are those of the layout of run T. The clock pins are on
Metal4 on the north edge and on Metal3 on the west edge, and ``clk_core``
lies at the centre of the north edge.

Insertion delay runs from the clock pin to the clock pins of the registers.
At the top it is measured over the top's own registers, and in the slice
from its ``clk_core`` pin to its registers.

==================  ======  ==================  =========  ===
clock               corner  insertion (ns)      skew (ns)  run
==================  ======  ==================  =========  ===
clk_core, top       slow    2.118 to 2.456      0.338      C
clk_core, top       fast    0.906 to 1.032      0.126      C
clk_fab             slow    0.576 to 0.602      0.027      C
clk_fab             fast    0.245 to 0.249      0.004      C
clk_adc             slow    0.915 to 0.936      0.021      C
clk_adc             fast    0.402 to 0.412      0.010      C
tck                 slow    0.639 to 0.653      0.014      C
tck                 fast    0.289 to 0.295      0.006      C
clk_core, slice     slow    1.101 to 1.224      0.122      V
clk_core, slice     typ     0.701 to 0.776      0.076      V
clk_core, slice     fast    0.473 to 0.518      0.045      V
==================  ======  ==================  =========  ===

At the typical corner the mean arrival at the top's registers is 1.477 ns
for ``clk_core``, 0.352 ns for ``clk_fab``, 0.629 ns for ``clk_adc`` and
0.469 ns for ``tck`` (run T). The SRAM clock pins at the top are tapped
early on purpose, at 0.841 to 1.433 ns at the slow corner (run C). The top's
``clk_core`` tree is balanced against the slices' own tree, and timing of
both levels flattened keeps +1.052 ns of setup at the slow corner and
+0.093 ns of hold at the fast one (run C).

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
contents are undefined. A tester reads the result as follows:

#. Load MBIST (``1000``) into the instruction register.
#. Scan the MBIST register with START (bit 0) at 1 and SELECT (bits 11:1)
   naming the SRAMs to test, ``0x7FF`` for all of them.
#. Scan it again with START at 0 until DONE (bit 0 on capture) reads 1. The
   FAIL bits 11:1 then name each SRAM that failed.
#. For each SRAM, scan twice with its number in SIG_SEL (bits 15:12). The
   second capture returns SIG_SEL in bits 15:12 and the signature of that
   SRAM in bits 47:16. The first capture can still show the previous
   signature, because the status crosses to ``tck`` through synchronizers.

The FAIL bits decide pass or fail. The signature is a 32-bit MISR
(``x^32 + x^22 + x^2 + x + 1``, from 0 at each run) over the read data in
March order. Every word read in March C- is all zeros or all ones, so a good
SRAM of each size has one signature:

========  ==========  ==============  ===
SRAM      size        signature       run
========  ==========  ==============  ===
0         256 x 32    ``0x0C49622D``  M
1, 2      512 x 32    ``0x4019E836``  M
3 to 10   256 x 64    ``0x4019E836``  M
========  ==========  ==============  ===

A run of all 11 SRAMs took 67.8 us with ``clk_core`` at 120 MHz and ``tck``
at 25 MHz, and DONE read 1 on the 32nd poll (run M).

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
VDD   376.03, 1,880.16, 3,384.29       1,310.24   1,128.10, 2,632.22               40.16
VSS   1,128.10, 2,632.22               1,294.24   376.03, 1,880.16, 3,384.29       24.16
====  ===============================  =========  ===============================  =========

TopMetal2 straps 6 um wide run in VDD and VSS pairs at a pitch of 60.48 um
across the whole die. Each slice takes its supply on its TopMetal1 straps,
which the top's TopMetal2 pairs feed through TopVia2.

Power
~~~~~

The power is the sign-off run's, on the workload test at the typical corner
(1.20 V, 25 C) in ``func``, averaged over the whole 1,101.3 us run. The
top's figure counts each slice at the slice's own 7.89 mW.

==========  ==========  ===================================  ===
level       power (mW)  of which                             run
==========  ==========  ===================================  ===
caf_slice   7.89        clock network 2.13                   S
kluang_caf  60.12       macros 34.45, the slices included    T
==========  ==========  ===================================  ===

IR drop
~~~~~~~

Static drop scales with the current, so at 1.25 times the power both drops
grow by a quarter. A slice's drop is read from its own pins and the top's up
to the slices' pins, so a cell in a slice sees the sum of both. The
specification gives each level a share of the 2% limit at 1.25 times peak.

==========  =============  ===========  =============  ==============  ====
level       drop at 1x     share at 1x  drop at 1.25x  share at 1.25x  run
==========  =============  ===========  =============  ==============  ====
caf_slice   0.067% (VDD)   0.6%         0.083%         0.75%           S
kluang_caf  0.346% (VSS)   1.0%         0.432%         1.25%           T
both        0.410% (VSS)   none         0.513%         2%              S, T
==========  =============  ===========  =============  ==============  ====

The top's VDD drop is 0.282% and the slice's VSS drop 0.065%, so VSS is the
worse rail of both levels together.

Electromigration
~~~~~~~~~~~~~~~~

Every supply wire and via of each level is held, at 1.25 times the
workload's current, to 35% of the average DC current density of the
technology LEF (per um of width for a wire, per cut for a via, for example
1 mA/um on Metal1). The worst use of the limit is 18.9% at the top (a VSS
Metal1 rail) and 10.6% in the slice (a VSS Metal1 rail), against the
specification's bound of 35% (runs E and C). The worst via at the top is a
TopVia2 stack at a south VDD tap at 11.7%. The LEF names no temperature for
its limits, so the margin at 125 C is not checked beyond that bound.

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

Limitations and open items
--------------------------

The top ends its sign-off in SIGNOFF OPEN and is therefore not signed off.
The slice passes (SIGNOFF PASS).

==========================  ===============================================  =====
item                        figure                                           run
==========================  ===============================================  =====
mutant draw of the top      23 of 30 caught (76.7%) against a bar of 26      T
                            (85%), and no survivor changes a port under
                            resets of the specified length
clock trunk taper           one net of each level tapers to the default      C
                            width over 4.45 um at a leaf buffer input,
                            against 2 um
top cell count              26,039 cells after synthesis against the         T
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
power window                the whole workload run, not a peak window        T
EM at temperature           the LEF's limits name no temperature             E
==========================  ===============================================  =====

The netlist simulations carry no delays and cover no scan capture cycle, no
single MBIST engine started alone and no reset applied alone on the netlist.
The testbench runs each reset alone and the MBIST selections on the RTL.

Sources
-------

Every run below is of the layouts built at commit 962b800.

=====  ==========================================================================
run    source
=====  ==========================================================================
S      the slice's whole sign-off run (``signoff run signoff/caf_slice.toml
       --record``, build/signoff/caf_slice), recorded at 6c86b1f
T      the top's whole sign-off run (``signoff run signoff/kluang_caf.toml
       --record``, build/signoff/kluang_caf), at dfb59e6
V      the ``clock views`` lines of the slice's timing views, written from the
       final slice
C      ``make own-checks`` on the same layouts (build/checks)
E      the top's own EM check, rerun at 3f45aa2 on the ir folder of run T
M      ``make own-sim-checks`` on the final netlists of both levels
       (build/simchecks)
RTL    the frozen RTL, as the specification describes it
bench  the testbench's align run
=====  ==========================================================================

The report excerpts (Timing of both levels, Static IR drop, Supply current
density, Power by group, and Scan, MBIST and reset simulations) are
generated from runs S, T, C, E and M by ``make reports``.
