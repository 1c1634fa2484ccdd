Kluang-CAF design review
========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and the budgets. A second reading added R11 to R14. Each row gives the
failing case, its severity, the change made, and the test or run that covers
it. Bench runs are named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The FIR history SRAM is single-port. Four channels at 2.048 MS/s leave
       14.6 core cycles per output, one of them the history write. A longer,
       folded filter would need two reads a cycle and lose samples.
     - serious
     - ``chan_fir`` has 13 taps, one read per tap and cycle, and 16 history
       words per channel.
     - ``workload``: every map word is compared with the model, so a dropped
       input shows as a mismatch.
   * - R2
     - The channel bus reaches slice k 2k cycles after slice 0, so a capture
       command that lands in one cycle everywhere can start the snapshots one
       output interval apart.
     - serious
     - Captures are armed at the source. The sequencer waits for all four
       slices to be armed, then the channelizer marks the next output instant,
       and each slice starts on its own channel's marked word.
     - ``align``: capture commands at five offsets across an output
       interval, each slice's snapshot checked against ``CAPTURE_TIME``. Not
       every cycle offset is run, to keep the run short.
   * - R3
     - A lane count of 3, 5 or 6 does not divide the 128-cell slice map, so
       passes either leave stale cells or write into the next slice's region.
     - serious
     - The map is programmed as rows by columns. A row takes
       ceil(COLS / LANES) passes and lanes past the last column are discarded.
     - ``geometry``: column counts that are not a multiple of LANES, with
       every other map word checked unchanged.
   * - R4
     - The north strip's order sent each result east to the power unit and
       back west to the map SRAMs, about 5 mm of wire per result.
     - minor
     - The map SRAMs sit over slices 1 and 2. A band holding the batch,
       power, map and peak logic at their pin rows blocked the strip's only
       corridor and did not route, so that logic is placed freely.
     - Top placement and the flat timing of both levels, whose worst setup
       path keeps 0.92 ns at the slow corner.
   * - R5
     - A saturated peak gives three equal cells and a division of 0 by 0. A
       peak on an edge column has no neighbour.
     - serious
     - Power is clamped at 2^32 - 1 and flagged. The peak offset is 0 with a
       flag for a saturated cell, a denominator that is not negative, or an
       edge column.
     - ``peaks``: a saturating station and a peak on each edge column.
   * - R6
     - A reset of one domain alone left a crossing out of step: the AHB bridge
       replayed the last transfer after a core reset, and the ADC FIFO read 11
       entries from 8 after an ADC reset.
     - serious
     - Both halves of every crossing are reset together. An AHB transfer open
       during a core reset ends in ERROR. The ADC FIFO is emptied by either
       reset.
     - ``resets`` and ``reset_sweep``: each reset alone in mid-traffic, at its
       minimum length, in each cycle of a crossing transfer, all together, and
       an access in the first cycle after each reset.
   * - R7
     - Every scan of the MBIST register passes Update-DR, so reading the
       status restarted the run. One BIST command per slice could not select
       one SRAM of two.
     - serious
     - The MBIST register has a start bit, and a run starts only when it is 1.
       Slices take a two-bit SRAM select.
     - ``mbist``: a run started through the TAP, polled with start at 0, and a
       single slice SRAM alone.
   * - R8
     - The SRAM datasheet forbids an access in the cycle before and after
       BIST_EN changes, which no timing check covers.
     - minor
     - BIST_EN comes from a core register, and the mission users are idle
       around each change.
     - Assertion ``bist_switch_idle`` in every SRAM wrapper, active in every
       run.
   * - R9
     - SRAM input hold was taken from the smallest-slew table entry. At real
       slews it is up to 1.12 ns slow and 0.50 ns fast, about 0.22 ns worse on
       some 512 data and mask pins per slice.
     - serious
     - Hold budget of 1.12 ns slow and 0.50 ns fast plus uncertainty and
       derate, early SRAM clock taps sized from it, and about 500 hold cells
       per slice at the pin rows.
     - Hold at the SRAM pins after the clock tree at both corners, and the
       sign-off slack check in every mode.
   * - R10
     - A Gray pointer bounded to one destination period is unsafe from fast
       to slow: the ADC side could read a pointer one ahead and overwrite an
       unread entry.
     - serious
     - Gray buses are bounded to less than one period of the faster clock of
       the pair (6 ns with the core clock). Single bits and held data keep one
       destination period.
     - The constraints as read by the sign-off timing checks in every mode,
       and ``fifo``: a run that keeps the ADC FIFO full.
   * - R11
     - The plan downloaded the reference before the capture it must match.
       Broadcast content does not repeat, so the reference covered another
       interval, the map held only noise, and nothing recorded which interval
       had been captured.
     - serious
     - Capture and run are separate commands. The number of the marked output
       instant is latched in ``CAPTURE_TIME``, so the host fetches the
       matching reference after the capture.
     - ``workload`` and ``collide``: the reference is built from the
       interval that ``CAPTURE_TIME`` names.
   * - R12
     - A two-cycle map read that leaves the memory enabled starts a second
       read at the middle edge, whose data is valid only after the capture
       edge. Timing and RTL simulation both pass it.
     - serious
     - Every port B read, mission and BIST, is a two-cycle access with the
       memory enable low and the address held in the second cycle.
     - Assertion ``b_read_two_cycle`` in ``sram_dp_512x32``, active in every
       run, which is also the proof of the multicycle path.
   * - R13
     - An ADC reset during a capture drops samples, and the slice joins the
       pieces before and after without an error, so the peak moves and the
       batch still reports a delay.
     - serious
     - An ADC reset seen between the capture command and the end of the
       capture marks it failed (``CAPTURE_ERROR``), RUN is refused until a good
       capture, and the channelizer is flushed.
     - ``collide``: an ADC reset in the middle of a capture.
   * - R14
     - Between two passes the slice is idle, so a reference write retried by
       the host is accepted there and the rest of the batch uses a partly new
       reference.
     - serious
     - The top refuses reference writes from the acceptance of RUN until the
       run has ended, including the gaps between passes.
     - ``collide``: reference writes retried throughout a run, each
       checked to end in ERROR.

The capture abort of Release 1.2 changed the architecture, so its plan was
reviewed the same way before the change was made. Rows E1 to E7 are that
review. The abort runs were in the patched copy's testbench and are now in
the testbench itself.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - An abort that clears the sequencer but not the channel output leaves
       its pending mark or the marks not yet given to channels 1 to 3. The
       next capture then starts some slices one instant early while
       ``CAPTURE_TIME`` names the later instant.
     - serious
     - The abort clears ``pending`` and ``mark_left`` and the mark request of
       the abort cycle.
     - ``abort_capture``: abort with marks pending for channels 1 to 3, then
       CAPTURE swept across the next instant, each slice's first sample
       checked against ``CAPTURE_TIME``. The clear of the mark request in the
       abort cycle is not reachable from the bus (listed in the change's run
       record).
   * - E2
     - An abort refused while MBIST is pending leaves the stalled capture
       and the MBIST waiting for each other, which is the case that the
       command exists for.
     - serious
     - ABORT is never refused. Once the capture ends, the pending MBIST
       starts, with ``BIST_ACTIVE`` held.
     - ``abort_batch``: CHAN_EN cleared during a capture, MBIST pending, then
       abort; the MBIST starts and passes. The gate-level ``abort-check``
       stalls, aborts and captures on the final netlists.
   * - E3
     - An abort decoded in the cycle in which the top sees the last slice
       finish sets ``CAPTURE_DONE`` and ``CAPTURE_VALID`` with the
       capture's own next state, so the host reads a good capture after an
       abort.
     - serious
     - The abort's terms win over the capture's next state on every
       register that it changes, the completion flags included.
     - ``abort_end``: the write swept cycle by cycle across the end; before
       the boundary no flag and ``CAPTURE_VALID`` 0, after it a normal end.
   * - E4
     - A frozen keep list of base layers alone passes a change that moves a
       pin, the outline or a connection outside the spares.
     - serious
     - The ECO configurations keep ``base_layers``, ``pins``, ``outline`` and
       ``netlist`` against the 1.1 final DEF, with the used spares and the
       rewired cells listed one by one, and hold Metal5 and above.
     - Sign-off ``frozen`` of both ECO configurations.
   * - E5
     - A spare flip-flop wired in by a change is on no scan chain and may be
       on a clock leaf at its fanout limit or on the wrong reset.
     - moderate
     - The abort needs no flip-flop. The netlist scan check fails any clocked
       spare flip-flop that ``doc/spares/wired_flops.txt`` does not list and
       reports a listed one's cost in scan coverage.
     - ``scan-check-slice`` and ``scan-check-top`` on the changed netlists
       (no wired flip-flop, coverage as in 1.1).
   * - E6
     - Antenna repair on the changed nets inserts diodes, which are cells
       and change the base layers.
     - serious
     - The changed nets are routed with metal jumpers only; no cell is added.
     - Sign-off ``antenna`` and ``frozen`` (base layers, 0 changes) of both
       ECO configurations.
   * - E7
     - A change made on a database rebuilt from sources that have moved on
       is not a change of the released layout.
     - serious
     - ``make eco-base`` holds each rebuilt 1.1 ``final.def`` to its released
       SHA-256 before the change is made.
     - ``make signoff`` from a clean clone (the Release 1.2 record).

Release 2.0 hardens the same function at 150 MHz. Its plan was reviewed the
same way against the Release 1.2 RTL, constraints, testbench and reports,
hunting what breaks when the core period falls from 8.333 ns to 6.666 ns.
Rows S1 to S5 are that review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S1
     - BIST reads are timed from the early tap of ``A_CLK`` and ``B_CLK``,
       but with ``A_BIST_EN`` high the macro runs its BIST port on
       ``A_BIST_CLK``, which stays on time, and the kit's Liberty has its read
       arc from ``A_CLK`` only. Sign-off credits the BIST read with about
       0.9 ns that it does not have, and at 6.666 ns the history SRAM's engine,
       about 2 mm away, misses.
     - serious
     - Tap ``A_BIST_CLK`` and ``B_BIST_CLK`` from the same buffer as the
       function clock pin, and place each engine's read register at its SRAM's
       pin row. Done in 2.0 for every SRAM's clock pins, with the single-port
       SRAMs' whole engines in bands at their pin rows; the map engines read
       in two cycles and are placed freely.
     - ``make bist-read-timing``: every BIST read timed from the BIST clock
       pin's arrival. Release 1.2 keeps +0.486 ns at worst (history SRAM);
       the 150 MHz trial misses by 0.17 ns (the grade trial record); the 2.0
       closure keeps +1.058 ns at worst (slice rover SRAM) and +1.272 ns at
       the history SRAM. MBIST runs at 150 MHz in the own simulation
       checks.
     - Open in part: closed for the rover, reference and history SRAMs;
       the map SRAMs' engines stay free, as their bands gave the BIST
       inputs no setup back (closure record, Map engines at their pin
       rows).
   * - S2
     - A further early clock on the SRAMs would stack on the 0.9 ns taps,
       while ``A_MEN`` and ``A_WEN`` need +0.32 to +0.97 ns of setup at the
       slow corner and the macro input holds are 0.28 to 0.64 ns at the fast
       corner, where the taps are about half their slow offset.
     - serious
     - The 0.9 ns taps and the two-cycle map reads stay as they are, with no
       further tap.
     - ``make path-classes`` on the trial: every SRAM's reads and inputs at
       the slow corner and input holds at the fast corner (functional inputs
       at least +1.3 ns of setup, the history SRAM's BIST inputs +0.67 ns,
       every input hold +0.079 ns or more after repair).
     - Closed.
   * - S3
     - A plain pipeline stage in the top's result collection
       (``collect_slice`` to ``u_result_data``) corrupts the maps, because
       ``result_valid`` is aligned to the one data register and ``fresh``
       masks exactly one cycle after a slice change, so the previous slice's
       last lane is written into the new slice's cell.
     - serious
     - Any stage there is a registered one-hot select near each slice's
       result pins, with ``result_valid``, word, row, column and ``fresh``
       delayed alike. The trial leaves +1.32 ns routed on this path, so part 2
       adds none.
     - ``workload``, ``geometry`` and ``peaks``: every map cell of all four
       slices compared with the model in one run.
     - Closed: no stage added; the result collection keeps +1.188 ns
       routed (closure record).
   * - S4
     - Splitting the lane's three-operand add and registering its final sum
       adds one or two cycles to a pass, which takes 1,036 at the bench against
       the specification's 1,034-cycle slice bound and the 1,040 that
       ``PASS_CYCLES`` allows.
     - serious
     - Every added stage is counted, with the pass controller's constants
       that follow the pipeline depth, and the slice bound is restated. The
       trial leaves +0.71 ns routed on the lane, so part 2 plans no stage
       there.
     - ``workload``: ``FIGURE pass_cycles`` (``bench_pass_cycles`` in the
       sign-off, at most 1,040), and the 1,025 to 1,040 window checked on
       ``PASS_CYCLES`` in every run.
     - Closed: 1,036 cycles at the bench in the Release 2.0 runs.
   * - S5
     - The abort sweeps assumed that ``clk_fab`` is exactly half
       ``clk_core`` and stretched a fabric low phase by one 8.333 ns period.
       At 150 and 60 MHz the fabric edges fall at two phases of the core
       clock, so the sweep repeats some core cycles and skips others, the
       mark's cycle among them, and the offsets of the ``align`` run stepped
       over the 120 MHz output interval of 59 cycles.
     - serious
     - The core period is one bench parameter (``+period_ns``). A sweep
       stretches the fabric clock until its edge lies within one core period
       of the target and checks that the request reaches the core on the
       target edge. The output interval is derived from the ADC period, the
       decimation and the core period.
     - ``abort_capture``, ``abort_end``, ``abort_batch`` and ``align`` at
       6.666 ns and at 8.333 ns (``make bench BENCH_PERIOD=...``), each sweep
       printing the core cycles that it reached and failing on one it missed;
       ``make bench-edge-check`` shows the edge check failing at both grades
       with the stretch taken out (``+sweep_unaligned``).
     - Closed. The edge check follows the bench's own crossing model
       (listed in the README).

The part 2 changes (the write stage into the slices, the BIST clock pins on
the function clock's tap, the ``power_calc`` stage, the ``peak_refine``
select and the read registers at the pin rows) were read against the RTL,
the interface document and the locked testbench, hunting what they break at
the interfaces, at mode changes and against the pass budget. Rows S6 to S8
are the cases that have no cycle to spare.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - S6
     - With the write stage, the sequencer's delay write reaches the slice in
       the same cycle as ``cmd_pass``, and the pass takes its first delay only
       through the slice's same-cycle use of a configuration write. A second
       cycle anywhere on the configuration path would start every pass on
       the previous delay, which only the map checks would show, late.
     - moderate
     - The specification states the order (Pass). Each slice asserts
       ``delay_with_pass``: no delay write in the cycle after ``cmd_pass``.
     - The assertion in every bench run. At gate level, a checker bound to
       every slice instance in the own simulation checks, with two passes in
       the abort run. ``make wrong-design-checks`` sees both fail on a copy
       with a second register on the configuration writes.
     - Closed.
   * - S7
     - The interface document gave the abort's slice timing as a write of
       address 3 in the next cycle and every slice idle 3 cycles after the
       decode. With the write stage these become 2 and 4 cycles, and no
       check read them.
     - moderate
     - The interface document gives 2 and 4 cycles (Commands).
     - ``make abort-check`` on the final netlists: the decode cycle from two
       registers found by name, address 3 at +2 and every slice idle from +4
       (measured at 6.666 and 8.333 ns); it fails with +3 and +5 on a top
       with a second configuration register. It does not fail on a slice
       that goes idle early, and it covers an abort of armed slices only.
     - Closed, with two listed gaps: only armed slices are aborted at
       gate level, and an early idle passes.
   * - S8
     - ``power_calc``'s ``busy`` did not cover the new partial-product
       stage. The drain after the last lane is safe only because the stages
       around it happen to cover it.
     - moderate
     - ``busy`` covers every power stage. The map writer asserts
       ``no_write_after_swap``: no write in or out in the 5 cycles after a
       swap.
     - The bench's batch and collide runs with the assertion. It fails on a
       drain that does not wait for the collection. A drain that skips its
       ``map_busy`` wait is not caught, because the last map write lands one
       cycle before the swap in every run, so the wait never holds.
     - Open: a drain that skips its map_busy wait survives every run
       (listed).

The plan for Release 2.1, which shrinks the top's synthesized cells to 24,000
or fewer with no more workload power and lays the north strip out by its data
flow, was read against the requirements, the budgets and the 2.0 layouts.
Rows T1 to T3 are the faults found in the floorplan and the pass budget.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - T1
     - The channelizer, about 64% of the top's cells, needs about 0.6 mm2 at
       the strip's density, while the strip west of the first map SRAM in
       the 2.0 floorplan is about 967 um long, 0.3 to 0.4 mm2 after the
       history SRAM. Its region would run under ``u_map0`` and over the
       result path and the corridor, as 2.0's overfilled regions did.
     - high
     - The channelizer's region is sized first, from the west edge over
       slices 0 and 1. The map SRAMs move east over slices 2 and 3, with
       the result path under their pin rows.
     - The 2.1 placement: each unit's share of cells in its region (the
       floorplan check in CI), congestion at global route, and the longest
       result and write-bus wires against 2.0's.
     - Closed, with the register file, bus slave, bridge and TAP moved from
       the map gap to the channelizer's east end and the BIST controller
       placed freely, for the reasons of the run record Strip placement of
       Release 2.1.
   * - T2
     - The strip rule allowed 15% for repair, while 2.0 placed 37,278 cells
       from 27,696 synthesized (35% more). At 24,000 cells the rule sizes the
       strip for about 27,600 placed cells, where 2.0's ratio places about
       32,300, about 64% density against 55%, and the outline would be
       locked at the freeze before it was ever placed.
     - medium
     - The strip's height is set from a 2.1 placement's measured cell area
       by class at 55% density, and the top's die area is locked only at
       the freeze after that placement.
     - The 2.1 placement's area by class and the strip's measured density
       in the own utilization check.
     - Closed. The strip holds 104 rows, two more than the rule's 102, so
       that a full TopMetal2 pair stays at the north edge.
   * - T3
     - One 8x8 multiplier in ``power_calc`` takes six products a result,
       about 144 cycles for a pass's 24 results against 24 in 2.0. If the
       slower pace stretched the span that ``PASS_CYCLES`` measures, the
       locked testbench would fail.
     - medium
     - What ``PASS_CYCLES`` spans is read first. The results wait in the
       slices' result registers and are popped at the rate that
       ``power_calc`` takes them, which must not lengthen that span, and the
       map swap and ``peak_refine`` start on the last power write rather
       than a cycle count.
     - ``bench_pass_cycles`` at most 1,040 and the testbench's map and peak
       checks at both grades.
     - Closed. A pass's 24 results are collected in at most 296 cycles while
       the next pass runs, and ``PASS_CYCLES`` reads 1,036 at both grades.

The RTL freeze of 2.1 and its full pass were read in the same way, against
the interface document and the sign-off reports. Rows T4 to T7 are the
faults found there. T4 is the one change to the RTL after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - T4
     - The serial power unit squares a result's I and Q in different cycles
       and reads ``POWER_SHIFT`` at each. A write during a run that falls
       between them gives one map cell ``(res_i >>> old)^2 + (res_q >>>
       new)^2``, on neither scale, which can win the peak search or hide
       the true peak. Release 2.0 gave every cell one shift.
     - high
     - The batch sequencer takes ``POWER_SHIFT`` with ``ROWS`` and ``COLS``
       when ``CMD.RUN`` is accepted and holds it for the power unit. The
       interface document states it.
     - ``make power-shift-check``: writes during runs at every offset from
       -1 to 8 cycles of a result's squaring, every map cell against the
       specification's formula at one shift. It fails on 0e3b799 (53 wrong
       cells, 7 at no single shift) and passes on 293c997.
     - Closed at 293c997, the new RTL freeze. The check passes in the
       release build of 553d42d (run record Release 2.1).
   * - T5
     - An ``NCO_FREQ`` write while the channelizer runs takes effect one
       slot later than in Release 2.0, because the mixer now advances a
       channel's phase in the cycle after its slot, and the interface
       document does not say so.
     - medium
     - The interface document gives the cycle in which the new value is
       read and the sample that first uses it, against 2.0.
     - The document, read against ``chan_mixer``'s phase register enable
       and ``phase_next``.
     - Closed at 293c997, and so stated at the release.
   * - T6
     - The crossing constraints select cells by name patterns and apply
       nothing when a pattern matches nothing. The first full pass of 2.1
       showed it: the sign-off timer matched none of them.
     - medium
     - ``must_match`` stops the constraints with an error naming the
       pattern, for every query by pattern or filter at both levels. The
       scan-flop filter stays optional, since the synthesized netlists hold
       no scan flops.
     - A misspelt crossing pattern stops the flow's timer and sign-off's
       with the guard's message (run record Closure of Release 2.1).
     - Closed at c0ca403. Every guarded pattern matches in both timers in
       the release build of 553d42d.
   * - T7
     - The flow's extraction reads the strip's longest result wires about
       0.3 ns better than sign-off, on the wire that holds the top's worst
       path (+0.191 ns). A late change judged in the flow can then fail at
       sign-off.
     - medium
     - The cause is the via resistance (a tenth of the LEF's value in the
       flow's database) and the missing corner scale of the capacitance.
       The flow extracts as sign-off does and reads each corner back.
     - ``make endpoint-compare``: the 20 worst setup endpoints in func and
       bist, flow beside sign-off, on the layout of afbfa80.
     - Closed at 24665fc. Every one of the 20 reads 0.066 to 0.108 ns worse
       in the flow than at sign-off, on short nets that the flow's
       extraction gives a little more capacitance (run record Closure of
       Release 2.1). The release build of 553d42d reads the same 20, so the
       0.05 ns agreement is not met and stays listed, on the safe side.

Release 2.2 keeps the function, ports, register map and 150 MHz grade of
2.1 and brings the top's workload power to 140.0 mW or less (147.955 mW in
the 2.1 release build). Its plan was read against the requirements, the 2.1
sources and the 2.1 release reports, hunting what the power changes break
where they meet the rest of the design. Rows P1 to P5 are the faults found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 24 18 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - P1
     - The plan kept the 2.1 slice outline, but the requirements fix the
       slice at 52% of its synthesized area at the RTL freeze. The 2.1 slice
       synthesizes to 52.27% of its core, and the lane change alone takes
       out 204 flip-flops (about 10,000 um2), which leaves about 51.1%, so
       the outline rule fails once about 17 flip-flops are gone.
     - high
     - Both outlines are set again at the 2.2 freeze by the 2.0 and 2.1
       rules, the floorplans follow the new sizes through their queries,
       and the die-area goals move to the new outlines after the freeze.
       Until then a 2.2 layout that leaves the 2.1 goals is listed.
     - The own utilization check at the freeze, and the die-area goals of
       both levels in the release run.
     - Closed at the release. The frozen RTL of 16e0438 synthesizes to
       409,692 um2, and the outlines are 904.80 x 874.02 um (52.25%) and
       3,760.32 x 1,278.48 um with a strip of 101 rows (22fb75a). The
       die-area goals moved to these outlines (7bd5251), their pending rows
       went, and both release runs of 2e167d7 pass them: 790,813 and
       4,807,494 um2. The strip's final cells fill 54.99% of it against 55%.
   * - P2
     - The plan's figure of 13 uW a flip-flop divided the slice's
       sequential power by about 1,050 flip-flops. About 1,530 clock in
       every pass cycle, and about 430 of them have no gate and do nothing
       in a pass (the two march engines alone about 300). The lane change
       was worth about 1.8 mW a slice at zero delay, not 2.6, and the idle
       registers were not ranked at all.
     - medium
     - The first step is a table by unit, register group and gate from the
       2.1 layouts, with the flip-flops counted from the netlist. Gating the
       idle BIST logic becomes the first lever.
     - ``make power-table`` on the 2.1 release build, and the sign-off
       power at the 2.2 full pass.
     - Closed. The table of the 2.1 release build ranked the BIST gates
       first (12.96 mW estimated at the top), then the lane sums (11.07 mW
       at zero delay). The BIST gates measured 14.65 mW at the top
       (run record Power table of Release 2.1). At the release the top reads
       118.212 mW and each slice 23.118 mW in the sign-off power check
       (147.955 and 29.820 mW at 2.1).
   * - P3
     - Sign-off power rests on activity without cell delays. Moving the
       adders behind the multipliers removes the registers that stop their
       glitches, and the zero-delay table credits the removed flip-flops
       while charging none of the new glitches. The goal could be met on
       paper with no real saving, and IR and EM would be sized on that
       figure.
     - medium
     - The lane and rotator changes are judged on a delay-annotated
       gate-level run of one routed slice over a pass, before and after,
       in the same window, with the glitch share stated beside the power.
     - ``make timed-power`` on the 2.1 slice and on the 2.2 slice.
     - Closed. On one pass, in the router's timer, the 2.1 slice reads
       25.865 mW at zero delay and 33.215 mW timed (22.1% glitches), and the
       slice with both changes 23.234 and 30.398 mW (23.6%). In OpenROAD,
       which the sign-off power check runs, the same passes read 30.005 and
       38.822 mW (22.7%) and 26.704 and 34.905 mW (23.5%), so both changes
       keep their gain with the glitches charged. The frozen slice reads
       23.628 and 32.020 mW in OpenROAD (26.2%), and the release slice of
       2e167d7 23.233 and 31.489 mW in OpenROAD (26.2%) and 20.698 and
       27.920 mW in the router's timer (25.9%), with the lanes at 36.3%
       glitches. The top's own logic has a glitch share of 37.4% with
       delays (25.958 and 41.443 mW in OpenROAD), so the chip reads 167.4 mW
       timed against 118.2 mW at sign-off (run record Timed power of the 2.2
       top). IR and EM are checked at 1.25 times the zero-delay figure, and
       at the timed figure, 1.41 times it, both still lie inside their
       limits.
   * - P4
     - A rule that gates every register that holds for long stretches
       selects the top's write stages, whose inputs change about twice a
       pass. A gate's latency put these buses about 0.05 ns short at
       150 MHz in the 2.0 trial, and a gate enabled by ``cfg_we`` leaves
       ``cfg_we_q`` at 1 after a write, so an ABORT write repeats in every
       cycle, arming is cancelled and the batch never starts.
     - medium
     - The write stages stay on the free-running ``clk_core``, as the
       specification requires. Valid bits, counters and handshake state
       stay ungated everywhere.
     - The locked bench's abort, batch and collide runs at both grades,
       and the slice's ``delay_with_pass`` assertion.
     - Closed. The write stages and every valid, counter and handshake
       register stay on the free-running clocks. The gates of the holding
       registers open on their load conditions, or at the slice on the
       port strobes that qualify every read of the port registers. The
       bench passes all 12 runs at both grades in both simulators at 16e0438,
       and in both release runs of 2e167d7; the collide margin at both
       grades is one of the own simulation checks of make signoff.
   * - P5
     - The channelizer had almost nothing left to gate: every data register
       of the mixer and the FIR is gated to its used slots. What still
       clocks in idle slots is valids, counters and the history port's
       registers (about 0.1 mW), and a gated valid chain would hold
       ``data_valid`` at 1, add the last word again, and keep the history
       SRAM's ``MEN`` high across a ``BIST_EN`` change.
     - low
     - No channelizer lever.
     - The locked bench's channel runs and the ``bist_switch_idle``
       assertion.
     - Closed. The channelizer is unchanged in 2.2. With delays it holds
       most of the top's glitch power (run record Timed power of the 2.2
       top), which no lever of 2.2 addresses.
