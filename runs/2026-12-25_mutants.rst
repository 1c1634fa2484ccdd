Mutant survivors of the function check
=======================================

The mutant check of both levels was run on the bench of commit a529d37 with
``signoff run signoff/NAME.toml --only mutants -j 4``. The top caught 23 of
30 mutants of the full draw against a bar of 26, and 18 of 20 of the control
draw. The slice passed with 26 of 30 and 15 of 20. Every survivor was traced
through the RTL to the ports. One of them, in the reference reads of a pass,
changes the results and is now caught. The others change nothing that a port
shows under the specified inputs, so the top stays below its bar for this
draw. The RTL was not changed.

Reference read at the start of a pass
-------------------------------------

A pass reads the reference SRAM in its first cycle whatever the first delay,
and after that once per word. With the first-cycle condition inverted, a pass
whose first delay is not a multiple of four skips that read, and lane 0 takes
its first reference sample from the word that the previous pass left in the
read register. The bench did not see this for two reasons. Every first delay
of the workload run (1016, 1022 and 4 modulo 1024) either starts on a word
boundary or lies in the word that the previous pass ended with. The geometry
run, whose first delays do not, captures at output instant 0. Only the
outer FIR tap has history there, so the first rover sample is 0 with this
stimulus, and the wrong reference sample is multiplied by it.

The workload run now uses a ``DELAY_START`` of 1015. Its passes start at
1015, 1021 and 3, every one inside a word, and the first pass of each row
follows a pass that ended in another word. The mutant now fails in the peaks
and the map:

.. code-block:: text

   MISMATCH 1023.314 us: PEAK_POWER of slice 1 (0x0094): expected 0x4cdd241d, got 0x4ca7b401
   MISMATCH 1024.281 us: map word 0 (slice 0 row 0 column 0): expected 0x0006bca1, got 0x00066085

The change costs no simulated time.

Survivors that no port shows
----------------------------

A lost reset shows only where the register's input holds its value during
the reset and the value is used after the release before it is loaded again.
Every reset is held for at least 200 ns with its clock running, so a register
whose input comes from logic in reset is cleared by the first clock edges of
the reset just as by the reset itself. Three of the lost resets are still
not equivalent in the strict sense: a reset released before the next clock edge
would show ``valid_square``, ``cfg_we_q`` and ``ch_out_data``, and the
specification rules such a reset out. The bench applies no such reset.

Top, full draw:

=========================================  ===============================================  ===============================================
mutant                                     what it changes                                  why no test can show it
=========================================  ===============================================  ===============================================
``expect_pipe``, march_engine.sv:149       reset lost in the reference engine of slice 3,   ``element`` is held at 0 in reset, so zeros are
                                           so the pipeline shifts on during the reset       shifted in, and it is read only with a read in
                                                                                            the compare stage, which ``read_pipe`` (reset)
                                                                                            marks no earlier than 256 cycles into a run
``cfg_we_q``, caf_slice.sv:89              reset lost in slice 0, so the port register      ``cfg_we`` comes from the batch sequencer, reset
                                           samples ``cfg_we`` during the reset              from the same ``rst_core_n`` through an equal
                                                                                            synchronizer, so it is 0 in every cycle of the
                                                                                            slice's reset
``run_cols``, batch_seq.sv:135             reset lost, so the column count of the last      read only during a run (row end, lane discard,
                                           run survives a core reset                        edge test of the peak), and loaded when every
                                                                                            ``CMD.RUN`` is accepted
``held_wdata``, ahb_bridge.sv:68           reset lost, so the last write data survives a    both halves of the crossing are reset together,
                                           reset                                            and a request opens only with ``xfer_start``,
                                                                                            which loads the register on the same edge
``valid_square``, power_calc.sv:19         reset lost, so the valid pipeline shifts on      ``valid_shift`` is held at 0, so the bit is 0
                                           during the reset                                 from the first clock edge of the reset, and the
                                                                                            stages it drives are held in reset until then
``mark_done``, chan_out.sv:47              inverted, so ``CAPTURE_TIME`` is loaded in       its source changes only at a mark, so the
                                           every cycle but one and takes a new mark one     register differs in one core cycle after each
                                           ``clk_core`` cycle earlier                       mark, and no port shows the cycle of a mark
                                                                                            that a host read could be placed against
``stage1``, sync_2ff.sv:13                 reset lost in the TAP's synchronizer of status   the bit is 1 only for a faulty SRAM, which the
                                           bit 5, the MBIST ``FAIL`` bit of the reference   kit's model cannot be, and the stage is also
                                           SRAM of slice 0, which then passes one ``tck``   loaded by the two ``tck`` edges that release
                                           cycle early after a reset                        the crossing reset
=========================================  ===============================================  ===============================================

Top, control draw:

=========================================  ===============================================  ===============================================
mutant                                     what it changes                                  why no test can show it
=========================================  ===============================================  ===============================================
``rover_index[4]``, pass_ctrl.sv:64        stuck at 0 on the hold path in slice 3, so the   the index is held only in the first cycle of a
                                           bit is cleared where the index is held           pass and after its 1,024th step, where it is 0
``ref_issue``, pass_ctrl.sv:45             window stuck at 1 in slice 3, so reference       the extra shifts come after the last product,
                                           reads and delay shifts go on to the end of the   and the next pass shifts six new samples in
                                           pass                                             before its first product
=========================================  ===============================================  ===============================================

Slice, both draws:

=========================================  ===============================================  ===============================================
mutant                                     what it changes                                  outcome
=========================================  ===============================================  ===============================================
``ref_men``, pass_ctrl.sv:89               ``cycle == REF_FIRST`` inverted, see above       caught by the workload run
``SCE``, clock_gate.sv:8                   test pin of a product clock gate stuck at 0,     shows only with ``test_mode`` high, for which
                                           so the gate stays closed in test mode            the specification defines no function but
                                                                                            scan, and the RTL ties ``scan_out`` low
``ch_out_data``, ch_feedthrough.sv:29      reset lost, so the east register takes the       the west register is reset, so the east one is
                                           west register during the reset                   0 from the first clock edge of the reset
``write_delay``, caf_slice.sv:108          ``cfg_we_q`` stuck at 1, so ``PASS_DELAY`` is    the top leaves ``cfg_addr`` at 2 only with the
                                           loaded whenever ``cfg_addr`` holds 2             delay it has just written to every slice
``last_step``, march_engine.sv:62          ``element == 0`` stuck at 0, so up(w0) takes     only the run time changes, and the
                                           two cycles a word and the run 256 cycles         specification sets no MBIST duration
                                           longer
``reads_pending``, march_engine.sv:205     ``|read_pipe`` stuck at 0, so the engine         the last compare and signature step follow
                                           leaves its drain state two cycles sooner         regardless of the state, before the slice
                                                                                            reports done
``stage1``, reset_sync.sv:11               stuck at 1, so the slice leaves reset one        the top and the channel bus are idle then, and
                                           cycle before the top                             the first transfer reaches the core several
                                                                                            cycles after its release
``block``, caf_slice.sv:300                stuck at 0, so the reference port takes writes   the register block refuses such writes with
                                           during a pass or BIST                            ERROR, so no slice receives one
``bist_accept``, caf_slice.sv:195          ``cmd_pass_q`` stuck at 0, so ``cmd_bist`` is    the top never raises both in one cycle, since
                                           taken together with ``cmd_pass``                 MBIST halts the batch sequencer first
=========================================  ===============================================  ===============================================

Results
-------

Each check was run once before the change (bench of commit a529d37) and once
after it (commit 322b593), each in its own folder under ``build/mutants/``,
with the same draw.

=====  =======  ==========  ==========  ====  =====================
level  draw     before      after       bar   folders
=====  =======  ==========  ==========  ====  =====================
top    all      23 of 30    23 of 30    26    top_before, top_after
top    control  18 of 20    18 of 20    14    top_before, top_after
slice  all      26 of 30    27 of 30    26    slice_before,
                                              slice_after
slice  control  15 of 20    15 of 20    14    slice_before,
                                              slice_after
=====  =======  ==========  ==========  ====  =====================

The full draw after the change, top first:

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)

The bench keeps its nine runs. ``signoff run ... --only bench`` passed at
both levels after the change, with ``rtl_simulation_s`` of 27.5 s (top) and
30.0 s (slice, on a loaded machine), against 29.9 s and 35.2 s in the runs
before. The workload run still simulates 1,101.3 us.

The top's full draw stays open at 23 of 30. The reasons above come from
reading the RTL and the port timing, not from a proof, and the check's own
proof did not settle these mutants within its time.

Reset hold check, withdrawn
---------------------------

A checker was tried that holds every asynchronously reset register to its
reset value while its reset is asserted: a file generated from the RTL bound
one instance into each module and reset net, 276 registers in 31 modules,
sampled 10 ps after each assertion and then every nanosecond for the first
microsecond and every 100 ns until the release. With the reset of
``run_cols`` removed in a scratch copy, the resets run failed at the core
reset in mid-run::

  RESET kluang_caf_tb.dut.u_batch_seq.u_reset_hold_rst_n: run_cols not at the reset value at 846164.096 ns,
    0.010 ns after the reset (rtl/top/batch_seq.sv:76,135,331)

It changed no mutant count (top 23 of 30 and 18 of 20, slice 27 of 30 and
15 of 20, in build/tb_reset/mut and mut_slice), because the mutant check
simulates each level as one flattened netlist, in which no bound module
exists. The whole sign-off of the top at commit 962b800 then failed its
``design`` check::

  fail bench/inside: 45 places where the bench reaches inside the design: tb/kluang_caf_resets.svh:4 bind adc_cdc, ...

The testbench must stay at the design's ports, so the checker, its generator
and the include were removed again. The bench is as it was at commit
1b50e74. The survivors stay open for the reasons in the tables above.

Proofs with patience
--------------------

For every survivor the mutant check runs two analyses on a model of the whole
level that starts from zeros with every input free, the macros cut out and
their pins taken as outputs. The first asks whether the change reaches more
than an SRAM's pins (``spread``, property directed reachability, 21 s of CPU),
the second whether it changes any output (``proof``, sequential equivalence of
the level against its mutant, 20 s of CPU). In the release build every one of
the top's nine survivors (full draw 4, 8, 9, 17, 19, 23 and 29, control draw
96 and 100) left an empty proof log at that limit. The slice's model is small
enough that the same kinds of proof end in under a second. The top's miter
keeps 24,858 flip-flops and 505,003 AND nodes after reduction, and the
register correspondence that comes before the proof takes 48 s by itself.

``patience = 3`` was tried first (folder ``top_p3``). The proofs' command lines
in ``mutants/proofs/`` were unchanged, ``prlimit --cpu=20`` for the proof and
``--cpu=21`` for the spread, and every verdict was that of the run without
patience. The sign-off command (1.6d) does not scale these two limits with
patience. Each command line was then run by hand from its ``.log.cmd`` with
the CPU limit raised to between 300 and 1,800 s, on the models that the runs
wrote. For an undecided analysis the table gives the limit that it ran into.

======  =========================================  =======================  =======  ===================================  ========
number  mutant                                     proof                    CPU      spread                               outcome
======  =========================================  =======================  =======  ===================================  ========
4       ``expect_pipe`` lost reset, slice 3        undecided                600 s    undecided at 600 s                   survivor
8       ``cfg_we_q`` lost reset, slice 0           undecided                600 s    undecided at 300 s                   survivor
9       ``run_cols`` lost reset                    undecided                600 s    undecided at 300 s                   survivor
17      ``held_wdata`` lost reset                  not equivalent, frame 3  58 s     beyond the SRAMs, frame 9 (top_p1)   survivor
19      ``valid_square`` lost reset                undecided                900 s    undecided at 600 s                   survivor
23      ``mark_done`` inverted                     not equivalent, frame 1  85 s     beyond the SRAMs, frame 10 (top_p1)  survivor
29      TAP ``stage1`` of status bit 5 lost reset  undecided                600 s    undecided at 300 s                   survivor
96      ``rover_index[4]`` held at 0, slice 3      undecided                1,800 s  undecided at 1,800 s                 survivor
100     ``ref_issue`` stuck at 1, slice 3          undecided                300 s    undecided at 1,800 s                 survivor
======  =========================================  =======================  =======  ===================================  ========

An undecided proof ran into its limit after the bounded check of its first
eight frames::

  No output failed in 7 frames.  Time =     0.04 sec
  Reached limit on the number of timeframes (8).

The two that ended found a difference::

  Output 0 of miter "proof_proof_miter" was asserted in frame 3. Time =     0.03 sec
  Networks are not equivalent.

No survivor was proved equivalent or set aside, so no mutant was replaced by a
new draw and the bench needed no new test. The two proofs that ended do not
contradict the traces above. The model has 1,122 inputs, the SRAM outputs
among them, and 927 outputs, of which 59 bits are ports and the rest pins of
the cut-out macros. Its resets and ``test_mode`` are as free as every other input, so a
difference in the model need not reach a port under the specified inputs,
and the traces give why the bench cannot show either mutant at a port. The
bench was not changed, so the slice's check was not repeated.

``patience = 5`` is kept in the top's configuration. It covers the 85 s of the
slowest proof that ends, and no further proof or spread ends up to the limits
in the table. As the command stands it does not lengthen the mutant proofs,
so it adds no run time to the mutant check. It multiplies the time-outs of
the other tools of a whole run, such as the RTL equivalence check, which
costs time only when a tool runs into its time-out.

=====  =======  =======  ========  ========  ========  ====
level  draw     release  top_p1    top_p3    top_p5    bar
=====  =======  =======  ========  ========  ========  ====
top    all      23 / 30  23 / 30   23 / 30   23 / 30   26
top    control  18 / 20  18 / 20   18 / 20   18 / 20   14
=====  =======  =======  ========  ========  ========  ====

The runs are ``signoff run signoff/kluang_caf.toml --only mutants -j 4`` in
``build/mutants/top_p1`` (no patience, 524 s), ``top_p3`` (726 s, with the
proofs by hand beside it) and ``top_p5`` (the configuration of commit d9ebc97,
644 s), and the proofs by hand in ``build/hand``. The release column is the
release run of commit 2941a4b. In ``top_p5`` the proofs again ran at 20 s and
the spreads at 21 s, and it ended as the others::

  OPEN  mutants      1 of 2 items passed, 644 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The spread of 17 ended within its limit in ``top_p1`` and not in the two later
runs. The top stays at 23 of 30 against the bar of 26, and the item stays
open.
