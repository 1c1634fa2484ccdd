module caf_slice #(
  parameter int LANES = caf_pkg::LANES
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        ch_in_valid,
  input  logic [19:0] ch_in_data,
  output logic        ch_out_valid,
  output logic [19:0] ch_out_data,
  input  logic        cfg_we,
  input  logic [3:0]  cfg_addr,
  // only the low half carries configuration fields
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        cmd_capture,
  input  logic        cmd_pass,
  input  logic        cmd_bist,
  output logic        sts_ready,
  output logic        sts_armed,
  output logic        sts_busy,
  output logic        sts_error,
  input  logic        ref_we,
  input  logic [8:0]  ref_addr,
  input  logic [31:0] ref_wdata,
  output logic        res_valid,
  input  logic        res_pop,
  output logic [2:0]  res_lane,
  output logic [27:0] res_i,
  output logic [27:0] res_q,
  input  logic [1:0]  bist_sel,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  input  logic        bist_sig_sel,
  output logic [31:0] bist_sig,
  input  logic        test_mode,
  // scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  // reset
  logic rst_n;

  reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sts_ready <= 1'b0;
    end else begin
      sts_ready <= 1'b1;
    end
  end

  // channel bus
  logic        tap_valid;
  logic [1:0]  tap_channel;
  logic        tap_marker;
  logic [15:0] tap_sample;

  ch_feedthrough u_feedthrough (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .ch_in_valid  (ch_in_valid),
    .ch_in_data   (ch_in_data),
    .ch_out_valid (ch_out_valid),
    .ch_out_data  (ch_out_data),
    .tap_valid    (tap_valid),
    .tap_channel  (tap_channel),
    .tap_marker   (tap_marker),
    .tap_sample   (tap_sample)
  );

  // configuration port and registers
  logic        cfg_we_q;
  logic [3:0]  cfg_addr_q;
  logic [15:0] cfg_wdata_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we_q <= 1'b0;
    end else begin
      cfg_we_q <= cfg_we;
    end
  end

  // address and data are read only with cfg_we_q, so they hold between writes
  logic cfg_port_clk;

  clock_gate u_cfg_port_gate (
    .clk       (clk_core),
    .enable    (cfg_we),
    .test_mode (test_mode),
    .gated_clk (cfg_port_clk)
  );

  always_ff @(posedge cfg_port_clk) begin
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata[15:0];
  end

  logic write_channel;
  logic write_freq;
  logic write_delay;
  logic write_abort;

  assign write_channel = cfg_we_q && cfg_addr_q == 4'd0;
  assign write_freq    = cfg_we_q && cfg_addr_q == 4'd1;
  assign write_delay   = cfg_we_q && cfg_addr_q == 4'd2;
  assign write_abort   = cfg_we_q && cfg_addr_q == 4'd3;

  logic       channel_clk;
  logic       freq_clk;
  logic       delay_clk;
  logic [1:0] channel;
  logic [15:0] pass_freq;
  logic [9:0]  pass_delay;

  clock_gate u_channel_gate (
    .clk       (clk_core),
    .enable    (write_channel),
    .test_mode (test_mode),
    .gated_clk (channel_clk)
  );

  clock_gate u_freq_gate (
    .clk       (clk_core),
    .enable    (write_freq),
    .test_mode (test_mode),
    .gated_clk (freq_clk)
  );

  clock_gate u_delay_gate (
    .clk       (clk_core),
    .enable    (write_delay),
    .test_mode (test_mode),
    .gated_clk (delay_clk)
  );

  always_ff @(posedge channel_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 2'd0;
    end else begin
      channel <= cfg_wdata_q[1:0];
    end
  end

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_freq <= 16'd0;
    end else begin
      pass_freq <= cfg_wdata_q;
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_delay <= 10'd0;
    end else begin
      pass_delay <= cfg_wdata_q[9:0];
    end
  end

  // a write in the cycle of the pass command is seen by that pass
  logic [15:0] start_freq;
  logic [9:0]  start_delay;

  assign start_freq  = write_freq ? cfg_wdata_q : pass_freq;
  assign start_delay = write_delay ? cfg_wdata_q[9:0] : pass_delay;

  // commands
  logic cmd_capture_q;
  logic cmd_pass_q;
  logic cmd_bist_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cmd_capture_q <= 1'b0;
      cmd_pass_q    <= 1'b0;
      cmd_bist_q    <= 1'b0;
    end else begin
      cmd_capture_q <= cmd_capture;
      cmd_pass_q    <= cmd_pass;
      cmd_bist_q    <= cmd_bist;
    end
  end

  logic idle;
  logic capture_accept;
  logic pass_accept;
  logic bist_accept;
  logic command_refused;

  assign idle           = sts_ready && !sts_busy && !sts_armed;
  assign capture_accept = sts_ready && !sts_busy && cmd_capture_q;
  assign pass_accept    = idle && cmd_pass_q && !cmd_capture_q;
  assign bist_accept    = idle && cmd_bist_q && !cmd_capture_q && !cmd_pass_q;

  assign command_refused = sts_ready && ((cmd_capture_q && !capture_accept)
                                      || (cmd_pass_q && !pass_accept)
                                      || (cmd_bist_q && !bist_accept));

  // status
  logic capture_begin;
  logic capture_finish;
  logic capturing;
  logic pass_running;
  logic pass_finish;
  logic bist_running;
  logic bist_finish;
  logic ref_refused;
  logic result_overrun;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sts_busy  <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      // an abort ends arming or a capture, never a pass or bist
      if (write_abort && (sts_armed || capturing)) begin
        sts_busy <= 1'b0;
      end else if (capture_begin || pass_accept || bist_accept) begin
        sts_busy <= 1'b1;
      end else if (capture_finish || pass_finish || bist_finish) begin
        sts_busy <= 1'b0;
      end
      sts_error <= command_refused || ref_refused || result_overrun;
    end
  end

  // rover capture and rover sram
  logic        rover_read_men;
  logic [7:0]  rover_read_addr;
  logic        rover_men;
  logic        rover_wen;
  logic        rover_ren;
  logic [7:0]  rover_addr;
  logic [63:0] rover_din;
  logic [63:0] rover_dout;

  rover_capture u_capture (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .arm            (capture_accept),
    .abort          (write_abort),
    .channel        (channel),
    .word_valid     (tap_valid),
    .word_channel   (tap_channel),
    .word_marker    (tap_marker),
    .word_sample    (tap_sample),
    .armed          (sts_armed),
    .capturing      (capturing),
    .capture_begin  (capture_begin),
    .capture_finish (capture_finish),
    .read_men       (rover_read_men),
    .read_addr      (rover_read_addr),
    .mem_men        (rover_men),
    .mem_wen        (rover_wen),
    .mem_ren        (rover_ren),
    .mem_addr       (rover_addr),
    .mem_din        (rover_din)
  );

  logic        rover_bist_en;
  logic        rover_bist_men;
  logic        rover_bist_wen;
  logic        rover_bist_ren;
  logic [7:0]  rover_bist_addr;
  logic [63:0] rover_bist_din;

  sram_sp_256x64 u_rover_mem (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .men       (rover_men),
    .wen       (rover_wen),
    .ren       (rover_ren),
    .addr      (rover_addr),
    .din       (rover_din),
    .bm        ({64{1'b1}}),
    .dout      (rover_dout),
    .bist_en   (rover_bist_en),
    .bist_men  (rover_bist_men),
    .bist_wen  (rover_bist_wen),
    .bist_ren  (rover_bist_ren),
    .bist_addr (rover_bist_addr),
    .bist_din  (rover_bist_din),
    .bist_bm   ({64{1'b1}})
  );

  // reference port and reference sram
  logic        ref_read_men;
  logic [7:0]  ref_read_addr;
  logic        ref_men;
  logic        ref_wen;
  logic        ref_ren;
  logic [7:0]  ref_mem_addr;
  logic [63:0] ref_din;
  logic [63:0] ref_bm;
  logic [63:0] ref_dout;

  ref_port u_ref_port (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .ref_we    (ref_we),
    .ref_addr  (ref_addr),
    .ref_wdata (ref_wdata),
    .block     (pass_running || bist_running),
    .refused   (ref_refused),
    .read_men  (ref_read_men),
    .read_addr (ref_read_addr),
    .mem_men   (ref_men),
    .mem_wen   (ref_wen),
    .mem_ren   (ref_ren),
    .mem_addr  (ref_mem_addr),
    .mem_din   (ref_din),
    .mem_bm    (ref_bm)
  );

  logic        ref_bist_en;
  logic        ref_bist_men;
  logic        ref_bist_wen;
  logic        ref_bist_ren;
  logic [7:0]  ref_bist_addr;
  logic [63:0] ref_bist_din;

  sram_sp_256x64 u_ref_mem (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .men       (ref_men),
    .wen       (ref_wen),
    .ren       (ref_ren),
    .addr      (ref_mem_addr),
    .din       (ref_din),
    .bm        (ref_bm),
    .dout      (ref_dout),
    .bist_en   (ref_bist_en),
    .bist_men  (ref_bist_men),
    .bist_wen  (ref_bist_wen),
    .bist_ren  (ref_bist_ren),
    .bist_addr (ref_bist_addr),
    .bist_din  (ref_bist_din),
    .bist_bm   ({64{1'b1}})
  );

  // pass sequencing
  logic [15:0] freq;
  logic        rotate_take;
  logic        rotate_multiply;
  logic        rotate_round;
  logic [15:0] rover_sample;
  logic        ref_shift;
  logic [15:0] ref_sample;
  logic        product_enable;
  logic        accumulate_enable;

  pass_ctrl #(
    .LANES (LANES)
  ) u_pass_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .start             (pass_accept),
    .start_freq        (start_freq),
    .start_delay       (start_delay),
    .running           (pass_running),
    .finish            (pass_finish),
    .freq              (freq),
    .rover_men         (rover_read_men),
    .rover_addr        (rover_read_addr),
    .rover_rdata       (rover_dout),
    .ref_men           (ref_read_men),
    .ref_addr          (ref_read_addr),
    .ref_rdata         (ref_dout),
    .rotate_take       (rotate_take),
    .rotate_multiply   (rotate_multiply),
    .rotate_round      (rotate_round),
    .rover_sample      (rover_sample),
    .ref_shift         (ref_shift),
    .ref_sample        (ref_sample),
    .product_enable    (product_enable),
    .accumulate_enable (accumulate_enable)
  );

  // doppler rotation
  logic signed [9:0] rotated_i;
  logic signed [9:0] rotated_q;

  doppler_rot u_doppler_rot (
    .clk       (clk_core),
    .test_mode (test_mode),
    .clear     (pass_accept),
    .freq      (freq),
    .take      (rotate_take),
    .multiply  (rotate_multiply),
    .round     (rotate_round),
    .sample    (rover_sample),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  // reference delay chain
  logic [LANES-1:0][15:0] ref_tap;

  ref_delay #(
    .LANES (LANES)
  ) u_ref_delay (
    .clk       (clk_core),
    .test_mode (test_mode),
    .shift     (ref_shift),
    .sample    (ref_sample),
    .tap       (ref_tap)
  );

  // lanes
  logic [LANES-1:0][27:0] sum_i;
  logic [LANES-1:0][27:0] sum_q;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane++) begin : g_lane
      mac_lane u_mac_lane (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .product_enable    (product_enable),
        .accumulate_enable (accumulate_enable),
        .accumulate_last   (pass_finish),
        .rover_i           (rotated_i),
        .rover_q           (rotated_q),
        .reference         (ref_tap[lane]),
        .sum_i             (sum_i[lane]),
        .sum_q             (sum_q[lane])
      );
    end
  endgenerate

  // results
  result_hold #(
    .LANES (LANES)
  ) u_result_hold (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (pass_finish),
    .sum_i     (sum_i),
    .sum_q     (sum_q),
    .res_pop   (res_pop),
    .res_valid (res_valid),
    .res_lane  (res_lane),
    .res_i     (res_i),
    .res_q     (res_q),
    .overrun   (result_overrun)
  );

  // bist
  slice_bist u_bist (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (bist_accept),
    .bist_sel        (bist_sel),
    .bist_sig_sel    (bist_sig_sel),
    .running         (bist_running),
    .finish          (bist_finish),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_sig        (bist_sig),
    .rover_bist_en   (rover_bist_en),
    .rover_bist_men  (rover_bist_men),
    .rover_bist_wen  (rover_bist_wen),
    .rover_bist_ren  (rover_bist_ren),
    .rover_bist_addr (rover_bist_addr),
    .rover_bist_din  (rover_bist_din),
    .rover_rdata     (rover_dout),
    .ref_bist_en     (ref_bist_en),
    .ref_bist_men    (ref_bist_men),
    .ref_bist_wen    (ref_bist_wen),
    .ref_bist_ren    (ref_bist_ren),
    .ref_bist_addr   (ref_bist_addr),
    .ref_bist_din    (ref_bist_din),
    .ref_rdata       (ref_dout)
  );

  // the pass takes its first delay through the bypass above, so the delay
  // write must never arrive after the pass command
  delay_with_pass: assert property (@(posedge clk_core) disable iff (!rst_n)
    write_delay |-> !$past(cmd_pass_q));

  // the capture arms a cycle ahead of its channel write, never later
  channel_before_capture: assert property (@(posedge clk_core) disable iff (!rst_n)
    write_channel |-> !capturing);

endmodule
