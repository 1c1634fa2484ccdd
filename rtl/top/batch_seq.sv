module batch_seq #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // commands and settings
  input  logic             start_capture,
  input  logic             start_run,
  input  logic             abort,
  input  logic             halt,
  input  logic [7:0]       slice_channel,
  input  logic [7:0]       map_rows,
  input  logic [7:0]       map_cols,
  input  logic [15:0]      doppler_start,
  input  logic [15:0]      doppler_step,
  input  logic [9:0]       delay_start,
  input  logic [3:0]       power_shift,

  // status
  output logic             capture_busy,
  output logic             capture_valid,
  output logic             capture_done,
  output logic             capture_error,
  output logic             run_busy,
  output logic             run_done,
  output logic             slice_error,
  output logic [15:0]      pass_cycles,
  output logic [31:0]      batch_count,
  output logic             display,

  // channelizer
  output logic             mark_req,
  input  logic             adc_flush,
  input  logic             chan_restart,

  // slices
  output logic [3:0]       cfg_we,
  output logic [3:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  output logic             cmd_capture,
  output logic             cmd_pass,
  input  logic [3:0]       sts_ready,
  input  logic [3:0]       sts_armed,
  input  logic [3:0]       sts_busy,
  input  logic [3:0]       sts_error,
  input  logic [3:0]       res_valid,
  input  logic [3:0][2:0]  res_lane,
  input  logic [3:0][27:0] res_i,
  input  logic [3:0][27:0] res_q,
  output logic [3:0]       res_pop,
  output logic [3:0]       slice_ready,
  output logic [3:0]       slice_idle,

  // map
  output logic             result_valid,
  output logic [27:0]      result_i,
  output logic [27:0]      result_q,
  output logic [1:0]       result_slice,
  output logic [6:0]       result_word,
  output logic [6:0]       result_row,
  output logic [6:0]       result_col,
  output logic             map_clear,
  output logic [7:0]       run_cols,
  output logic [3:0]       run_shift,
  input  logic             power_valid,
  input  logic             map_busy,
  output logic             peak_start,
  input  logic             peak_done
);

  localparam logic [7:0] LANE_STEP = 8'(LANES);

  // slice status, registered at the top side of the ports
  logic [3:0]      armed_q;
  logic [3:0]      busy_q;
  logic [3:0]      valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_ready <= 4'd0;
      armed_q     <= 4'd0;
      busy_q      <= 4'd0;
      valid_q     <= 4'd0;
      slice_error <= 1'b0;
    end else begin
      slice_ready <= sts_ready;
      armed_q     <= sts_armed;
      busy_q      <= sts_busy;
      valid_q     <= res_valid;
      slice_error <= |sts_error;
    end
  end

  logic all_ready;
  logic all_idle;

  assign slice_idle = slice_ready & ~armed_q & ~busy_q;
  assign all_ready  = &slice_ready;
  assign all_idle   = &slice_idle;

  // sequencer
  typedef enum logic [3:0] {
    IDLE,
    CAPTURE_CONFIG,
    CAPTURE_ARM,
    CAPTURE_WAIT_ARMED,
    CAPTURE_WAIT_END,
    RUN_FREQ,
    RUN_DELAY,
    RUN_PASS,
    RUN_WAIT,
    RUN_DRAIN,
    RUN_PEAK
  } state_t;

  state_t      state;
  logic [1:0]  config_slice;
  logic [1:0]  write_channel;
  logic        flush_seen;
  logic        channel_cleared;
  logic [7:0]  rows;
  logic [6:0]  row;
  logic [6:0]  row_base;
  logic [7:0]  col_base;
  logic [15:0] pass_freq;
  logic [9:0]  pass_delay;
  logic [15:0] pass_count;
  logic        collecting;
  logic        collect_end;
  logic        results_ready;
  logic        row_end;
  logic        last_pass;

  assign results_ready   = &valid_q && !collecting;
  assign channel_cleared = adc_flush || chan_restart;
  assign row_end         = col_base + LANE_STEP >= run_cols;
  assign last_pass       = row_end && {1'b0, row} == rows - 8'd1;

  // The write data is selected from the registers that hold it, by the
  // registered address. The data of an abort is ignored by the slices.
  assign cfg_wdata = cfg_addr[1] ? {22'd0, pass_delay} : cfg_addr[0] ? {16'd0, pass_freq} : {30'd0, write_channel};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      config_slice  <= 2'd0;
      capture_busy  <= 1'b0;
      capture_valid <= 1'b0;
      capture_done  <= 1'b0;
      capture_error <= 1'b0;
      flush_seen    <= 1'b0;
      run_busy      <= 1'b0;
      run_done      <= 1'b0;
      mark_req      <= 1'b0;
      cfg_we        <= 4'd0;
      cmd_capture   <= 1'b0;
      cmd_pass      <= 1'b0;
      map_clear     <= 1'b0;
      peak_start    <= 1'b0;
      display       <= 1'b0;
      row           <= 7'd0;
      pass_count    <= 16'd0;
    end else begin
      capture_done  <= 1'b0;
      capture_error <= 1'b0;
      run_done      <= 1'b0;
      mark_req      <= 1'b0;
      cfg_we        <= 4'd0;
      cmd_capture   <= 1'b0;
      cmd_pass      <= 1'b0;
      map_clear     <= 1'b0;
      peak_start    <= 1'b0;
      // an ADC flush or the clear at CHAN_EN rising breaks the capture
      if (capture_busy && channel_cleared) begin
        flush_seen <= 1'b1;
      end
      if (halt) begin
        capture_valid <= 1'b0;
      end
      if (pass_count != 16'hFFFF) begin
        pass_count <= pass_count + 16'd1;
      end

      // busy falls as the register file takes the done pulse, so that no
      // status read sees the run neither busy nor done
      if (run_done) begin
        run_busy <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start_capture) begin
            state         <= CAPTURE_CONFIG;
            config_slice  <= 2'd0;
            capture_busy  <= 1'b1;
            capture_valid <= 1'b0;
            flush_seen    <= channel_cleared;
          end else if (start_run) begin
            state     <= RUN_FREQ;
            run_busy  <= 1'b1;
            map_clear <= 1'b1;
            row       <= 7'd0;
          end
        end

        // channel of each slice, one write a cycle
        CAPTURE_CONFIG: begin
          if (all_ready) begin
            cfg_we[config_slice] <= 1'b1;
            config_slice         <= config_slice + 2'd1;
            if (config_slice == 2'd3) begin
              state <= CAPTURE_ARM;
            end
          end
        end
        CAPTURE_ARM: begin
          if (all_idle) begin
            cmd_capture <= 1'b1;
            state       <= CAPTURE_WAIT_ARMED;
          end
        end
        CAPTURE_WAIT_ARMED: begin
          if (&armed_q) begin
            mark_req <= 1'b1;
            state    <= CAPTURE_WAIT_END;
          end
        end
        CAPTURE_WAIT_END: begin
          if (!(|armed_q) && !(|busy_q)) begin
            state         <= IDLE;
            capture_busy  <= 1'b0;
            capture_valid <= !flush_seen;
            capture_done  <= !flush_seen;
            capture_error <= flush_seen;
          end
        end

        // one pass: doppler, first delay, start
        RUN_FREQ: begin
          if (all_idle) begin
            cfg_we <= 4'hF;
            state  <= RUN_DELAY;
          end
        end
        RUN_DELAY: begin
          cfg_we <= 4'hF;
          state  <= RUN_PASS;
        end
        RUN_PASS: begin
          cmd_pass   <= 1'b1;
          pass_count <= 16'd0;
          state      <= RUN_WAIT;
        end

        // the previous results are collected while the next pass runs
        RUN_WAIT: begin
          if (results_ready) begin
            state <= last_pass ? RUN_DRAIN : RUN_FREQ;
          end
        end
        RUN_DRAIN: begin
          if (!collecting && !map_busy) begin
            display    <= ~display;
            peak_start <= 1'b1;
            state      <= RUN_PEAK;
          end
        end
        RUN_PEAK: begin
          if (peak_done) begin
            run_done <= 1'b1;
            state    <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // the map position is that of the pass being collected
      if (collect_end && row_end) begin
        row <= row + 7'd1;
      end

      // an abort wins over the capture's own next state, also in the
      // cycle that would end it, and tells every slice at address 3
      if (abort) begin
        state         <= IDLE;
        capture_busy  <= 1'b0;
        capture_valid <= 1'b0;
        capture_done  <= 1'b0;
        capture_error <= 1'b0;
        mark_req      <= 1'b0;
        cmd_capture   <= 1'b0;
        cfg_we        <= 4'hF;
      end
    end
  end

  gated_register #(.WIDTH(32)) u_batch_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (run_done),
    .d         (batch_count + 32'd1),
    .q         (batch_count)
  );

  // result collection, one lane of one slice at a time
  logic       collect_start;
  logic [1:0] collect_slice;
  logic [2:0] lane_q;
  logic       fresh;
  logic       waiting;
  logic       holding;
  logic [2:0] lane_taken;
  logic       valid_selected;
  logic       present;
  logic       kept;
  logic       slice_end;

  assign collect_start  = state == RUN_WAIT && results_ready;
  assign valid_selected = valid_q[collect_slice];
  assign present        = collecting && !fresh && valid_selected && (!waiting || lane_q != lane_taken);
  assign slice_end      = collecting && !fresh && waiting && !valid_selected;
  assign collect_end    = slice_end && collect_slice == 2'd3;

  // settings and map position on gated clocks, each gate open exactly in the
  // cycles where one of its registers loads
  logic run_load;
  logic progress_load;
  logic write_load;
  logic run_clk;
  logic progress_clk;
  logic write_clk;

  assign run_load      = state == IDLE && !start_capture && start_run;
  assign progress_load = run_load || collect_start || collect_end;
  assign write_load    = (state == CAPTURE_CONFIG && all_ready) || (state == RUN_FREQ && all_idle)
                      || state == RUN_DELAY || abort;

  clock_gate u_run_gate (
    .clk       (clk),
    .enable    (run_load),
    .test_mode (test_mode),
    .gated_clk (run_clk)
  );

  clock_gate u_progress_gate (
    .clk       (clk),
    .enable    (progress_load),
    .test_mode (test_mode),
    .gated_clk (progress_clk)
  );

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  // run settings
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      rows      <= 8'd0;
      run_cols  <= 8'd0;
      run_shift <= 4'd0;
    end else begin
      rows      <= map_rows;
      run_cols  <= map_cols;
      run_shift <= power_shift;
    end
  end

  // the next row's frequency from the registers as that row starts
  logic [7:0]  next_row;
  logic [15:0] next_row_freq;

  assign next_row      = {1'b0, row} + 8'd1;
  assign next_row_freq = doppler_start + 16'(next_row) * doppler_step;

  // pass settings and map position
  always_ff @(posedge progress_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_base    <= 7'd0;
      col_base    <= 8'd0;
      pass_freq   <= 16'd0;
      pass_delay  <= 10'd0;
      pass_cycles <= 16'd0;
    end else begin
      if (run_load) begin
        row_base    <= 7'd0;
        col_base    <= 8'd0;
        pass_freq   <= doppler_start;
        pass_delay  <= delay_start;
        pass_cycles <= 16'd0;
      end
      if (collect_start) begin
        if (pass_count > pass_cycles) begin
          pass_cycles <= pass_count;
        end
        if (row_end) begin
          pass_freq  <= next_row_freq;
          pass_delay <= delay_start;
        end else begin
          pass_delay <= pass_delay + 10'(LANES);
        end
      end
      if (collect_end) begin
        if (row_end) begin
          row_base <= row_base + run_cols[6:0];
          col_base <= 8'd0;
        end else begin
          col_base <= col_base + LANE_STEP;
        end
      end
    end
  end

  // address and channel of the next slice write
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr      <= 4'd0;
      write_channel <= 2'd0;
    end else begin
      if (state == CAPTURE_CONFIG && all_ready) begin
        cfg_addr      <= 4'd0;
        write_channel <= slice_channel[2 * config_slice +: 2];
      end
      if (state == RUN_FREQ && all_idle) begin
        cfg_addr <= 4'd1;
      end
      if (state == RUN_DELAY) begin
        cfg_addr <= 4'd2;
      end
      if (abort) begin
        cfg_addr[1:0] <= 2'd3;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting    <= 1'b0;
      collect_slice <= 2'd0;
      lane_q        <= 3'd0;
      fresh         <= 1'b0;
      waiting       <= 1'b0;
      holding       <= 1'b0;
      lane_taken    <= 3'd0;
      res_pop       <= 4'd0;
    end else begin
      lane_q  <= res_lane[collect_slice];
      res_pop <= 4'd0;
      fresh   <= 1'b0;
      if (collect_start) begin
        collecting    <= 1'b1;
        collect_slice <= 2'd0;
        fresh         <= 1'b1;
        waiting       <= 1'b0;
      end
      if (present) begin
        waiting    <= 1'b1;
        lane_taken <= lane_q;
      end

      // a lane past the last column is popped at once, and a kept one once
      // its power is out, as the power unit reads the data and tag until then
      if (present && kept) begin
        holding <= 1'b1;
      end
      if (power_valid) begin
        holding <= 1'b0;
      end
      if ((present && !kept) || power_valid) begin
        res_pop[collect_slice] <= 1'b1;
      end

      // the data and lane registers follow the new slice one cycle later
      if (slice_end) begin
        waiting       <= 1'b0;
        fresh         <= 1'b1;
        collect_slice <= collect_slice + 2'd1;
        if (collect_slice == 2'd3) begin
          collecting <= 1'b0;
        end
      end
    end
  end

  gated_register #(.WIDTH(56)) u_result_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (collecting && !holding),
    .d         ({res_i[collect_slice], res_q[collect_slice]}),
    .q         ({result_i, result_q})
  );

  // map cell of the presented lane, lanes past the last column are dropped
  logic [7:0] column;
  logic [6:0] word;

  assign column       = col_base + {5'd0, lane_q};
  assign word         = row_base + column[6:0];
  assign kept         = column < run_cols;
  assign result_valid = present && kept;
  assign result_slice = collect_slice;
  assign result_word  = word;
  assign result_row   = row;
  assign result_col   = column[6:0];

  // one pop per presented result
  single_pop: assert property (@(posedge clk) disable iff (!rst_n)
    |res_pop |=> !(|res_pop));

endmodule
