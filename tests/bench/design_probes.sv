`timescale 1ns / 1ps

module design_probes;
  import caf_bench_pkg::*;

  initial kluang_caf_tb.bus.probes_bound = 1;

  // Requests of the runs that time an input to an internal event. In Verilator
  // every event control on a design signal, and every forced signal, adds a
  // trigger that each scheduler pass of every run evaluates (29% more
  // instructions in reset_sweep when tried), so the design is polled here and
  // written through the two blocks below.
  //
  // A request is taken on the first rising edge of clk_core after it is made, so
  // one made by a process that this edge woke waits for the next edge.
  always @(kluang_caf_tb.bus.request)
    if (kluang_caf_tb.bus.request > REQUEST_SHARED_BUS) begin
      @(posedge kluang_caf_tb.bus.clk_core);
      serve_request();
    end

  // Reset-tree skew: once a flop falls, as its own reset clears it, it takes back
  // its old value for 0.6 of its clock period and is then cleared. The flops are
  // u_ahb_bridge.acknowledge, u_ahb_bridge.waiting and u_mbist_ctrl.update_seen,
  // and the request fields held_write, held_addr and held_wdata, which clear with
  // u_ahb_bridge.request. A clock edge of the flop's own domain inside the hold
  // samples the old value, and the flop's reset clears it there. The four-state
  // simulator warns of a second writer of each flop.
  localparam int POLL_LIMIT = 200000;
  localparam int FAB_HOLD_PS = 10000;
  int          core_hold_ps = int'(600.0 * core_period_ns());
  logic        flop_tick = 0;
  int          flop_target = 0;
  logic        flop_value = 0;
  logic        fields_tick = 0;
  logic [46:0] fields_value = 0;

  always @(posedge flop_tick)
    case (flop_target)
      0: kluang_caf_tb.dut.u_ahb_bridge.acknowledge <= flop_value;
      1: kluang_caf_tb.dut.u_ahb_bridge.waiting <= flop_value;
      default: kluang_caf_tb.dut.u_mbist_ctrl.update_seen <= flop_value;
    endcase

  always @(posedge fields_tick)
    {kluang_caf_tb.dut.u_ahb_bridge.held_write, kluang_caf_tb.dut.u_ahb_bridge.held_addr,
     kluang_caf_tb.dut.u_ahb_bridge.held_wdata} <= fields_value;

  task automatic write_flop(int target, logic value);
    flop_target = target;
    flop_value = value;
    flop_tick = 1;
    #0.001;
    flop_tick = 0;
  endtask

  task automatic write_fields(logic [46:0] value);
    fields_value = value;
    fields_tick = 1;
    #0.001;
    fields_tick = 0;
  endtask

  // hold in 10 ps steps, returns whether clk_core or clk_fab rose inside it
  task automatic hold_and_watch(input int hold_ps, input bit fab_clock, output bit rose);
    logic previous;
    logic now;
    rose = 0;
    previous = fab_clock ? kluang_caf_tb.bus.clk_fab : kluang_caf_tb.bus.clk_core;
    repeat (hold_ps / 10) begin
      #0.01;
      now = fab_clock ? kluang_caf_tb.bus.clk_fab : kluang_caf_tb.bus.clk_core;
      if (now && !previous) rose = 1;
      previous = now;
    end
  endtask

  task automatic skew_report(string name, realtime cleared_at, int hold_ps, bit rose);
    string article;
    article = rose ? "a" : "no";
    $display("reset skew: %s held %0.3f ns from its clear at %0.3f ns, %s clock edge inside", name,
             hold_ps / 1000.0, cleared_at, article);
  endtask

  task automatic serve_request();
    int          polls;
    bit          missed;
    bit          rose;
    realtime     cleared_at;
    logic [46:0] fields;
    missed = 0;
    case (kluang_caf_tb.bus.request)

      // rst_adc_n in the cycle in which the marked channel-0 word stands at the
      // west pins of slice 0, which the channel output register drives
      REQUEST_FLUSH_AT_MARK: begin
        polls = 0;
        do begin
          #1;
          missed = ++polls > 3000;
        end while (!missed && !(kluang_caf_tb.dut.u_slice0.ch_in_valid === 1'b1
                                && kluang_caf_tb.dut.u_slice0.ch_in_data[19:17] === 3'b001));
        if (!missed) kluang_caf_tb.bus.rst_adc_n = 0;
      end

      // rst_fab_n in the first cycle of the reference access of the register file
      REQUEST_CUT_REFERENCE: begin
        polls = 0;
        do begin
          #1;
          missed = ++polls > 3000;
        end while (!missed && kluang_caf_tb.dut.u_csr.access.name() != "REFERENCE");
        if (!missed) kluang_caf_tb.bus.rst_fab_n = 0;
      end

      // fabric reset: acknowledge of the core half, and the request fields
      REQUEST_SKEW_FABRIC: begin
        fields = {kluang_caf_tb.dut.u_ahb_bridge.held_write, kluang_caf_tb.dut.u_ahb_bridge.held_addr,
                  kluang_caf_tb.dut.u_ahb_bridge.held_wdata};
        fork
          begin
            polls = 0;
            while (kluang_caf_tb.dut.u_ahb_bridge.acknowledge !== 1'b1 && polls < POLL_LIMIT) begin
              #0.01;
              polls++;
            end
            while (kluang_caf_tb.dut.u_ahb_bridge.acknowledge !== 1'b0 && polls < POLL_LIMIT) begin
              #0.01;
              polls++;
            end
            if (kluang_caf_tb.dut.u_ahb_bridge.acknowledge !== 1'b0) missed = 1;
            else begin
              cleared_at = $realtime;
              write_flop(0, 1'b1);
              hold_and_watch(core_hold_ps, 0, rose);
              write_flop(0, 1'b0);
              skew_report("u_ahb_bridge.acknowledge", cleared_at, core_hold_ps, rose);
            end
          end
          begin
            int      request_polls;
            bit      request_rose;
            realtime request_cleared_at;
            request_polls = 0;
            while (kluang_caf_tb.dut.u_ahb_bridge.request !== 1'b1 && request_polls < POLL_LIMIT) begin
              #0.01;
              request_polls++;
            end
            while (kluang_caf_tb.dut.u_ahb_bridge.request !== 1'b0 && request_polls < POLL_LIMIT) begin
              #0.01;
              request_polls++;
            end
            if (kluang_caf_tb.dut.u_ahb_bridge.request !== 1'b0) missed = 1;
            else begin
              request_cleared_at = $realtime;
              write_fields(fields);
              hold_and_watch(FAB_HOLD_PS, 0, request_rose);
              write_fields(47'd0);
              skew_report("request fields", request_cleared_at, FAB_HOLD_PS, request_rose);
            end
          end
        join
      end

      // core reset: waiting of the fabric half
      REQUEST_SKEW_CORE: begin
        polls = 0;
        while (kluang_caf_tb.dut.u_ahb_bridge.waiting !== 1'b1 && polls < POLL_LIMIT) begin
          #0.01;
          polls++;
        end
        while (kluang_caf_tb.dut.u_ahb_bridge.waiting !== 1'b0 && polls < POLL_LIMIT) begin
          #0.01;
          polls++;
        end
        if (kluang_caf_tb.dut.u_ahb_bridge.waiting !== 1'b0) missed = 1;
        else begin
          cleared_at = $realtime;
          write_flop(1, 1'b1);
          hold_and_watch(FAB_HOLD_PS, 1, rose);
          write_flop(1, 1'b0);
          skew_report("u_ahb_bridge.waiting", cleared_at, FAB_HOLD_PS, rose);
        end
      end

      // test reset: update_seen of the MBIST crossing
      REQUEST_SKEW_TEST: begin
        polls = 0;
        while (kluang_caf_tb.dut.u_mbist_ctrl.update_seen !== 1'b1 && polls < POLL_LIMIT) begin
          #0.01;
          polls++;
        end
        while (kluang_caf_tb.dut.u_mbist_ctrl.update_seen !== 1'b0 && polls < POLL_LIMIT) begin
          #0.01;
          polls++;
        end
        if (kluang_caf_tb.dut.u_mbist_ctrl.update_seen !== 1'b0) missed = 1;
        else begin
          cleared_at = $realtime;
          write_flop(2, 1'b1);
          hold_and_watch(core_hold_ps, 0, rose);
          write_flop(2, 1'b0);
          skew_report("u_mbist_ctrl.update_seen", cleared_at, core_hold_ps, rose);
        end
      end

      // Marked channel-0 words at the west pins of slice 0, with the channel-0 words
      // counted from the request, which the bench makes before CHAN_EN rises. The
      // register behind CAPTURE_TIME (u_csr.capture_time_held) is watched directly,
      // because no bus read can be placed on a given core cycle. The watch lasts
      // while the request stays set.
      REQUEST_WATCH_MARK: begin
        int          words;
        int          since;
        int          expected;
        logic [31:0] previous;
        words = 0;
        since = -1;
        expected = 0;
        previous = 0;
        while (kluang_caf_tb.bus.request == REQUEST_WATCH_MARK) begin
          @(negedge kluang_caf_tb.bus.clk_core);
          if (since >= 0) since++;
          if (since == 1 && kluang_caf_tb.dut.u_csr.capture_time_held !== previous)
            kluang_caf_tb.bench.mismatch($sformatf("CAPTURE_TIME 0x%08h in the cycle after the marked channel-0 word, loaded a cycle early",
                                                   kluang_caf_tb.dut.u_csr.capture_time_held));
          if (since == 2) begin
            if (kluang_caf_tb.dut.u_csr.capture_time_held !== expected)
              kluang_caf_tb.bench.mismatch($sformatf("CAPTURE_TIME 0x%08h two cycles after the marked channel-0 word, expected instant %0d",
                                                     kluang_caf_tb.dut.u_csr.capture_time_held, expected));
            kluang_caf_tb.bus.mark_instant = expected;
            kluang_caf_tb.bus.marks_seen++;
            since = -1;
          end
          if (kluang_caf_tb.dut.u_slice0.ch_in_valid === 1'b1 && kluang_caf_tb.dut.u_slice0.ch_in_data[19:18] === 2'd0) begin
            if (kluang_caf_tb.dut.u_slice0.ch_in_data[17] === 1'b1) begin
              since = 0;
              expected = words;
              previous = kluang_caf_tb.dut.u_csr.capture_time_held;
            end
            words++;
          end
        end
      end

      // rst_core_n in the cycle after slice 0 samples a configuration write, which
      // its port register then holds and has not yet acted on
      REQUEST_CONFIG_RESET: begin
        polls = 0;
        do begin
          @(negedge kluang_caf_tb.bus.clk_core);
          missed = ++polls > 1000;
        end while (!missed && kluang_caf_tb.dut.u_slice0.cfg_we !== 1'b1);
        if (!missed) begin
          @(posedge kluang_caf_tb.bus.clk_core);
          #1;
          kluang_caf_tb.bus.rst_core_n = 0;
        end
      end

      // registers of the ADC half of the sample FIFO, which no port shows
      REQUEST_PEEK_ADC: begin
        kluang_caf_tb.bus.peek_write_binary = kluang_caf_tb.dut.u_channelizer.u_adc_cdc.write_binary;
        kluang_caf_tb.bus.peek_write_gray = kluang_caf_tb.dut.u_channelizer.u_adc_cdc.write_gray;
        kluang_caf_tb.bus.peek_read_gray = kluang_caf_tb.dut.u_channelizer.u_adc_cdc.read_gray_adc;
        kluang_caf_tb.bus.peek_overflow_toggle = kluang_caf_tb.dut.u_channelizer.u_adc_cdc.overflow_toggle;
      end

      // configuration registers of the slices, which every capture and pass
      // writes before it uses them, so no port shows what a reset left there
      REQUEST_PEEK_SLICES: begin
        kluang_caf_tb.bus.peek_channel = {kluang_caf_tb.dut.u_slice3.channel, kluang_caf_tb.dut.u_slice2.channel,
                                          kluang_caf_tb.dut.u_slice1.channel, kluang_caf_tb.dut.u_slice0.channel};
        kluang_caf_tb.bus.peek_pass_freq = {kluang_caf_tb.dut.u_slice3.pass_freq, kluang_caf_tb.dut.u_slice2.pass_freq,
                                            kluang_caf_tb.dut.u_slice1.pass_freq, kluang_caf_tb.dut.u_slice0.pass_freq};
        kluang_caf_tb.bus.peek_pass_delay = {kluang_caf_tb.dut.u_slice3.pass_delay, kluang_caf_tb.dut.u_slice2.pass_delay,
                                             kluang_caf_tb.dut.u_slice1.pass_delay, kluang_caf_tb.dut.u_slice0.pass_delay};
      end

      default: missed = 1;
    endcase
    kluang_caf_tb.bus.request = missed ? -1 : 0;
  endtask

endmodule

bind kluang_caf_tb design_probes u_design_probes ();
