Mutant survivors of the function check
=======================================

The mutant check of both levels was run on the bench of commit a529d37 with
``signoff run signoff/NAME.toml --only mutants -j 4``. The top caught 23 of
30 mutants of the full draw against a bar of 26, and 18 of 20 of the control
draw. The slice passed with 26 of 30 and 15 of 20. Every survivor was traced
through the RTL to the ports. One of them, in the reference reads of a pass,
changes the results and is now caught. The others change nothing that a port
shows under the specified inputs, so the top stays below its bar for this
draw.

Reference read at the start of a pass
-------------------------------------

A pass reads the reference SRAM in its first cycle whatever the first delay,
and after that once per word. With the first-cycle condition inverted, a pass
whose first delay is not a multiple of four skips that read, and lane 0 takes
its first reference sample from the word that the previous pass left in the
read register. The bench did not see this for two reasons. Every first delay
of the workload run (1016, 1022 and 4 modulo 1024) either starts on a word
boundary or lies in the word that the previous pass ended with. The geometry
run, whose first delays do not, captures at output instant 0, whose sample is
0 because the FIR has only one tap of history there, so the lost sample
multiplies a zero rover sample.

The workload run now uses a ``DELAY_START`` of 1015. Its passes start at
1015, 1021 and 3, every one inside a word, and the first pass of each row
follows a pass that ended in another word. The mutant then fails at the first
map word:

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
the reset just as by the reset itself.

Top, full draw:

====================================================  ==============================================  ===============================================
mutant                                                what it changes                                 why no test can show it
====================================================  ==============================================  ===============================================
``march_engine.sv:149``, ``expect_pipe`` of the       the expectation pipeline shifts on during the   ``element`` is held at 0 in reset, so zeros are
reference engine of slice 3, never reset              reset                                           shifted in, and it is read only with a read in
                                                                                                      the compare stage, which ``read_pipe`` (reset)
                                                                                                      marks no earlier than 256 cycles into a run
``caf_slice.sv:89``, ``cfg_we_q`` of slice 0, never   the port register samples ``cfg_we`` during     ``cfg_we`` comes from the batch sequencer, reset
reset                                                 the reset                                       from the same ``rst_core_n`` through an equal
                                                                                                      synchronizer, so it is 0 in every cycle of the
                                                                                                      slice's reset
``batch_seq.sv:135``, ``run_cols`` never reset        the column count of the last run survives a     read only during a run (row end, lane discard,
                                                      core reset                                      edge test of the peak), and loaded when every
                                                                                                      ``CMD.RUN`` is accepted
``ahb_bridge.sv:68``, ``held_wdata`` never reset      the last write data survives a reset            both halves of the crossing are reset together,
                                                                                                      and a request opens only with ``xfer_start``,
                                                                                                      which loads the register on the same edge
``power_calc.sv:19``, ``valid_square`` never reset    the valid pipeline shifts on during the reset   ``valid_shift`` is held at 0, so the bit is 0
                                                                                                      from the first clock edge of the reset, and the
                                                                                                      stages it drives are held in reset until then
``chan_out.sv:47``, ``mark_done`` inverted            ``CAPTURE_TIME`` is loaded in every cycle but   its source changes only at a mark, so the
                                                      one and takes a new mark one ``clk_core``       register differs in one core cycle after each
                                                      cycle earlier                                   mark, and no port shows the cycle of a mark
                                                                                                      that a host read could be placed against
``sync_2ff.sv:13``, first stage of the TAP's          the MBIST ``FAIL`` bit of the reference SRAM    the bit is 1 only for a faulty SRAM, which the
synchronizer of status bit 5, never reset             of slice 0 passes one ``tck`` cycle early       kit's model cannot be, and the stage is also
                                                      after a reset                                   loaded by the two ``tck`` edges that release
                                                                                                      the crossing reset
====================================================  ==============================================  ===============================================

Top, control draw:

====================================================  ==============================================  ===============================================
mutant                                                what it changes                                 why no test can show it
====================================================  ==============================================  ===============================================
``pass_ctrl.sv:64``, ``rover_index[4]`` of slice 3    bit 4 of the rover index is cleared in the      the index is held only in the first cycle of a
stuck at 0 on the hold path                           cycles where the index is held                  pass and after its 1,024th step, where it is 0
``pass_ctrl.sv:45``, reference window of slice 3      reference reads and delay shifts go on to the   the extra shifts come after the last product,
stuck at 1                                            end of the pass                                 and the next pass shifts six new samples in
                                                                                                      before its first product
====================================================  ==============================================  ===============================================

Slice, both draws:

====================================================  ==============================================  ===============================================
mutant                                                what it changes                                 outcome
====================================================  ==============================================  ===============================================
``pass_ctrl.sv:89``, ``cycle == REF_FIRST``           see above                                       caught by the workload run
inverted in ``ref_men``
``clock_gate.sv:8``, test pin of a product clock      the gate stays closed with ``test_mode`` high   shows only with ``test_mode`` high, for which
gate stuck at 0                                                                                       the specification defines no function but
                                                                                                      scan, and the RTL ties ``scan_out`` low
``ch_feedthrough.sv:29``, ``ch_out_data`` never       the east register takes the west register       the west register is reset, so the east one is
reset                                                 during the reset                                0 from the first clock edge of the reset
``caf_slice.sv:108``, ``cfg_we_q`` stuck at 1 in      ``PASS_DELAY`` is loaded whenever               the top leaves ``cfg_addr`` at 2 only with the
``write_delay``                                       ``cfg_addr`` holds 2                            delay it has just written to every slice
``march_engine.sv:62``, ``element == 0`` stuck at 0   up(w0) takes two cycles a word, the run 256     only the run time changes, and the
in ``last_step``                                      cycles longer                                   specification sets no MBIST duration
``march_engine.sv:205``, ``|read_pipe`` stuck at 0    the engine leaves its drain state two cycles    the last compare and signature step follow
in ``reads_pending``                                  sooner                                          regardless of the state, before the slice
                                                                                                      reports done
``reset_sync.sv:11``, ``stage1`` stuck at 1           the slice leaves reset one cycle before the     the top and the channel bus are idle then, and
                                                      top                                             the first transfer reaches the core several
                                                                                                      cycles after its release
``caf_slice.sv:300``, ``block`` of the reference      reference writes are taken during a pass or     the register block refuses such writes with
port stuck at 0                                       BIST                                            ERROR, so no slice receives one
``caf_slice.sv:195``, ``cmd_pass_q`` stuck at 0 in    ``cmd_bist`` is taken together with             the top never raises both in one cycle, since
``bist_accept``                                       ``cmd_pass``                                    MBIST halts the batch sequencer first
====================================================  ==============================================  ===============================================

Results
-------

TODO
