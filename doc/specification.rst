Kluang-CAF specification
========================

Kluang-CAF is the broadcast-signal correlator of an opportunistic positioning
receiver. It channelizes a 24.576 MS/s complex ADC stream into four narrow
channels, records a 1,024-sample rover snapshot of each, correlates every
snapshot against a reference capture from a fixed station over a grid of
Doppler and delay bins, and reports the power map and an interpolated delay
peak for each channel. The block is built in IHP SG13G2 at 150 MHz (slow
corner, 1.08 V, 125 C; Releases 1.0 to 1.2 at 120 MHz) as two levels: the correlator slice ``caf_slice``,
hardened once and placed four times, and the top ``kluang_caf``.

Ports, registers and the outcome of colliding requests are specified in the
interface document (Kluang-CAF interface). The floorplan, the clocking and
the derivation of the main sizes are at the end of this document.

RTL status
----------

The sources are those of Release 2.3. Its RTL is that of Release 2.2 (frozen
at 16e0438: the RTL of Release 2.1 with four power levers) with the top's
reset exits, crossing resets, reference writes, capture failures and per-row
Doppler frequency mended at 0e4408d, and no change of ports or registers.
The BIST logic of both levels sits behind clock gates that open only while a
memory test runs, the lanes of ``mac_lane`` and the rotator of
``doppler_rot`` register their two 19-bit sums of products in place of the
four 18-bit products, and the registers that hold through the workload are
gated on their load conditions: the slice's reference and configuration port
registers, and at the top the batch sequencer's run geometry, shift, pass
parameters and configuration write address and the bus slave's address
register. The write stages, the synchronizers and every valid, counter and
handshake register stay on the free-running clocks. Later RTL changes need a
reason from a report, a review or a failing test. Earlier releases build
from their own commits.

At the freeze the slice synthesized to 15,740 cells (409,692 um2 of
standard cells and SRAMs) with ``LANES`` of 6, and its outline was set again
from 52% utilization:

==========  =====================  ====================
outline     width x height (um)    area (um2)
==========  =====================  ====================
die         904.80 x 874.02        790,813
core        901.92 x 869.40        784,129
==========  =====================  ====================

Batch
-----

A batch has four steps, each started by the host:

#. The host programs the channelizer and enables it (``CTRL.CHAN_EN``). The
   channelizer then runs continuously.
#. ``CMD.CAPTURE`` arms all four slices. Once every slice reports armed, the
   channelizer marks the four channel words of its next output instant. Each
   slice records the 1,024 samples of its own channel that start with the
   marked word. The output-instant number of the marked instant is latched in
   ``CAPTURE_TIME``.
#. The host downloads, for each slice, the 1,024-sample reference capture
   that covers the same interval. ``CAPTURE_TIME`` tells the host which
   interval that is, so the reference is downloaded after the capture.
#. ``CMD.RUN`` runs the passes of all four slices in step, turns every result
   into power, writes the map into the buffer being filled, swaps the map
   buffers at the end and interpolates the peak of each slice's map.

``CMD.ABORT`` ends a capture in progress (from Release 1.2). A host uses it
when the channelizer stops during a capture, for instance after it clears
``CTRL.CHAN_EN`` or loses the ADC clock, where the capture would otherwise
stay busy until the channelizer runs again. The abort sets no status flag, so
the host tells it from a capture broken by an ADC reset, which sets
``CAPTURE_ERROR``. The next ``CMD.CAPTURE`` is accepted at once. The
interface document gives the exact cycles and every collision.

Capture and run are separate commands because the reference station's record
of an interval can only be fetched after that interval has been broadcast.
Reference writes are refused from the acceptance of ``CMD.RUN`` until the
batch has ended, so every pass of a batch uses the same reference.

Channelizer
-----------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding towards minus infinity). ``round(v, s)`` is ``(v + 2^(s-1)) >>> s``
for ``s`` of 1 or more and ``v`` for ``s`` of 0, computed without overflow.
``sat_b(v)`` clamps ``v`` to the range of a ``b``-bit signed number.

Sine table
~~~~~~~~~~

The mixer and the Doppler rotator share one quarter-wave table of 256
entries, each a 9-bit magnitude:

``T(a) = floor(511 * sin(pi/2 * (a + 0.5) / 256) + 0.5)``, ``a = 0 .. 255``.

A 10-bit phase index ``p`` gives cosine and sine as 10-bit signed values from
its quadrant ``q = p[9:8]`` and ``a = p[7:0]``:

=====  ===============  ===============
q      sin              cos
=====  ===============  ===============
0      ``T(a)``         ``T(255-a)``
1      ``T(255-a)``     ``-T(a)``
2      ``-T(a)``        ``-T(255-a)``
3      ``-T(255-a)``    ``T(a)``
=====  ===============  ===============

This is ``511 sin`` and ``511 cos`` of the angle ``2 pi (p + 0.5) / 1024``,
so neither value is ever zero and no entry 256 is needed.
``rtl/common/sine_quarter.sv`` holds the table and is generated by
``scripts/gen_sine_table.py``.

ADC crossing (``adc_cdc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample ``{adc_i, adc_q}`` is written on each rising edge of ``clk_adc`` with
``adc_valid`` high, unless the FIFO is full or either half is in reset, in
which case it is dropped. A full FIFO sets the sticky ``STATUS.FIFO_OVERFLOW``.
The FIFO holds 8 entries with Gray-coded pointers. The core side pops one
sample whenever the mixer can take one. While ``CTRL.CHAN_EN`` is 0 every
popped sample is discarded.

Mixer (``chan_mixer``)
~~~~~~~~~~~~~~~~~~~~~~

Each channel ``c`` (0 to 3) has a 32-bit phase ``phi_c`` and a programmed
increment ``NCO_FREQ_c``. For input sample ``n`` (``x = xI + j xQ``, 12-bit
signed) and each channel, with ``p = phi_c[31:22]``:

* ``yI = (xI * cos + xQ * sin + 128) >>> 8``
* ``yQ = (xQ * cos - xI * sin + 128) >>> 8``
* then ``phi_c = phi_c + NCO_FREQ_c`` (modulo 2^32).

The output is 14-bit signed and cannot overflow (at most 8,176 in magnitude).
This multiplies by ``exp(-j phi)``, so a tone at ``+f`` moves to 0 with
``NCO_FREQ_c = f / 24.576 MHz * 2^32``. The phases are cleared to 0 when the
channelizer is enabled and when it is flushed. One mixer serves the four
channels in four consecutive cycles. Since ``a`` and ``255 - a`` fall in
opposite halves of the table, each cycle reads one entry from each 128-entry
half, which gives both magnitudes. The two sums are formed from three
products, ``k1 = cos * (xI + xQ)``, ``k2 = xQ * (sin - cos)`` and
``k3 = xI * (sin + cos)``, with ``yI = (k1 + k2 + 128) >>> 8`` and
``yQ = (k1 - k3 + 128) >>> 8``. These are exactly the sums above, and each
product fits 22 bits.

CIC decimator (``chan_cic``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A three-stage CIC with differential delay 1, per channel, on I and Q alike,
with 32-bit registers that wrap modulo 2^32. For each input sample:

* ``I1 = I1 + y``, ``I2 = I2 + I1``, ``I3 = I3 + I2``, each using the value
  just computed in the stage before.

Every ``DECIM``-th input sample (the samples numbered ``DECIM - 1``,
``2 DECIM - 1`` and so on, counted from the enable) produces an output:

* ``C1 = I3 - I3d``, ``C2 = C1 - C1d``, ``C3 = C2 - C2d``, where each ``d``
  register holds its stage's input at the previous output and is updated.
* ``u = sat_16(round(C3, CIC_SHIFT))``.

``DECIM`` is 12 to 64 (2.048 MS/s at 12). The gain ``DECIM^3`` is at most
2^18, so ``C3`` fits 32 bits. All registers are cleared at enable and flush.

The three integrators of a channel are updated in the cycle in which the mixer
delivers its sample, and the three combs in the next cycle. An output leaves
the decimator 3 core cycles after the mixer delivers the input sample that
completes it (7 before Release 2.1).

Compensation FIR (``chan_fir``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Thirteen symmetric taps ``h_k = FIR_COEF_min(k, 12-k)`` (16-bit signed), so
``FIR_COEF6`` is the centre tap. For output ``m`` of a channel, on I and Q
alike:

* ``w = sum(k = 0 .. 12) h_k * u(m - k)``, 36-bit exact, with ``u(j) = 0``
  for ``j < 0`` (before the first output since the enable or flush).
* ``o = sat_8(round(w, FIR_SHIFT))``, and the channel word's saturated bit is
  set when ``o`` of I or Q was clamped.

The history of each channel is the last 16 values of ``u`` as 32-bit words
``{uI, uQ}`` in the 256x32 SRAM ``u_fir_hist`` (words ``16 c`` to
``16 c + 15``, written in a circle). An output takes 13 history reads, one a
cycle, and one write: 14 cycles. The reads take ``u(m - 6)`` first and then
``u(m - k)`` and ``u(m - 12 + k)`` for ``k = 0 .. 5``. The two words of equal
coefficient are added (17 bits) before the multiply, so one 17 x 16
multiplier forms the seven in-phase and seven quadrature products of an
output in those 14 cycles, and one 36-bit adder accumulates both sums.
Four channels at 2.048 MS/s leave 14.6 cycles an output, so 13 taps is the
longest filter that keeps up (review finding R1). History words not yet
written since the enable or flush read as zero by masking, since the SRAM is
not cleared.

Channel output (``chan_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each FIR output becomes one channel word, ``ch_valid`` high for one cycle
with ``ch_data = {channel[1:0], marker, saturated, I[7:0], Q[7:0]}``. The four
words of an output instant leave in the order of channels 0 to 3. Output
instants are numbered from 0 at the enable or flush, modulo 2^32. The
channel-0 word of an instant leaves 31 to 32 ``clk_core`` cycles after the
``clk_adc`` edge that takes the instant's last sample, and a capture ends
(``CAPTURE_BUSY`` falls) at most 11 cycles after its last word leaves.

When the batch sequencer asks for a mark, the marker bit is set on all four
words of the first output instant whose channel-0 word leaves in the cycle
after the request or later, and that instant's number is latched in
``CAPTURE_TIME``. Exactly one instant is marked per request. The mark state
and the output register (``ch_valid``, ``ch_data``) are kept through a flush
and cleared only by ``rst_core_n``, so a word that stands in the register at
the flush still leaves. If the flush falls after the marked channel-0 word,
the next words of channels 1 to 3 carry the marker, so every armed slice
still finishes its capture (which is reported as failed). An abort clears the
pending mark and the marks not yet given to channels 1 to 3, so that no
slice of a later capture starts on a mark of the aborted one.

Flush
~~~~~

A reset of the ADC domain alone flushes the channelizer: the FIFO is emptied,
the phases, CIC and FIR states, the instant counter and the FIR fill counts
are cleared, exactly as at the enable. The flush begins on the second or
third ``clk_core`` edge after ``rst_adc_n`` falls (Clocks, resets and modes).
A flush, or the channelizer's clear at ``CTRL.CHAN_EN`` rising or as MBIST
releases it, between ``CMD.CAPTURE`` and the end of that capture fails the
capture: ``CAPTURE_ERROR`` is set, ``CAPTURE_VALID`` stays 0 and ``CMD.RUN``
is refused until a good capture. The slices still finish recording, so the
batch sequencer returns to idle.

Correlator slice
----------------

Each slice holds a rover SRAM and a reference SRAM, 256 words of 64 bits.
Sample ``m`` (0 to 1,023) of either record is at word ``m >> 2``, bits
``16 (m mod 4) + 15 .. 16 (m mod 4)``, as ``{I[7:0], Q[7:0]}``.

Capture (``rover_capture``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice selects the channel in its ``CHANNEL`` configuration register. Once
armed, it waits for a word of that channel with the marker set, stores it as
sample 0 and the next 1,023 words of that channel as samples 1 to 1,023
(marker bits of later words are ignored), four samples to a word write. A
configuration write to address 3 (ABORT) ends arming or recording, and a
word whose fourth sample came before the abort is still written.

Reference (``ref_port``)
~~~~~~~~~~~~~~~~~~~~~~~~

A reference write carries a 9-bit half-word address ``a`` and 32 bits of
data: samples ``2a`` in bits 15 to 0 and ``2a + 1`` in bits 31 to 16. It is
written as one half of word ``a >> 1`` with the bit mask.

Pass
~~~~

A pass uses the Doppler increment ``PASS_FREQ`` (16 bits) and first delay
``PASS_DELAY`` (``d0``, 10 bits) latched when the pass starts. For
``n = 0 .. 1023``:

* ``theta(n) = (n * PASS_FREQ) mod 2^16``, ``p = theta[15:6]``.
* ``r'I = (rI * cos + rQ * sin + 128) >>> 8`` and
  ``r'Q = (rQ * cos - rI * sin + 128) >>> 8``, 10-bit signed (at most 511 in
  magnitude).
* Lane ``k`` (0 to ``LANES - 1``, with ``LANES`` of 6) accumulates
  ``A_k = sum(n) r'(n) * conj(f((n + d0 + k) mod 1024))`` exactly, with
  ``Re = r'I fI + r'Q fQ`` and ``Im = r'Q fI - r'I fQ``.

The sums fit 28-bit signed (at most 1,024 * 2 * 511 * 128 < 2^27) and leave
as ``res_i`` and ``res_q`` without rounding. A pass reads each SRAM once every
four cycles, so it takes 1,024 cycles plus the pre-fill of the reference
delay chain and the pipeline, and its results are in the result registers at
most 1,034 cycles after the slice samples ``cmd_pass``. The next pass may start
at once. At the top, the sequencer sees a pass's results 1,036 cycles after
it issues ``cmd_pass`` in the workload run at both grades, against the
budget of 1,040.

Configuration and reference writes reach the slices through a write stage at
the top, one register stage on a free-running ``clk_core`` with a copy for
each pair of slices, so they arrive one cycle after the sequencer or the register
file issues them. ``cmd_capture``, ``cmd_pass`` and ``cmd_bist`` are not
staged. The sequencer issues a pass's ``PASS_FREQ`` write, its first delay
write and ``cmd_pass`` in three cycles in a row, so the slice samples the
frequency a cycle before ``cmd_pass`` and the delay in the same cycle, and the
pass takes the delay through the slice's rule that a configuration write in
the cycle of ``cmd_pass`` is used by that pass. A second cycle anywhere on the
configuration path would start every pass on the previous delay, so each
slice asserts that no delay write arrives in the cycle after ``cmd_pass``. The
last channel write of a capture arrives at the earliest in the cycle of
``cmd_capture``, which the same rule covers, and each slice asserts that no
channel write arrives while it captures. A reference write reaches the
reference SRAM one cycle later than before Release 2.0, and its bus response
is unchanged. An abort reaches the slices 2 cycles after its decode and every
slice is idle 4 cycles after it (interface document, Commands).

BIST (``slice_bist``)
~~~~~~~~~~~~~~~~~~~~~

See Memory BIST below.

Feedthrough (``ch_feedthrough``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel bus crosses the slice in exactly two registers: the west input
register and the east output register. A word sampled at the west pins on one
edge leaves the east pins after the next edge. The capture logic reads the
west register, so the slices see the marked instant 2, 4 and 6 cycles apart,
and each still starts on the same instant.

Map and peaks
-------------

Power (``power_calc``)
~~~~~~~~~~~~~~~~~~~~~~

``P = min(2^32 - 1, (res_i >>> POWER_SHIFT)^2 + (res_q >>> POWER_SHIFT)^2)``
with ``POWER_SHIFT`` of 0 to 15, the value taken when the run was accepted
(Kluang-CAF interface, Registers). A cell equal to ``2^32 - 1`` counts as
saturated.

One 8 by 8 multiplier serves both squares, and the unit holds one result at
a time (from Release 2.1). In each of six cycles the shift and magnitude of
``res_i`` or ``res_q`` are formed afresh, and the two bytes of one product
are registered: high times high, high times low and low times low, each for
``res_i`` and then for ``res_q``. A magnitude of 2^16 or more only marks the result as
saturated. Each product is registered and added into a 33-bit sum by
Horner's rule, the sum moving up 7 bits before the high times low products
and 9 bits before the low times low ones, and the last addition applies the
saturation. A result therefore reaches the map writer 8 cycles after the
collection takes it (4 in Release 2.0, whose four registered stages took a
result every cycle). ``busy`` is high from the cycle after the hand-over
until the power leaves.

The results wait in the slices' result registers and are popped at the rate
that the unit takes them. The sequencer pops a lane past the last column at
once, and a kept lane in the cycle in which its power leaves, because the unit
reads the operand and the tag of the map cell until then. A kept lane thus
takes 12 cycles and a dropped one 4, and changing slice takes 2 more, so the
24 results of a pass are collected in at most 296 cycles while the next pass
runs. The sequencer starts the next collection only after the previous one
has ended. After the last pass it swaps the map buffers once the collection
has ended and the unit and the writer are empty, that is after the last write
of the batch. The map writer asserts that no write reaches it or leaves it in
the 9 cycles after a swap.

Map (``map_writer``)
~~~~~~~~~~~~~~~~~~~~

The map has ``ROWS`` Doppler rows by ``COLS`` delay columns per slice, with
``ROWS * COLS`` at most 128 (8 by 16 after reset). Row ``r`` uses
``PASS_FREQ = DOPPLER_START + r * DOPPLER_STEP`` (modulo 2^16). A row takes
``ceil(COLS / LANES)`` passes, pass ``g`` with ``d0 = (DELAY_START + g LANES)
mod 1024``. Lane ``k`` of pass ``g`` is column ``c = g LANES + k``, and it is
discarded when ``c >= COLS``. The cell goes to word ``128 s + r COLS + c`` of
the buffer being filled, where ``s`` is the slice. Passes run row by row,
columns rising, and all four slices run each pass together.

For each slice the writer keeps the largest cell, the first in that order
winning a tie. Words of a slice region past ``ROWS * COLS`` are not written.
At the end of the batch the buffers swap, and the filled one becomes the
display buffer that the host reads.

Peak (``peak_refine``)
~~~~~~~~~~~~~~~~~~~~~~

For each slice, with the peak at row ``r``, column ``c`` and power ``P0``:

* Edge: ``c`` is 0 or ``COLS - 1``. The neighbours are not read, so flat
  is 0 and saturated looks at ``P0`` alone.
* Otherwise ``Pm`` and ``Pp`` are read from columns ``c - 1`` and ``c + 1`` of
  the display buffer, ``N = Pm - Pp`` and ``D = Pm - 2 P0 + Pp``; flat when
  ``D >= 0``.
* Saturated: any cell used is ``2^32 - 1``.
* ``OFFSET = -sign(N) * floor(|N| * 2^14 / |D|)`` when no flag is set, else 0.

One adder serves every step. It takes ``Pm`` from ``2 P0`` as ``Pm`` is
read, forms ``N`` in the cycle that reads ``Pp`` (its borrow gives the sign)
and takes ``Pp`` from the divisor in the cycle after. A negative ``N`` is
divided as it stands, each step adding ``|D|`` where a positive one subtracts
it.

``OFFSET`` is in units of 2^-15 delay bins, so the delay of the peak is
``DELAY_START + c + OFFSET / 2^15``. Because ``P0`` is the largest cell,
``|N| <= |D|`` and ``|OFFSET| <= 16384``. The division is sequential.

Clocks, resets and modes
------------------------

=========  ==================  ========  ======================
clock      function and BIST   shift     uncertainty setup/hold
=========  ==================  ========  ======================
clk_core   6.666 ns            40 ns     0.25 / 0.05 ns
clk_fab    16.666 ns           40 ns     0.5 / 0.05 ns
clk_adc    40.69 ns            40 ns     1.2 / 0.05 ns
tck        40 ns               40 ns     0.5 / 0.05 ns
=========  ==================  ========  ======================

The four clocks are mutually asynchronous. The test clock runs at the scan
rate, since no other rate is required. The FIR takes 14 cycles for each of
the four words of an output instant, so ``clk_core`` must run at
56 x 24.576 MHz / ``DECIM`` or faster (114.7 MHz at ``DECIM`` 12). Below
that, output instants are lost without a flag. Crossings use ``sync_2ff``
behind its wrapper, Gray pointers in ``adc_cdc``, and toggle handshakes with
held data elsewhere.

Each domain has its own reset, asserted asynchronously and released through a
``reset_sync`` of its own domain. Each half of a crossing takes its own
domain's raw reset asynchronously, and the other domain's raw reset through
``reset_cross``, a two-flop synchronizer on the half's clock that asserts as
well as releases it, so both flops of a handshake clear on one edge of that
clock. A reset of one domain alone therefore reaches the other domain's halves
two to three edges of their clocks later. The crossing halves are those of the
AHB bridge (``clk_fab`` and ``clk_core``), of the TAP's MBIST update (``tck``
and ``clk_core``) and of the ADC FIFO (``clk_adc``, and on ``clk_core`` the
channelizer with the inputs of the FIR history SRAM). In scan mode every
synchronizer passes its raw resets.

==========  ===========================================================
reset       what a reset of this domain alone does
==========  ===========================================================
rst_core_n  Core logic and all four slices return to their reset state
            and all registers to their reset values. A batch in progress
            is abandoned. The SRAM contents stay, but no capture is held.
            An AHB transfer open or started meanwhile ends with ERROR,
            or with the core's answer where the core answered it before
            the reset. The ADC FIFO drops its samples. A running MBIST
            stops, and its
            done bit reads 0. An Update-DR while ``rst_core_n`` is low is
            dropped, ``SIG_SEL`` included, and so is one on the first
            two or three rising edges of ``tck`` after it rises.
rst_fab_n   ``rst_fab_n`` is the bus's HRESETn. The masters drive IDLE
            while it is low, as AHB-Lite requires. The AHB slave and its
            crossing return to reset. A transfer whose request had
            reached the core domain may still take effect. Registers
            keep their values. ``irq`` is low.
rst_adc_n   The ADC FIFO is emptied and the channelizer is flushed (see
            Flush). A capture in progress is reported as failed.
trst_n      The TAP returns to Test-Logic-Reset with IDCODE selected. A
            running MBIST goes on; its result stays readable. An
            Update-DR less than 2 ``clk_core`` cycles before ``trst_n``
            falls may be lost.
==========  ===========================================================

Every reset must be held low for at least 200 ns with every clock running,
which is more than four periods of the slowest clock (``clk_adc``, 40.69 ns),
because the other domains' crossing halves take it on their own clocks. No
port accepts a transfer while the logic behind it is in reset: the AHB slave
holds ``ahb_hreadyout`` low until its reset has been released, ADC samples are
dropped, and the TAP stays in Test-Logic-Reset. Each reset synchronizer
releases its domain on the second rising edge of its clock after the raw reset
rises, so the first two edges after a reset are not acted on: the TAP leaves
Test-Logic-Reset at the earliest on the third rising edge of ``tck``, and an
ADC sample on either of the first two edges of ``clk_adc`` is dropped.

The modes are ``func``, ``shift`` and ``bist``. In ``shift``, ``test_mode``
and ``scan_en`` are 1 and every clock runs at 25 MHz. In ``bist``,
``test_mode`` is 0 and the BIST engines drive the SRAM BIST ports at
150 MHz while the mission inputs of the SRAMs are idle.

Clock trees
~~~~~~~~~~~

Each clock is distributed from its port by a buffered tree whose leaf drivers
reach at most eight clock pins, with edges of about 85 ps at the registers at
the slow corner. Every pin of every tree is limited to 0.35 ns of slew in each
mode, about a third above the worst that the trees reach at the slow corner.
The limit is not used as the leaves' target, because slower leaves lengthen
the trees by about 0.35 ns. The SRAM clock pins are tapped from the tree about
0.9 ns ahead of the registers, to give their inputs hold margin. Each SRAM's
BIST clock pins hang on the same tap as its function clock pins, because the
kit's timing model gives the BIST read no arc of its own and times it from
``A_CLK`` and ``B_CLK``. The march engines of the single-port SRAMs, with the
logic that only they drive, and the channelizer's history read register are
placed in a band along their SRAM's pin row, which gives back the input setup
that the early BIST clock takes. The map engines read in two cycles and are
placed freely.

A slice's registers sit 1.1 to 1.2 ns behind its clock pin at the slow corner,
as its timing view states. At the top, a buffer in front of each slice's
clock pin brings the slice's registers to the mean latency of the top's
registers, so that the paths between the levels see little skew.

The trunk of each tree, from the port down to the nets that feed the leaf
drivers, is routed at twice the minimum width and spacing. Where a trunk enters
a load pin it may run at the default width for at most 2 um. That covers the
via stack onto the pin and its enclosures, which are drawn at the default
width among the cell's own wiring, while a longer narrow run is a stretch of
the trunk itself, with the AC current of the whole branch, and is not allowed.

Test
----

Scan
~~~~

Scan is full mux-D scan. Flip-flops are replaced by scan flip-flops after the
floorplan and stitched by location after the first global placement. Each
chain stays in one clock domain. Each slice has four chains, brought to the
top ports unchanged. The top has four ``clk_core`` chains and one chain each
for ``clk_fab``, ``clk_adc`` and ``tck``. Clock gates are ``sg13g2_slgcp_1``
behind ``clock_gate`` with ``test_mode`` on the test enable.

Test access port (``jtag_tap``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP follows the IEEE 1149.1 16-state controller with a 4-bit instruction
register that captures ``0001``. Its instructions and data registers are in
the interface document. ``tdo`` changes on the falling edge of ``tck``.

Memory BIST (``mbist_ctrl``, ``slice_bist``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 11 SRAMs has a March C- engine that drives the SRAM's own BIST
port from ``clk_core``:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), where 0
is the all-zero word and 1 the all-one word. Map SRAMs write on port A and
read on port B, each read taking two cycles.

Every read is compared with its expected value, and any difference sets the
SRAM's fail bit, which decides pass or fail. A 32-bit MISR compacts the read
data for diagnosis, because a signature alone lets an error pattern through
with a probability near 2^-32 (aliasing):

``s = {s[30:0], 1'b0} ^ (s[31] ? 32'h0040_0007 : 0) ^ d``,

the polynomial ``x^32 + x^22 + x^2 + x + 1``, starting from 0 at each run.
``d`` is each read word in March order, and for the 64-bit SRAMs its low half
and then its high half.

``BIST_EN`` of every SRAM comes from a ``clk_core`` register. The mission
users and the BIST port are both idle in the cycle before and the cycle after
it changes, as the SRAM datasheet requires, and each wrapper asserts this.

Most BIST registers are clocked through clock gates, which stop them outside
a run and are always open while ``test_mode`` is 1:

==================  =====================================  ====================
gate                registers                              open while
==================  =====================================  ====================
each engine         address, read register, read and       start, or the engine
                    expect pipelines, spill word, fail     is not idle
                    bit, MISR
``slice_bist``      selection of the run                   start
``mbist_ctrl``      wait counter, done history, copies     ``BIST_ACTIVE``
                    of the slices' done and fail bits
==================  =====================================  ====================

An engine's gate opens in the start cycle, because the edge at its end clears
the MISR and the fail bit. It closes once the engine is back in idle, and the
signature and fail bit then hold their final values. The state, the element
and step counters and ``BIST_EN`` stay on the free-running ``clk_core``, as do
the SRAM enables decoded from them and every register that the TAP or the
slices read.

MBIST is started from the TAP. It waits until no batch is running, holds the
channelizer and the batch sequencer for its duration, and runs every selected
SRAM at once. While MBIST holds the channelizer the popped samples are
discarded, as with ``CHAN_EN`` at 0, and when the run ends the channelizer
restarts as at the enable, so instants count from 0 again. Afterwards no
capture is held. The contents of the SRAMs that a run selects are then
undefined, and the others keep theirs.

Peak workload
~~~~~~~~~~~~~

Power, static drop and EM are judged at the peak workload, which is a batch
of 8 rows by 16 columns (24 passes) on all four slices while the channelizer
runs on an unbroken ADC stream. The testbench's ``workload`` run holds it, and
the power analysis averages over its batch alone. The run bounds the batch
with two figures, each the time of a port event in ns:

==================  ===================================================
figure              port event
==================  ===================================================
``batch_start_ns``  ``clk_fab`` edge that ends the ``CMD.RUN`` write
                    with OKAY, the first port-visible sign of acceptance
``batch_end_ns``    rise of ``irq`` with ``IRQ_EN`` set, after the last
                    peak registers are loaded and ``RUN_DONE`` is set
==================  ===================================================

The window contains the passes, the row starts and the peak refinement, and
``irq`` follows ``RUN_DONE`` by up to three ``clk_fab`` cycles.

The run fails if the channel bus stops inside the window. A capture before the
batch and one issued right after it each load ``CAPTURE_TIME``, which counts
output instants from the enable. While the stream is unbroken the channelizer
leaves one instant per ``DECIM`` samples, every 488.28 ns at ``DECIM`` 12, so
the instants between the two marks must equal the time between the two
``CMD.CAPTURE`` writes divided by that interval, within 2 instants. Each mark
falls on the first instant after its request, up to one interval later. The
request follows the command's acceptance, which lies inside the write (under
150 ns), by the arming of the slices, and the crossing moves each channel word
by a few core cycles. These add less than half an interval, so the place of
each mark relative to the end of its write varies by less than 1.5 intervals,
and the two marks differ by less than 1.5 instants from the time between the
writes. The testbench's clocks are exact, so the bound does not grow with that
time. A stop of the ADC stream loses an instant every 488 ns and is always
caught from 1.7 us on. A stall on the core side fills the 8-entry ADC FIFO
within 0.33 us, and the run requires ``FIFO_OVERFLOW`` to be clear. A flush
restarts the count, so it fails the check too. The testbench's ADC driver also
counts its own idle cycles inside the window, which must be none.
``+stall_adc_us=N`` stops the stream for N us, 50 us into the batch, to show
the check failing. ``+period_ns=P`` sets the ``clk_core`` period of every run
to P ns (6.666 ns when it is not given), and each check of the testbench that
converts a time into core cycles takes the period from there.

A capture lasts 1,024 instants (500 us). The run ends the second capture with
a core reset, which takes far less simulated time than recording it, and
checks that ``STATUS`` then reads its reset value. The workload run uses no
abort, so that its window holds the batch alone.

Floorplan and sizes
-------------------

The slice is a rectangle at 52% utilization of its synthesized cells and two
SRAMs of 93,180 um2 each. Its width is the SRAM's 784.48 um, a 10 um halo and
the port column, and its height is the whole rows that this area needs at
52%, with the rails' inset of 0.42 um at both edges. At 2.2's RTL freeze
(16e0438) the slice synthesizes to 409,692 um2 of cells and SRAMs at 6.666
ns, so the slice is 904.80 by 874.02 um (790,813 um2) with 230 rows in its
core, which holds the netlist at 52.25%. Releases 2.0 and 2.1 were 904.80 by
911.82 um, and Releases 1.0 to 1.2 904.80 by 908.04 um. The outline is fixed
at the freeze, and the floorplan takes it as given figures, so that a later
netlist moves neither the slice nor the top's floorplan. The channel pins
are placed from the north edge, starting 183.12 um below it, so that they
keep their distance from the reference SRAM's halo in any outline.
The plan's 1,050 um assumed 17,000 cells of 18 um2, where the synthesized
cells average about 15 um2. The reference
SRAM lies along the north edge at the west corner (R0), pins facing south.
The rover SRAM lies along the south edge (MX), pins facing north. Between
them lie, from north to south, the reference unpacking and delay chain, the
lanes, and the rotator, rover unpacking and capture. A column about 110 um
wide east of the reference SRAM carries the north ports, clock and reset,
because only Metal5 crosses an SRAM. The feedthrough runs just below the
reference SRAM with its west and east pins at the same heights.

The top is 3,760.32 by 1,278.48 um (4,807,494 um2), with its core top at
1,278.06 um. Release 2.1 was 3,760.32 by 1,327.62 um, the outline of
Releases 1.0 to 1.2, and Release 2.0 3,760.32 by 1,346.52 um. The slices
form a row along the south, all R0, 20.16 um above the south edge and with
channels of 20.16 um, and the north strip above them holds 101 whole rows.
The strip's height is set at the freeze from a placement with the 2.2
slice: its placed cells of every class but fill and decap (logic, repair and
hold buffers, the clock, reset and scan-enable trees, port buffers, spares,
ties and antenna diodes) must fill at most 55% of the rows outside the SRAMs
and their halos, which takes 101 rows, where they fill 53.97%. The TopMetal2
pairs repeat every 16 rows from the slices' south edge, and the outermost
full pair of both supplies must lie within 50 um of the north edge, where the
north taps go. That holds from 98 to 104 rows, so 101 rows keep it. Release
2.1 set 104 rows by the same rule from 585,521 um2 of placed cells. The
outline is fixed, and the floorplan takes it as given figures, so that a
netlist change moves neither the die, the supply taps nor the pins of the
abstract handed to chip integration.

The strip is laid out along its data flow. Synthesis keeps the top's units
as modules and names every cell by its unit's path, and the placement
scripts confine each unit to a region sized from its own cells at 55%:

* the ADC crossing and the channelizer from the west edge over slices 0 and
  1, around the history SRAM at the north-west corner and its band, with the
  ADC pins on the west edge;
* the map SRAMs along the north edge over slices 2 and 3, pins facing south,
  389.71 um apart over the channel between the two slices;
* the batch sequencer, power, map writer and peak units under the map SRAMs'
  pin rows and in the gap between them, above a corridor of at least eight
  rows over the slices that the strip's east-west wires take;
* the register file, the AHB slave and bridge and the TAP between the
  channelizer and ``u_map0``, under the AHB, test and scan pins and beside
  the ``clk_core`` entry at the die's centre;
* each write stage midway between its pair of slices' configuration pins,
  at the strip's south edge;
* each SRAM's march engine in a band along its pin row, because the SRAM's
  BIST clock is its early tap.

The plan put the register file, the bridge, the slave and the TAP in the gap
between the map SRAMs with the north pins. The register file's widest
traffic is the channelizer's configuration, and there global routing failed:
1,306 nets had to cross the strip under ``u_map0`` against 951 tracks. The
memory BIST controller, which talks to the TAP, all three engines and all
four slices, is placed freely. The regions guide global placement and are
then released, because the detailed placer keeps every cell outside a
region's group out of it, which kept the clock tree's and repair's buffers
away from the registers they serve. The floorplan check holds at least 95%
of each unit's named cells inside its region.

Slices route on Metal1 to TopMetal1, with their grid on Metal5 and
TopMetal1. TopMetal2 belongs to the top and carries power only.

Each level carries spare cells for functional changes in metal alone, about
2% of its synthesized cells. They stand in clusters of inverters, buffers,
NAND, NOR and AND-OR-invert gates, multiplexers and reset flip-flops with
their tie cells, on a square grid over the level's logic area, which is the
core less the SRAMs, the slices and their halos. At the top they therefore
lie in the north strip only. The clusters are fixed before placement, their
inputs are tied off with the flip-flops held at 0, their outputs are open,
and they are on no scan chain. The clusters, their pitch and reach are given
in the integration notes (Kluang-CAF integration notes, Spare cells).

The slice's supply pins are its TopMetal1 straps, 3 um wide in VDD and VSS
pairs at a pitch of 75.6 um, with Metal5 straps across the SRAMs' Metal4
pins. The top adds TopMetal1 straps of the same pitch in the strip, the
margins and the channels, and TopMetal2 straps 12 um wide in pairs at a pitch
of 60.48 um across the whole die. A crossing of a slice's 3 um pin holds a
single column of TopVia2 cuts, so the strap width sets the cuts per
crossing. The crossing beside a south tap takes about a fifth of the tap's
current, which at 6 um (three cuts) used 32% of the LEF limit at 1.25 times
peak, and at 12 um (six cuts) uses 8%. The first full TopMetal2 pair lies 1 um
inside the slices' south edge, so that the south taps feed the slices'
TopMetal1 pins directly and not through a strap in the margin. Five VDD and
five VSS taps, each 20 um of the outermost full TopMetal2 strap, alternate
along the north and the south edge at 10, 30, 50, 70 and 90% of the width.

A slice's drop is judged from the points where the top's TopMetal2 straps
cross its TopMetal1 pins, 180 a net, which feed it through TopVia2 arrays of
six cuts. The top's drop runs up to the slices' pins, so the two add: a cell
in a slice sees the top's drop at its slice plus the slice's own. Static drop scales with the current, so at 1.25
times the workload's power both figures grow by a quarter.

Budgets
~~~~~~~

===========================  ===============================================
item                         budget
===========================  ===============================================
cells                        slice 17,000, top 15,000, 83,000 placed
                             (planned); top 24,000 synthesized from
                             Release 2.1, by unit in the table below
single-port SRAM read        5.6 ns of 6.42 ns (period less uncertainty);
                             with the 0.9 ns tap, 1.7 ns is left for the
                             wire and the capture register
two-port SRAM read           7.0 ns, taken as a two-cycle access
SRAM input hold              1.12 ns slow, 0.50 ns fast
feedthrough                  2 cycles, about 900 um
pass                         at most 1,040 cycles from ``cmd_pass`` to the
                             results at the top
static IR at 1.25 x peak     0.75% slice plus 1.25% top, 2% in total
EM at 1.25 x peak            35% of the technology LEF's DC limit
===========================  ===============================================

The top's cell budget of Release 2.1 is set by unit from the synthesis of
Release 2.0 with the units kept as modules (run record Area of the 2.0 top by
unit), and the recovery works to it. A unit's cells are those whose names
begin with its instance path.

===============================  ===========  ==========
unit                             2.0 cells    budget
===============================  ===========  ==========
``adc_cdc``                      502          500
``chan_mixer`` with its tables   3,532        3,100
``chan_cic``                     8,105        7,200
``chan_fir``                     4,386        4,000
``chan_out``                     197          200
channelizer control              64           70
``csr`` with the read mux        1,650        1,450
``ahb_slave``                    137          140
``ahb_bridge``                   101          100
``batch_seq``                    1,253        1,150
``power_calc``                   2,293        900
``map_writer``                   551          560
``peak_refine``                  2,398        2,000
``slice_write_stage``, two       130          130
``jtag_tap``                     459          470
``mbist_ctrl`` with engines      1,527        1,450
reset and synchronizer wrappers  14           14
memory wrappers                  90           90
top-level glue                   283          290
total                            27,672       23,814
===============================  ===========  ==========
