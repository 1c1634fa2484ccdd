Kluang-CAF interface
====================

This document gives what is seen at the ports and registers of ``kluang_caf``
and of the slice ``caf_slice``. The arithmetic behind the results is in the
specification (Kluang-CAF specification).

Top ports
---------

================  ===  =====  =====  =====================================
port              dir  width  edge   function
================  ===  =====  =====  =====================================
clk_adc           in   1      west   ADC sample clock, 24.576 MHz
rst_adc_n         in   1      west   ADC domain reset, active low
adc_valid         in   1      west   sample qualifier
adc_i, adc_q      in   12     west   sample, signed
clk_fab           in   1      north  AHB clock, 60 MHz
rst_fab_n         in   1      north  AHB domain reset, active low
ahb_hsel          in   1      north  AHB-Lite slave select
ahb_haddr         in   16     north  byte address
ahb_htrans        in   2      north  transfer type
ahb_hwrite        in   1      north  write
ahb_hsize         in   3      north  size, 2 (word) only
ahb_hburst        in   3      north  ignored, each beat is served alone
ahb_hprot         in   4      north  ignored
ahb_hmastlock     in   1      north  ignored
ahb_hwdata        in   32     north  write data
ahb_hready        in   1      north  bus ready
ahb_hreadyout     out  1      north  slave ready
ahb_hresp         out  1      north  0 OKAY, 1 ERROR
ahb_hrdata        out  32     north  read data
irq               out  1      north  interrupt, ``clk_fab`` domain
clk_core          in   1      north  core clock, 150 MHz
rst_core_n        in   1      north  core domain reset, active low
tck               in   1      north  test clock
trst_n            in   1      north  test reset, active low
tms, tdi          in   1      north  test mode select and data in
tdo               out  1      north  test data out
test_mode         in   1      north  1 in scan shift and capture
scan_en           in   1      north  1 to shift
scan_in           in   23     north  chain inputs
scan_out          out  23     north  chain outputs
================  ===  =====  =====  =====================================

Chains ``4 k + j`` (``k`` and ``j`` of 0 to 3) are chain ``j`` of slice ``k``.
Chains 16 to 19 are the top's ``clk_core`` chains, 20 its ``clk_fab`` chain,
21 its ``clk_adc`` chain and 22 its ``tck`` chain. Until scan insertion the
RTL ties ``scan_out`` low.

AHB-Lite slave
--------------

Only word transfers are served. A transfer with ``ahb_hsize`` other than 2 or
an address that is not word aligned, to an unmapped address, of the wrong
direction for its window (below) or refused by the core gets a two-cycle
ERROR response. Every NONSEQ or SEQ transfer has at least one wait state,
because it is carried out in the core domain. IDLE and BUSY transfers get a
zero-wait OKAY. Size, alignment, address and direction errors are answered
in the ``clk_fab`` domain without a core access.

The slave holds ``ahb_hreadyout`` low while ``rst_fab_n`` is low. It leaves
reset on the second rising edge of ``clk_fab`` after ``rst_fab_n`` rises, so
an address phase on the third edge or later is taken, and the fabric half of
the bridge to the core is up one edge later. A transfer taken before the
bridge is up, or while the core domain is in reset, waits with
``ahb_hreadyout`` low for up to seven ``clk_fab`` cycles, so that one
arriving just as either reset is released is still served, and then ends
with ERROR if the core side is still not up.

A reference write waits until its slice reports ``sts_ready``. The register
file takes its address and data in the cycle it accepts the write, so a
fabric reset after that changes neither, and the write completes.

Address map
~~~~~~~~~~~

===============  ===========  ===================================
address          access       content
===============  ===========  ===================================
0x0000 - 0x00FC  by register  control and status registers
0x2000 - 0x3FFC  write        reference of slice ``k`` at
                              ``0x2000 + 0x800 k + 4 a``, ``a`` the
                              half-word address (0 to 511)
0x4000 - 0x47FC  read         display map buffer, word ``w`` at
                              ``0x4000 + 4 w``
other            none         ERROR
===============  ===========  ===================================

A reference window read and a map window write get ERROR. A write to a
read-only register is ignored, and a read of a write-only register returns 0,
both with OKAY. Addresses in the register range that name no register read 0
and ignore writes.

Registers
~~~~~~~~~

All registers are in the ``clk_core`` domain. Reset values apply after
``rst_core_n``.

======  ===============  ======  ===========  ==============================
offset  name             access  reset        fields
======  ===============  ======  ===========  ==============================
0x00    ID               R       0x4B434146   constant
0x04    CTRL             RW      0            [0] CHAN_EN, [1] IRQ_EN
0x08    CMD              W       0            [0] CAPTURE, [1] RUN, [2] ABORT
0x0C    STATUS           R/W1C   see below    see below
0x10    CAPTURE_TIME     R       0            marked output instant
0x14    MAP_GEOMETRY     RW      0x0810       [7:0] COLS, [15:8] ROWS
0x18    DOPPLER_START    RW      0            [15:0] increment of row 0
0x1C    DOPPLER_STEP     RW      0            [15:0] increment per row
0x20    DELAY_START      RW      0            [9:0] delay of column 0
0x24    POWER_SHIFT      RW      0            [3:0]
0x28    SLICE_CHANNEL    RW      0xE4         [2s+1:2s] channel of slice s
0x2C    DECIM            RW      12           [6:0], 12 to 64
0x30    CIC_SHIFT        RW      9            [4:0]
0x34    FIR_SHIFT        RW      22           [4:0]
0x40    NCO_FREQ0..3     RW      0            32-bit increments, 4 apart
0x50    FIR_COEF0..6     RW      see below    [15:0] signed, 4 apart
0x80    PEAK_POS_s       R       0            [7:0] column, [15:8] row
0x84    PEAK_POWER_s     R       0            power of the peak cell
0x88    PEAK_OFFSET_s    R       0            [15:0] OFFSET, [16] EDGE,
                                              [17] SATURATED, [18] FLAT
0xC0    PASS_CYCLES      R       0            longest pass of the last run
0xC4    BATCH_COUNT      R       0            runs completed
======  ===============  ======  ===========  ==============================

The peak registers of slice ``s`` are at ``0x80 + 0x10 s``. ``FIR_COEF6``
resets to 16384 and the others to 0, so that after reset the FIR passes its
input scaled by 2^-8 (with ``FIR_SHIFT`` 22). Bits outside a register's
fields read 0 and are ignored on writes, so ``FIR_COEF_k`` reads back
without sign extension.

``CTRL.CHAN_EN`` rising clears the channelizer state (see the specification,
Flush), and the first ADC sample accepted after it is input sample 0.
``PASS_CYCLES`` counts from the cycle in which the batch sequencer drives
``cmd_pass`` to the first cycle in which it sees ``res_valid`` from all four
slices. The largest count of the last run is kept, in 16 bits saturating, and
it is cleared when a run is accepted. It must not exceed 1,040.

The results of a pass are collected while the next pass runs. After the last
pass the map buffers swap once its results are written, at most 298 cycles
after the sequencer sees them (106 in Release 2.0), and the peaks are then
refined. ``RUN_DONE`` is set in the cycle in which ``RUN_BUSY`` falls, so no
read of ``STATUS`` finds a run that is neither busy nor done (in Release 2.0
``RUN_BUSY`` fell one cycle earlier).

``ROWS``, ``COLS`` and ``POWER_SHIFT`` are taken when ``CMD.RUN`` is
accepted, so every cell of a map is scaled by one shift, and a write of
``POWER_SHIFT`` during a run takes effect at the next run. In Release 2.0
each result took the shift held in the cycle in which it was squared, and the
2.1 freeze read it once for each half of the result.
``DOPPLER_START``, ``DOPPLER_STEP`` and ``DELAY_START`` are read at the start
of each row. ``CAPTURE_TIME`` is loaded one cycle after the marked instant's
channel-0 word leaves and is cleared only by ``rst_core_n``. The peak
registers are loaded slice by slice during the refinement, before
``RUN_DONE`` is set.

``NCO_FREQ_c`` can be written while the channelizer runs. The mixer serves
channel ``c`` of each input sample in slot ``c``, the ``c``-th of four
consecutive ``clk_core`` cycles, and advances the phase of channel ``c`` in
the cycle after that slot by the ``NCO_FREQ_c`` held in that cycle. A write
whose new value is held by the cycle after slot ``c`` of sample ``n``
therefore gives ``phi_c`` of sample ``n + 1``. In Release 2.0 the phase was
advanced in slot ``c`` itself, one cycle earlier, so a value that arrived in
the cycle after slot ``c`` was first used one sample later.

``CIC_SHIFT``, ``FIR_SHIFT`` and ``FIR_COEF_k`` written while the channelizer
runs are used from the next cycle that reads them, so the output instant
formed across the write may mix old and new values. ``DECIM`` must be written
only while ``CHAN_EN`` is 0.

STATUS
~~~~~~

=====  ===============  ======  =========================================
bit    name             access  meaning
=====  ===============  ======  =========================================
0      CAPTURE_BUSY     R       a capture is in progress
1      CAPTURE_DONE     W1C     a capture ended well (sticky)
2      CAPTURE_ERROR    W1C     a capture was broken by an ADC flush or
                                by the channelizer's clear at
                                ``CHAN_EN`` rising
3      CAPTURE_VALID    R       a good capture is held, RUN is allowed
4      RUN_BUSY         R       a run is in progress
5      RUN_DONE         W1C     a run ended and its peaks are ready
6      FIFO_OVERFLOW    W1C     an ADC sample was dropped on a full FIFO
7      SLICE_ERROR      W1C     a slice refused a command or write
8      BIST_ACTIVE      R       MBIST is pending or running
11:9   reserved         R       0
15:12  SLICE_READY      R       slice ``s`` out of reset
16     DISPLAY          R       buffer (0 or 1) that the map window shows
=====  ===============  ======  =========================================

After ``rst_core_n``, ``STATUS`` reads 0, and ``SLICE_READY`` then rises as
each slice leaves reset (0x0000F000). ``CAPTURE_VALID`` rises with
``CAPTURE_BUSY`` falling after a good capture, and ``CAPTURE_DONE`` and
``CAPTURE_ERROR`` are set one ``clk_core`` cycle after ``CAPTURE_BUSY`` falls,
so a host that polls reads ``STATUS`` again after it sees ``CAPTURE_BUSY``
fall. ``CAPTURE_ERROR`` is thus set at the end of the capture, not at the
flush or clear that broke it. An abort before that sets no flag, also after
a flush or clear.

Display buffer ``b`` is ``u_mapb``, MBIST SRAM ``1 + b``.

``irq`` is ``IRQ_EN and (CAPTURE_DONE or CAPTURE_ERROR or RUN_DONE)``, carried
to ``clk_fab`` through a synchronizer, so it follows the bits with a delay of
up to three ``clk_fab`` cycles.

Commands
~~~~~~~~

``CMD.CAPTURE`` is refused with ERROR while a capture or run is busy, while
MBIST is active, or while ``CHAN_EN`` is 0. Otherwise it clears
``CAPTURE_VALID``, writes each slice's channel from ``SLICE_CHANNEL`` and arms
the slices. ``CMD.RUN`` is refused with ERROR while a capture or run is busy,
while MBIST is active, when ``CAPTURE_VALID`` is 0, or when ``ROWS`` or
``COLS`` is 0 or ``ROWS * COLS`` exceeds 128. A run leaves ``CAPTURE_VALID``
set, so runs can repeat on one capture. A write with both bits set is
refused. A write of 0 does nothing.

``CMD.ABORT`` ends a capture in progress, that is while ``CAPTURE_BUSY`` is 1,
whether the slices are being configured, armed or recording. It is never
refused and acts in the ``clk_core`` cycle in which the core decodes the
write, the cycle in which a ``CMD.CAPTURE`` would be accepted. From the next
cycle ``CAPTURE_BUSY`` and ``CAPTURE_VALID`` read 0, before the write's
response reaches the bus. The capture sets neither ``CAPTURE_DONE`` nor
``CAPTURE_ERROR``, also when the abort is decoded in the cycle in which the
top sees the last slice finish, so an abort raises no ``irq``. Flags that
were set before stay set until the host clears them. The host therefore
tells an abort, which sets no flag, from an ADC reset, which sets
``CAPTURE_ERROR``. The pending mark of the channel output and the marks not
yet given to channels 1 to 3 are cleared, and no mark is requested in the
abort cycle, so no marked word of the aborted capture reaches a later one.
The top writes address 3 (ABORT) to every slice 2 cycles after the decode
cycle, since the write passes the top's write stage, and every slice is idle,
``sts_armed`` and ``sts_busy`` low, 4 cycles after the decode cycle. The rover SRAMs keep what was written.

``CMD.ABORT`` while no capture is in progress does nothing and gets OKAY, so
it leaves a run and a running MBIST alone. With ``CAPTURE`` or ``RUN`` in the
same write, the abort acts as above, and the other bit is then handled as in
a write of its own in the same cycle: during a capture it is refused with
ERROR, since a capture is still busy in that cycle, and otherwise it is
accepted or refused as usual. A write of ``CAPTURE``, ``RUN`` and ``ABORT``
gets ERROR and aborts a capture in progress. After an abort the next
``CMD.CAPTURE`` is accepted at once. It writes the slice channels, and it
arms the slices only once they are idle.

Slice ports
-----------

Every slice port except clock, reset, ``test_mode``, ``scan_en`` and the scan
chains has a register on the slice side. An input is sampled into its port
register on one edge and acts on the next, and every output comes straight
from a register.

================  ===  =====  =====  =====================================
port              dir  width  edge   function
================  ===  =====  =====  =====================================
clk_core          in   1      north  core clock
rst_core_n        in   1      north  raw core reset, synchronized inside
ch_in_valid       in   1      west   channel bus in
ch_in_data        in   20     west   {channel, marker, saturated, I, Q}
ch_out_valid      out  1      east   channel bus out, two cycles later
ch_out_data       out  20     east   same heights as the west pins
cfg_we            in   1      north  configuration write
cfg_addr          in   4      north  0 CHANNEL, 1 PASS_FREQ, 2 PASS_DELAY,
                                     3 ABORT
cfg_wdata         in   32     north  [1:0], [15:0] or [9:0]
cmd_capture       in   1      north  arm a capture, one-cycle pulse
cmd_pass          in   1      north  start a pass, one-cycle pulse
cmd_bist          in   1      north  start BIST, one-cycle pulse
sts_ready         out  1      north  out of reset
sts_armed         out  1      north  armed, waiting for the marked word
sts_busy          out  1      north  capturing, in a pass or in BIST
sts_error         out  1      north  one-cycle pulse per refusal or overrun
ref_we            in   1      north  reference write
ref_addr          in   9      north  half-word address
ref_wdata         in   32     north  two samples
res_valid         out  1      north  a result is presented
res_pop           in   1      north  take the presented result
res_lane          out  3      north  lane of the presented result
res_i, res_q      out  28     north  result, signed
bist_sel          in   2      north  [0] rover SRAM, [1] reference SRAM
bist_done         out  1      north  BIST ended, until the next cmd_bist
bist_fail         out  2      north  fail bit per SRAM of the last run
bist_sig_sel      in   1      north  0 rover, 1 reference signature
bist_sig          out  32     north  selected signature
test_mode         in   1      north  scan test
scan_en           in   1      north  scan shift
scan_in           in   4      north  chain inputs
scan_out          out  4      north  chain outputs
================  ===  =====  =====  =====================================

Slice behaviour
~~~~~~~~~~~~~~~

* ``cmd_capture`` when not busy arms the slice: ``sts_armed`` rises and stays
  high until the marked word of its channel arrives. ``sts_busy`` then rises
  in the same cycle as ``sts_armed`` falls and stays high until the last
  sample is written. A second ``cmd_capture`` while armed keeps it armed.
* ``cmd_pass`` when neither busy nor armed starts a pass with the
  configuration then held. ``sts_busy`` is high from the cycle after the
  command is sampled until the results are in the result registers.
* ``cmd_bist`` when neither busy nor armed starts BIST on the SRAMs that
  ``bist_sel`` names. ``bist_done`` falls, ``sts_busy`` is high for the run,
  and ``bist_done`` rises as ``sts_busy`` falls.
* A command while busy, or ``cmd_pass`` or ``cmd_bist`` while armed, is
  refused and pulses ``sts_error``. A reference write during a pass is refused
  and pulses ``sts_error``; one at any other time is written. Configuration
  writes are always taken, and a pass uses the values held when it starts.
* At the end of a pass the lane results are loaded, ``res_valid`` rises and
  lane 0 is presented. Each ``res_pop`` sampled while ``res_valid`` is high
  presents the next lane, and after the last lane ``res_valid`` falls. The
  top pulses ``res_pop`` once per result and waits for ``res_lane`` or
  ``res_valid`` to change before the next pulse. A pass that ends while
  results are still presented overwrites them and pulses ``sts_error``.
* A configuration write to address 3 (ABORT) while the slice is armed or
  capturing ends that: ``sts_armed`` and ``sts_busy`` are low in the cycle
  after the write is sampled, as a written register would change. The rover
  SRAM keeps what was written, and a word whose fourth sample was taken before
  that cycle is still written in it. At any other time it
  does nothing, so a pass or BIST goes on. An abort and ``cmd_capture``
  sampled in the same cycle leave the slice idle. The data of the write is
  ignored.
* ``sts_ready`` is low while the slice's synchronized reset is asserted.
  Until it rises the slice ignores every command without an error pulse.
* Commands that arrive in the same cycle are taken in the order capture,
  pass, BIST. Each command that loses pulses ``sts_error``.
* A reference write during BIST is refused like one during a pass.
* A configuration write in the same cycle as ``cmd_pass`` is used by that
  pass. ``CHANNEL`` is read throughout arming and capture, so a write in the
  same cycle as ``cmd_capture`` applies to that capture.
* ``cmd_bist`` with ``bist_sel`` of 0 ends two cycles after it is sampled.
  ``bist_fail`` bits of SRAMs that were not selected read 0, and
  ``bist_sig`` of such an SRAM shows its last run's signature.

Test access port
----------------

===========  ======  ==============================================
instruction  code    data register
===========  ======  ==============================================
IDCODE       0001    32-bit identification, selected after reset
MBIST        1000    48-bit MBIST register
BYPASS       1111    1-bit bypass, capturing 0
others               bypass
===========  ======  ==============================================

The identification code is ``{4'h1, 16'hCAF5, MANUFACTURER[10:0], 1'b1}``.
``MANUFACTURER`` is a parameter of ``kluang_caf``, 0 by default, set at chip
integration. Registers shift least significant bit first.

MBIST register
~~~~~~~~~~~~~~

=======  ==================  ==================================
bits     on Update-DR        on Capture-DR
=======  ==================  ==================================
0        START               DONE
11:1     SELECT[10:0]        FAIL[10:0]
15:12    SIG_SEL             SIG_SEL in force
47:16    ignored             signature of SRAM SIG_SEL
=======  ==================  ==================================

SRAM numbers: 0 ``u_fir_hist``, 1 ``u_map0``, 2 ``u_map1``, ``3 + 2 s`` the
rover SRAM of slice ``s``, ``4 + 2 s`` its reference SRAM. Every Update-DR
sets ``SIG_SEL``. A run starts only when ``START`` is 1, on the SRAMs that
``SELECT`` names, so a host can poll with ``START`` at 0. ``DONE`` falls at
the Update-DR that requests a run, also while the run waits for a batch, and
rises when the run ends. ``FAIL`` bits of unselected SRAMs read 0. An
Update-DR with ``START`` at 1 while a run is pending or running starts nothing
but sets ``SIG_SEL``. A ``SIG_SEL`` of 11 to 15 reads a signature of 0. Every
MBIST run clears ``STATUS.CAPTURE_VALID``.

The status bits cross to ``tck`` through a synchronizer each, timed to one
``clk_core`` period. ``FAIL`` is set a ``clk_core`` cycle before ``DONE``
rises, so a capture that shows ``DONE`` at 1 also shows the ``FAIL`` bits of
that run. ``SIG_SEL`` reaches the synchronizers up to 3 ``clk_core`` cycles
after the Update-DR that sets it, the signature of a top SRAM a cycle later
and that of a slice SRAM 4 cycles later. A capture can therefore show the new
``SIG_SEL`` beside the previous signature. A signature is read by a Capture-DR
that follows the Update-DR selecting it by at least 8 ``clk_core`` periods in
Run-Test/Idle. In March C- every word read is all zeros or all ones, so the
good signature is the same for every SRAM of one size. A signature tells a
failing SRAM from a good one. The ``FAIL`` bits name the SRAM.

The instruction register and the MBIST register act on the rising edge of
``tck`` that leaves Update-IR or Update-DR. ``tdo`` is 0 outside Shift-IR and
Shift-DR, since the block has no three-state outputs.

Colliding requests
------------------

=========================================  ==================================
collision                                  outcome
=========================================  ==================================
reference write during a run (from the     ERROR, nothing written. The slice
acceptance of ``CMD.RUN`` to its end)      would refuse one during a pass too.
reference write during a capture           written
reference write and MBIST                  ERROR while MBIST is active
capture command during a run or capture    ERROR
abort during a capture                     capture ended, no flag set
abort with nothing to abort, during a run  nothing, OKAY
or during MBIST
abort and capture or run in one write      abort, then the other command as
                                           if alone (ERROR during a capture)
abort while MBIST is pending behind a      capture ended, the MBIST starts
capture
abort in the cycle the capture ends        capture ended, no flag set, no
                                           ``CAPTURE_VALID``
abort during a core reset                  ERROR, as every transfer
abort during a fabric reset                as every AHB transfer
run command without a good capture         ERROR
``POWER_SHIFT`` write during a run         written, read back at once; the
                                           run keeps the shift taken when it
                                           was accepted
host map read and ``map_writer``           none: the writer fills the other
                                           buffer
host map read and ``peak_refine`` on       both served, order free, the host
port B                                     read waits
host map read and the buffer swap          the buffer that is display when
                                           the core serves the read
AHB transfer during a core reset           ERROR
AHB transfer during a fabric reset         none is started. Where HREADY is
                                           ``ahb_hreadyout`` alone, one held
                                           through the reset is served after
                                           the release
MBIST start during a batch                 waits for the batch to end;
                                           commands get ERROR meanwhile
MBIST and channelizer                      channelizer held, then restarted
                                           (Kluang-CAF specification, Memory
                                           BIST)
JTAG and functional mode                   independent, but for MBIST
ADC reset or ``CHAN_EN`` rising during     capture failed (CAPTURE_ERROR)
a capture                                  when the flush or clear begins at
                                           least two ``clk_core`` cycles
                                           before CAPTURE_BUSY falls
W1C write in the cycle that sets its flag  the flag stays set
host map read while MBIST is active        ERROR
(``BIST_ACTIVE`` 1, pending or running)
=========================================  ==================================

A capture needs the channelizer to run until its last sample. If
``CHAN_EN`` is cleared or the ADC domain is held in reset after
``CMD.CAPTURE``, the capture stays busy until the channelizer runs again,
and then ends failed, or until the host writes ``CMD.ABORT``. A pending
MBIST waits with it. An abort there lets the pending MBIST start, with
``BIST_ACTIVE`` staying 1.

``CMD.ABORT`` was added in Release 1.2 as a change in metal alone. Release
1.1 and earlier ignore bit 2 of ``CMD`` and address 3 of the slice
configuration port.
