Scan, MBIST and reset simulations on the final netlists
========================================================

``make own-sim-checks`` was run on the routed netlists of both levels
(``build/caf_slice/final.v`` and ``build/kluang_caf/final.v`` as written at
04:19), with the slice netlist in all four places at the top. Every run is
four-state and starts from all-X, with the kit's cell models, its SRAM models
(``FUNCTIONAL``) and no timing. The simulator and its options are listed in
``tools/sim.mk``. All five checks passed in 10.5 s of wall time.

Simulator choice
----------------

Both ways named in the machine notes were tried. Cells read from the Liberty
into Verilator need a clock gate model of their own and took 50 s (scan) and
98 s (MBIST) to build at the top, after which both runs passed in under a
second. The project's simulator takes the kit's own cell models, clock gate
included, runs four-state from X, and compiles and runs each check in 0.2 to
2.2 s. It was kept for all three checks. It did not lose bits behind the
clock trees, which the exact chain lengths below show.

Scan shift
----------

``tests/scan/chains.py`` follows each chain from ``scan_out`` back to
``scan_in`` through buffers, inverters and the slice blocks, and holds it to
the chain plan (4 slice chains, and 16 slice chains, 4 ``clk_core``,
1 ``clk_fab``, 1 ``clk_adc`` and 1 ``tck`` chain at the top). Every scan
flop of each level lies on a chain, and no chain is inverted. The bench
shifts four segments of 1,218 bits (top) into every chain at 40 ns with
``test_mode`` and ``scan_en`` at 1: alternating bits, a walking one, a
walking zero and a pseudo-random run, each placed differently per chain, and
compares every ``scan_out`` after exactly the traced number of cycles.

=================================  ======  ======  ============
chains                             flops   cycles  clock
=================================  ======  ======  ============
slice 0, 1, 2                      526     526     ``clk_core``
slice 3                            527     527     ``clk_core``
top 4 k + j, j of 0 to 2           526     526     ``clk_core``
top 3, 7, 11, 15                   527     527     ``clk_core``
top 16, 17, 18                     1,200   1,200   ``clk_core``
top 19                             1,201   1,201   ``clk_core``
top 20                             113     113     ``clk_fab``
top 21                             211     211     ``clk_adc``
top 22                             178     177     ``tck``
=================================  ======  ======  ============

Chain 22 starts with the falling-edge ``tdo`` flop, which takes the bit in
the same cycle as it is driven, so it shifts in one cycle less than its flop
count. The slice has 2,105 scan flops and the top 5,303 of its own.

MBIST through the TAP
---------------------

The bench resets every domain for 200 ns, reads IDCODE after reset and after
loading the instruction (``0x1CAF5001``), starts MBIST on all 11 SRAMs and
polls with ``START`` at 0. DONE came after 32 polls (67.8 us). The expected
signatures come from the specification's MISR over the March C- reads and
were also computed apart from the bench.

=========================  ============  ====  ============
SRAM                       signature     FAIL  expected
=========================  ============  ====  ============
0 ``u_fir_hist`` 256x32    0x0C49622D    0     0x0C49622D
1, 2 map 512x32            0x4019E836    0     0x4019E836
3 to 10 slice 256x64       0x4019E836    0     0x4019E836
=========================  ============  ====  ============

Reset from all-X
----------------

The clocks run from X for 100 ns, all four resets are then held low for
200 ns together, and ``ahb_hreadyout``, ``ahb_hresp``, ``irq`` and ``tdo``
are sampled on both edges of ``clk_fab`` and ``tck`` from the release on.
One read of the ID register follows after 1 us, and ``ahb_hrdata`` is checked
from then on. On the RTL and on the netlist, none of 870 samples was
unknown, and the read returned ``0x4B434146`` with OKAY after 4 wait states.
Before the resets every output of the netlist read X.

Checks seen to fail
-------------------

Each check was run once on a copy of the netlist with one fault, through the
same make targets with ``SIM_SLICE_NETLIST`` or ``SIM_TOP_NETLIST`` pointing
at the copy.

=============================================  ====================================================
fault                                          result
=============================================  ====================================================
slice chain 2 fed from ``scan_in[1]``          ``chains: chain 2 starts at scan_in[1]``, exit 2
scan enable of one slice flop tied low         ``MISMATCH chain 0 cycle 526: scan_out 1, expected 0``,
                                               ``SCAN FAIL: 1 of 4 chains``, at the top
                                               ``SCAN FAIL: 4 of 23 chains``
``u_fir_hist`` read data bit 27 stuck at 0     ``MISMATCH FAIL bits: got 0x1, expected 0x0``,
                                               ``signature of SRAM 0: got 0x5d932450``,
                                               ``MBIST FAIL: 2 mismatches``
``irq`` output buffer fed from an open net     ``UNKNOWN 0.304 us: irq = x``,
                                               ``RESET X FAIL: 870 unknown samples``
=============================================  ====================================================

Not checked
-----------

The runs carry no delays, so shift hold and MBIST timing are left to the
sign-off timing checks. Scan capture cycles, a single MBIST engine started
alone and each reset applied alone are not part of these checks. The
testbench covers the resets one at a time and MBIST selections on the RTL.
The netlists were written again twice during this work, and the checks read
whatever is in ``build/`` when they run.
