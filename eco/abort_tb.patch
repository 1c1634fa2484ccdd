diff -ruN a/tb/caf_bench_pkg.sv b/tb/caf_bench_pkg.sv
--- a/tb/caf_bench_pkg.sv
+++ b/tb/caf_bench_pkg.sv
@@ -159,6 +159,7 @@
 
     bit     adc_run = 0;
     bit     adc_paused = 0;
+    longint adc_stop = -1;
     bit     adc_junk = 0;
     bit     adc_gaps = 0;
     int unsigned adc_cycle = 0;
@@ -172,7 +173,7 @@
     function void adc_next(output logic valid, output logic [11:0] sample_i, output logic [11:0] sample_q);
       int xi, xq;
       bit live;
-      live = adc_run && !adc_paused;
+      live = adc_run && !adc_paused && (adc_stop < 0 || adc_n < adc_stop);
       valid = live;
       sample_i = 0;
       sample_q = 0;
@@ -477,7 +478,7 @@
         mismatch($sformatf("CAPTURE_TIME %0d outside instants %0d..%0d of the command", marked, lowest, highest));
     endtask
 
-    task capture_end(output int marked, input bit expect_good = 1);
+    task capture_end(output int marked, input bit expect_good = 1, input bit clear_flags = 1);
       logic [31:0] status;
       int          polls;
       polls = 0;
@@ -499,6 +500,7 @@
             rover[s][n] = chan.sample(slice_channel[s], marked + n);
         report_levels(marked);
       end
+      if (!clear_flags) return;
       reg_write(R_STATUS, 32'h6);
       read_status(status);
       if (status[CAPTURE_DONE] || status[CAPTURE_ERROR]) mismatch($sformatf("capture flags not cleared, STATUS 0x%08h", status));
@@ -1741,6 +1743,577 @@
       check_clean_status();
     endtask
 
+    // capture abort
+
+    localparam logic [31:0] CMD_CAPTURE = 32'h1;
+    localparam logic [31:0] CMD_RUN     = 32'h2;
+    localparam logic [31:0] CMD_ABORT   = 32'h4;
+    localparam real CORE_NS = 8.333;
+    localparam real FAB_NS  = 16.666;
+
+    // the ADC stream stops at the next instant boundary, and the channelizer drains
+    task hold_samples();
+      adc_stop = (adc_n / decim + 1) * decim;
+      do @(posedge bus.clk_adc); while (adc_n < adc_stop);
+      wait_us(1.5);
+    endtask
+
+    task free_samples();
+      adc_stop = -1;
+    endtask
+
+    // Samples up to index last go, the last one on an ADC edge that lies 0.1 to 0.5
+    // core periods before a clk_core edge, so that every release meets the core in
+    // the same phase. Returns on that core edge.
+    task release_to(longint last);
+      realtime core_at;
+      realtime sample_at;
+      real     lead;
+      adc_stop = last;
+      do @(posedge bus.clk_adc); while (adc_n < last);
+      forever begin
+        @(posedge bus.clk_adc);
+        sample_at = $realtime + ADC_NS;
+        @(posedge bus.clk_core);
+        core_at = $realtime;
+        lead = (core_at + CORE_NS * $ceil((sample_at - core_at) / CORE_NS) - sample_at) / CORE_NS;
+        if (lead > 0.1 && lead < 0.5) break;
+      end
+      adc_stop = last + 1;
+      do @(posedge bus.clk_adc); while (adc_n <= last);
+      @(posedge bus.clk_core);
+    endtask
+
+    // Write to CMD whose address phase is sampled on the first clk_fab edge after
+    // clk_core edge `cycles` counted from `origin`. Here clk_fab runs at exactly half
+    // clk_core, so its edges follow every other core edge, and its next low phase is
+    // stretched by a core period when the write is due after one of the others.
+    task write_at(input realtime origin, input int cycles, input logic [31:0] command, output bit error);
+      realtime     target;
+      realtime     next;
+      logic [31:0] unused;
+      target = origin + cycles * CORE_NS;
+      @(posedge bus.clk_fab);
+      if (target - $realtime < FAB_NS)
+        fail_now($sformatf("write of 0x%0h due at core cycle %0d is already too late", command, cycles));
+      next = $realtime + FAB_NS * $ceil((target - $realtime) / FAB_NS);
+      if (next - target > CORE_NS) begin
+        bus.fab_stretch = 1;
+        next -= CORE_NS;
+      end
+      while ($realtime < next - FAB_NS - CORE_NS - 1.0) @(posedge bus.clk_fab);
+      #1;
+      ahb_transfer(1, R_CMD, command, unused, error, 3'd2, 2'b10, 1);
+    endtask
+
+    task command_okay(logic [31:0] command, string what);
+      logic [31:0] unused;
+      bit          error;
+      ahb_transfer(1, R_CMD, command, unused, error);
+      if (error) mismatch($sformatf("%s: ERROR", what));
+    endtask
+
+    // no irq may rise while quiet is set
+    bit irq_quiet = 0;
+
+    task watch_irq();
+      fork
+        forever begin
+          @(posedge bus.irq);
+          if (irq_quiet) mismatch("irq raised with no flag set");
+        end
+      join_none
+    endtask
+
+    task quiet_irq(bit quiet);
+      if (quiet) begin
+        wait_fab(4);
+        if (bus.irq !== 1'b0) mismatch("irq high where no flag is set");
+      end
+      irq_quiet = quiet;
+    endtask
+
+    // capture ended by an abort: no flag of its own, flags set before kept
+    task check_aborted(string what, logic [31:0] kept = 0);
+      logic [31:0] status;
+      read_status(status);
+      if (status[CAPTURE_BUSY] || status[CAPTURE_VALID] || status[CAPTURE_DONE] !== kept[CAPTURE_DONE]
+          || status[CAPTURE_ERROR] !== kept[CAPTURE_ERROR])
+        mismatch($sformatf("%s: STATUS 0x%08h after the abort", what, status));
+    endtask
+
+    task run_one_pass(int delay_start);
+      set_geometry(1, caf_pkg::LANES, 97 * delay_start, 0, delay_start);
+      model_run_fitted();
+      run_batch(0);
+    endtask
+
+    task capture_and_run(int delay_start);
+      int marked;
+      capture(marked);
+      run_one_pass(delay_start);
+    endtask
+
+    // waits until CAPTURE_TIME moves from its value before the capture
+    task wait_mark(input logic [31:0] previous, output int marked);
+      logic [31:0] data;
+      int          polls;
+      polls = 0;
+      do begin
+        wait_us(1.0);
+        reg_read(R_CAPTURE_TIME, data);
+        if (++polls > 50) fail_now("capture not marked");
+      end while (data == previous);
+      marked = int'(data);
+    endtask
+
+    // capture armed with the stream held, then one instant let through
+    task arm_and_release(output longint held, output realtime origin);
+      held = adc_stop;
+      command_okay(CMD_CAPTURE, "CAPTURE with the stream held");
+      wait_us(0.3);
+      release_to(held + decim - 1);
+      origin = $realtime;
+    endtask
+
+    // aborts around the capture command and the marked instant
+    task test_abort_capture();
+      int          marked;
+      int          first;
+      int          turn;
+      int          instant;
+      int          shift[3];
+      longint      held;
+      realtime     origin;
+      realtime     started;
+      logic [31:0] status;
+      logic [31:0] data;
+      logic [31:0] previous;
+      bit          error;
+      watchdog_us = 8000;
+      default_signal();
+      irq_enable = 1;
+      bring_up();
+      watch_irq();
+      quiet_irq(1);
+
+      // nothing to abort
+      command_okay(CMD_ABORT, "abort while idle");
+      read_status(status);
+      check_word("STATUS after an abort while idle", status, 32'h0000_F000);
+      reg_expect(R_CAPTURE_TIME, 0, "CAPTURE_TIME after an abort while idle");
+
+      // A middle sample, with the references written meanwhile. The wait keeps the
+      // mark off instant 0, which would leave CAPTURE_TIME at its reset value.
+      wait_us(5.0);
+      capture_start();
+      noise_references();
+      wait_mark(0, marked);
+      do wait_us(2.0); while (adc_n < longint'(marked + SAMPLES / 2) * decim);
+      command_okay(CMD_ABORT, "abort at the middle sample");
+      check_aborted("abort at the middle sample");
+
+      // armed with the mark pending, the abort in successive core cycles after CAPTURE
+      hold_samples();
+      for (int k = 5; k < 13; k++) begin
+        reg_read(R_CAPTURE_TIME, previous);
+        command_okay(CMD_CAPTURE, "CAPTURE with the stream held");
+        @(posedge bus.clk_core);
+        write_at($realtime, k, CMD_ABORT, error);
+        if (error) mismatch("abort of an armed capture: ERROR");
+        check_aborted($sformatf("abort %0d core cycles after CAPTURE", k));
+        release_to(adc_stop + 3 * decim - 1);
+        wait_us(1.0);
+        reg_expect(R_CAPTURE_TIME, previous, "CAPTURE_TIME after instants past an aborted capture");
+      end
+
+      // One instant after the mark request, the abort swept from before its channel-0
+      // word leaves until every slice has taken its first sample.
+      first = -1;
+      for (int d = 5; d < 300 && (first < 0 || d < first + 56); d++) begin
+        reg_read(R_CAPTURE_TIME, previous);
+        arm_and_release(held, origin);
+        write_at(origin, d, CMD_ABORT, error);
+        if (error) mismatch($sformatf("abort %0d core cycles after the marked instant: ERROR", d));
+        check_aborted($sformatf("abort %0d core cycles after the marked instant", d));
+        reg_read(R_CAPTURE_TIME, data);
+        if (data == held / decim) begin
+          if (first < 0) first = d;
+        end else begin
+          check_word($sformatf("CAPTURE_TIME after an abort %0d core cycles after the instant", d), data, previous);
+          if (first >= 0) mismatch($sformatf("mark taken back by an abort %0d core cycles after the instant", d));
+        end
+        wait_us(1.0);
+      end
+      if (first <= 5) fail_now("abort sweep does not start before the mark");
+      $display("aborts from core cycle %0d after the last sample of the marked instant find it marked", first);
+
+      // Abort as the marked channel-0 word leaves, with the stream going on, then
+      // CAPTURE swept across the next instant: it marks that one or the one after.
+      turn = -1;
+      for (int x = first + 24; x < first + 84 && (turn < 0 || x < turn + 4); x++) begin
+        arm_and_release(held, origin);
+        free_samples();
+        write_at(origin, first, CMD_ABORT, error);
+        if (error) mismatch("abort at the marked instant: ERROR");
+        write_at(origin, x, CMD_CAPTURE, error);
+        if (error) mismatch($sformatf("CAPTURE %0d core cycles after an aborted instant: ERROR", x));
+        wait_us(1.5);
+        reg_read(R_CAPTURE_TIME, data);
+        instant = int'(held / decim);
+        if (data == instant + 1) begin
+          if (turn >= 0) mismatch($sformatf("CAPTURE at core cycle %0d marks an earlier instant than one before it", x));
+        end else if (data == instant + 2) begin
+          if (turn < 0) turn = x;
+        end else begin
+          mismatch($sformatf("CAPTURE at core cycle %0d after aborted instant %0d marks instant %0d", x, instant, data));
+        end
+        command_okay(CMD_ABORT, "abort of the swept capture");
+        check_aborted("abort of the swept capture");
+        hold_samples();
+      end
+      if (turn <= first + 24) fail_now("CAPTURE sweep does not cross the next instant");
+      $display("CAPTURE from core cycle %0d after an aborted instant marks the instant after the next", turn);
+
+      // the earliest CAPTURE and the two at the turn, as whole captures
+      shift = '{first + 24 - turn, -1, 0};
+      foreach (shift[k]) begin
+        arm_and_release(held, origin);
+        free_samples();
+        write_at(origin, first + k, CMD_ABORT, error);
+        if (error) mismatch("abort at the marked instant: ERROR");
+        capture_issued = adc_n;
+        write_at(origin, turn + shift[k], CMD_CAPTURE, error);
+        capture_accepted = adc_n;
+        if (error) mismatch("CAPTURE after an abort at the marked instant: ERROR");
+        quiet_irq(0);
+        capture_end(marked);
+        instant = int'(held / decim) + (shift[k] < 0 ? 1 : 2);
+        check_word($sformatf("CAPTURE_TIME of CAPTURE %0d core cycles after an aborted instant", turn + shift[k]),
+                   marked, instant);
+        run_one_pass(3 + 5 * k);
+        quiet_irq(1);
+        hold_samples();
+      end
+      free_samples();
+
+      // with CAPTURE or RUN in the same write: the abort, then the other as if alone
+      capture_start();
+      ahb_expect_error(1, R_CMD, CMD_ABORT | CMD_CAPTURE, "ABORT and CAPTURE during a capture");
+      check_aborted("ABORT and CAPTURE during a capture");
+      capture_start();
+      ahb_expect_error(1, R_CMD, CMD_ABORT | CMD_RUN, "ABORT and RUN during a capture");
+      check_aborted("ABORT and RUN during a capture");
+      capture_start();
+      ahb_expect_error(1, R_CMD, 32'h7, "ABORT, CAPTURE and RUN during a capture");
+      check_aborted("ABORT, CAPTURE and RUN during a capture");
+      ahb_expect_error(1, R_CMD, 32'h7, "ABORT, CAPTURE and RUN while idle");
+      ahb_expect_error(1, R_CMD, CMD_ABORT | CMD_RUN, "ABORT and RUN with no capture held");
+      reg_write(R_CTRL, {30'd0, irq_enable, 1'b0});
+      ahb_expect_error(1, R_CMD, CMD_ABORT | CMD_CAPTURE, "ABORT and CAPTURE with CHAN_EN 0");
+      read_status(status);
+      check_word("STATUS after refused commands with ABORT", status, {15'd0, display_buffer[0], 16'hF000});
+      enable_channelizer();
+      capture_issued = adc_n;
+      command_okay(CMD_ABORT | CMD_CAPTURE, "ABORT and CAPTURE while idle");
+      capture_accepted = adc_n;
+      read_status(status);
+      if (!status[CAPTURE_BUSY]) mismatch($sformatf("ABORT and CAPTURE while idle started no capture, STATUS 0x%08h", status));
+      quiet_irq(0);
+      capture_end(marked, 1, 0);
+      set_geometry(2, caf_pkg::LANES + 2, 500, 700, 900);
+      model_run_fitted();
+      program_map();
+      command_okay(CMD_ABORT | CMD_RUN, "ABORT and RUN with a capture held");
+      started = $realtime;
+      run_wait(status);
+      run_check(status, $realtime - started, 0);
+
+      // CAPTURE_DONE of the capture before stays set through an abort
+      capture_start();
+      command_okay(CMD_ABORT, "abort with CAPTURE_DONE set");
+      check_aborted("abort with CAPTURE_DONE set", 32'h2);
+      reg_write(R_STATUS, 32'h2);
+      check_clean_status();
+    endtask
+
+    // A capture held back before its last sample, which is then let through. An
+    // abort follows at core cycle `offset` after it, or with a negative offset 8
+    // cycles after irq has risen. Returns whether the capture ended by itself, and
+    // the core cycles to irq.
+    int end_probes = 0;
+
+    task last_sample_probe(input int offset, output bit ended, output int irq_cycles, input bit download = 0);
+      int          marked;
+      logic [31:0] previous;
+      logic [31:0] status;
+      realtime     origin;
+      bit          error;
+      end_probes++;
+      reg_read(R_CAPTURE_TIME, previous);
+      capture_start();
+      if (download) noise_references();
+      wait_mark(previous, marked);
+      adc_stop = longint'(marked + SAMPLES) * decim - 1;
+      do wait_us(20.0); while (adc_n < adc_stop);
+      wait_us(1.5);
+      read_status(status);
+      if (!status[CAPTURE_BUSY]) mismatch($sformatf("capture ended without its last sample, STATUS 0x%08h", status));
+      release_to(adc_stop);
+      origin = $realtime;
+      free_samples();
+      irq_cycles = -1;
+      if (offset < 0) begin
+        for (int c = 1; c < 400; c++) begin
+          @(posedge bus.clk_core);
+          if (bus.irq === 1'b1) begin
+            irq_cycles = c;
+            break;
+          end
+        end
+        if (irq_cycles < 0) fail_now("irq not raised by the capture's end");
+        offset = irq_cycles + 8;
+      end
+      write_at(origin, offset, CMD_ABORT, error);
+      if (error) mismatch($sformatf("abort %0d core cycles after the last sample: ERROR", offset));
+      wait_us(1.0);
+      read_status(status);
+      ended = status[CAPTURE_VALID];
+      if (status[CAPTURE_BUSY] || status[CAPTURE_ERROR] || status[CAPTURE_DONE] !== status[CAPTURE_VALID])
+        mismatch($sformatf("abort %0d core cycles after the last sample: STATUS 0x%08h", offset, status));
+      if (bus.irq !== ended) mismatch($sformatf("abort %0d core cycles after the last sample: irq %b", offset, bus.irq));
+      if (ended) $display("abort %0d core cycles after the last sample: capture ended", offset);
+      else $display("abort %0d core cycles after the last sample: capture aborted", offset);
+      if (ended) begin
+        capture_end(marked);
+        run_one_pass(end_probes);
+      end
+    endtask
+
+    // aborts around the end of a capture
+    task test_abort_end();
+      bit ended;
+      bit tried[int];
+      int irq_cycles;
+      int unused;
+      int low;
+      int high;
+      int middle;
+      watchdog_us = 8000;
+      default_signal();
+      irq_enable = 1;
+      bring_up();
+      wait_us(5.0);
+
+      // after the end: nothing happens, the flags stay
+      last_sample_probe(-1, ended, irq_cycles, 1);
+      if (!ended) mismatch("abort after irq ended the capture");
+      $display("irq %0d core cycles after the last sample", irq_cycles);
+
+      // The last core cycle in which an abort ends the capture, by bisection. Any
+      // abort after irq finds the capture ended.
+      low = irq_cycles - 16;
+      high = irq_cycles;
+      while (high - low > 1) begin
+        middle = (low + high) / 2;
+        last_sample_probe(middle, ended, unused);
+        tried[middle] = 1;
+        if (ended) high = middle;
+        else low = middle;
+      end
+
+      // each cycle from the one before the last that ends the capture to the second after it
+      for (int d = low - 1; d <= high + 1; d++) begin
+        if (tried.exists(d)) continue;
+        last_sample_probe(d, ended, unused);
+        if (ended != (d > low))
+          mismatch($sformatf("abort %0d core cycles after the last sample against the boundary at %0d", d, low));
+      end
+      $display("aborts up to core cycle %0d after the last sample end the capture, from %0d on it ends by itself", low, high);
+      if (!ended) capture_and_run(40);
+      check_clean_status();
+    endtask
+
+    // aborts beside a run, MBIST, the channelizer stopped and resets
+    task test_abort_batch();
+      int          marked;
+      int          taken;
+      logic [47:0] captured;
+      logic [31:0] status;
+      logic [31:0] previous;
+      logic [31:0] data;
+      logic [3:0]  ir;
+      realtime     started;
+      realtime     mbist_ns;
+      bit          error;
+      watchdog_us = 6000;
+      default_signal();
+      irq_enable = 1;
+      bring_up();
+      watch_irq();
+
+      // a run goes on, and the other command of the write is refused as if alone
+      capture_start();
+      noise_references();
+      capture_end(marked);
+      set_geometry(2, 2 * caf_pkg::LANES, 300, -150, 40);
+      model_run_fitted();
+      run_start(started);
+      wait_us(5.0);
+      command_okay(CMD_ABORT, "abort during a run");
+      ahb_expect_error(1, R_CMD, CMD_ABORT | CMD_RUN, "ABORT and RUN during a run");
+      ahb_expect_error(1, R_CMD, CMD_ABORT | CMD_CAPTURE, "ABORT and CAPTURE during a run");
+      read_status(status);
+      if (!status[RUN_BUSY] || !status[CAPTURE_VALID] || status[CAPTURE_BUSY])
+        mismatch($sformatf("STATUS 0x%08h after aborts during a run", status));
+      run_wait(status);
+      run_check(status, $realtime - started, 0);
+      read_status(status);
+      if (!status[CAPTURE_VALID]) mismatch("capture no longer held after a run with aborts");
+
+      // MBIST running: the abort leaves it alone
+      quiet_irq(1);
+      jtag_reset();
+      jtag_ir(IR_MBIST, ir);
+      started = $realtime;
+      mbist_command(1, 11'h7FF, 0, captured);
+      command_okay(CMD_ABORT, "abort during MBIST");
+      read_status(status);
+      if (!status[BIST_ACTIVE] || status[CAPTURE_BUSY])
+        mismatch($sformatf("STATUS 0x%08h after an abort during MBIST", status));
+      mbist_wait(11'h7FF, captured);
+      mbist_ns = $realtime - started;
+      mbist_check(11'h7FF, "MBIST with an abort while it runs");
+      read_status(status);
+      if (status[BIST_ACTIVE] || status[CAPTURE_VALID])
+        mismatch($sformatf("STATUS 0x%08h after MBIST", status));
+
+      // CHAN_EN cleared during a capture and MBIST pending behind it: the abort lets MBIST start
+      reg_read(R_CAPTURE_TIME, previous);
+      capture_start();
+      wait_mark(previous, marked);
+      reg_write(R_CTRL, {30'd0, irq_enable, 1'b0});
+      wait_us(10.0);
+      read_status(status);
+      if (!status[CAPTURE_BUSY] || status[CAPTURE_DONE] || status[CAPTURE_ERROR])
+        mismatch($sformatf("STATUS 0x%08h with the channelizer stopped during a capture", status));
+      mbist_command(1, 11'h7FF, 0, captured);
+      wait_ns(int'(2.0 * mbist_ns));
+      read_status(status);
+      if (!status[CAPTURE_BUSY] || !status[BIST_ACTIVE])
+        mismatch($sformatf("STATUS 0x%08h with MBIST pending behind a stopped capture", status));
+      command_okay(CMD_ABORT, "abort with MBIST pending");
+      read_status(status);
+      if (status[CAPTURE_BUSY] || status[CAPTURE_VALID] || status[CAPTURE_DONE] || status[CAPTURE_ERROR] || !status[BIST_ACTIVE])
+        mismatch($sformatf("STATUS 0x%08h after the abort with MBIST pending", status));
+      mbist_check(11'h7FF, "MBIST started by an abort");
+      read_status(status);
+      if (status[BIST_ACTIVE] || status[7:0] != 0)
+        mismatch($sformatf("STATUS 0x%08h after the MBIST that followed an abort", status));
+      quiet_irq(0);
+      enable_channelizer();
+      capture_start();
+      noise_references();
+      capture_end(marked);
+      run_one_pass(11);
+      quiet_irq(1);
+
+      // ADC domain held in reset during a capture: busy until the abort, no flag
+      reg_read(R_CAPTURE_TIME, previous);
+      capture_start();
+      wait_mark(previous, marked);
+      @(posedge bus.clk_adc);
+      #3;
+      adc_run = 0;
+      bus.rst_adc_n = 0;
+      wait_us(10.0);
+      read_status(status);
+      if (!status[CAPTURE_BUSY] || status[CAPTURE_ERROR])
+        mismatch($sformatf("STATUS 0x%08h with the ADC domain in reset during a capture", status));
+      command_okay(CMD_ABORT, "abort with the ADC domain in reset");
+      check_aborted("abort with the ADC domain in reset");
+      bus.rst_adc_n = 1;
+      start_samples();
+      wait_us(2.0);
+      check_aborted("ADC reset released after an abort");
+
+      // core reset: an abort during it gets ERROR, and the reset ends the capture
+      capture_start();
+      wait_us(5.0);
+      @(posedge bus.clk_core);
+      #1;
+      bus.rst_core_n = 0;
+      started = $realtime;
+      ahb_expect_error(1, R_CMD, CMD_ABORT, "abort during a core reset");
+      while ($realtime - started < RESET_NS) @(posedge bus.clk_fab);
+      #1;
+      bus.rst_core_n = 1;
+      wait_slices_ready();
+      check_reset_values();
+      program_channelizer();
+      enable_channelizer();
+
+      // fabric reset: no transfer is taken while it is held
+      hold_samples();
+      capture_start();
+      wait_us(0.5);
+      @(posedge bus.clk_fab);
+      #1;
+      bus.rst_fab_n = 0;
+      bus.ahb_hsel = 1;
+      bus.ahb_haddr = R_CMD;
+      bus.ahb_htrans = 2'b10;
+      bus.ahb_hwrite = 1;
+      bus.ahb_hwdata = CMD_ABORT;
+      started = $realtime;
+      while ($realtime - started < RESET_NS) begin
+        @(posedge bus.clk_fab);
+        if (bus.ahb_hreadyout !== 1'b0) mismatch("transfer taken during a fabric reset");
+      end
+      #1;
+      bus.ahb_hsel = 0;
+      bus.ahb_htrans = 2'b00;
+      bus.rst_fab_n = 1;
+      wait_fab(4);
+      read_status(status);
+      if (!status[CAPTURE_BUSY] || status[CAPTURE_DONE] || status[CAPTURE_ERROR])
+        mismatch($sformatf("STATUS 0x%08h after an abort offered during a fabric reset", status));
+
+      // fabric reset across an abort: taken or not, the capture is ended cleanly or goes on
+      taken = 0;
+      for (int k = 0; k < 14; k++) begin
+        fork
+          ahb_transfer(1, R_CMD, CMD_ABORT, data, error);
+          begin
+            repeat (k / 2 + 1) @(posedge bus.clk_fab);
+            if (k % 2) #9;
+            else #1;
+            bus.rst_fab_n = 0;
+            wait_ns(RESET_NS);
+            bus.rst_fab_n = 1;
+          end
+        join
+        wait_fab(4);
+        read_status(status);
+        if (status[CAPTURE_BUSY]) begin
+          if (status[CAPTURE_DONE] || status[CAPTURE_ERROR] || status[CAPTURE_VALID])
+            mismatch($sformatf("STATUS 0x%08h after a fabric reset at step %0d of an abort", status, k));
+        end else begin
+          check_aborted($sformatf("abort with a fabric reset at step %0d", k));
+          taken++;
+          capture_start();
+        end
+      end
+      $display("aborts cut by a fabric reset and still taken: %0d of 14", taken);
+
+      // the capture armed through the resets ends whole
+      quiet_irq(0);
+      free_samples();
+      capture_end(marked);
+      run_one_pass(33);
+      check_clean_status();
+    endtask
+
     task main();
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
       void'($value$plusargs("seed=%d", seed));
@@ -1758,6 +2331,9 @@
         "mbist":      test_mbist();
         "fifo_full":  test_fifo_full();
         "collide":    test_collide();
+        "abort_capture": test_abort_capture();
+        "abort_end":  test_abort_end();
+        "abort_batch": test_abort_batch();
         default:      fail_now($sformatf("unknown test %s", test_name));
       endcase
       end_test();
diff -ruN a/tb/kluang_caf_bus.sv b/tb/kluang_caf_bus.sv
--- a/tb/kluang_caf_bus.sv
+++ b/tb/kluang_caf_bus.sv
@@ -5,6 +5,7 @@
   logic        tck      = 0;
   logic        core_slow = 0;
   logic        tck_on = 0;
+  logic        fab_stretch = 0;
 
   // resets start released, so that power-on asserts them with an edge
   logic        rst_core_n = 1;
diff -ruN a/tb/kluang_caf_tb.sv b/tb/kluang_caf_tb.sv
--- a/tb/kluang_caf_tb.sv
+++ b/tb/kluang_caf_tb.sv
@@ -65,6 +65,7 @@
     end
   end
 
+  // a low phase stretched by one clk_core period moves clk_fab against clk_core
   initial begin
     #5.3;
     forever begin
@@ -72,6 +73,10 @@
       #8.333;
       bus.clk_fab = 0;
       #8.333;
+      if (bus.fab_stretch) begin
+        #8.333;
+        bus.fab_stretch = 0;
+      end
     end
   end
 
