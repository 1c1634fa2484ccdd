module csr (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // host requests from the bridge
  input  logic             req_valid,
  input  logic             req_write,
  input  logic [13:0]      req_addr,
  input  logic [31:0]      req_wdata,
  output logic             rsp_valid,
  output logic             rsp_error,
  output logic [31:0]      rsp_rdata,

  // reference download
  output logic [3:0]       ref_we,
  output logic [8:0]       ref_addr,
  output logic [31:0]      ref_wdata,
  input  logic [3:0]       slice_ready,

  // display map reads
  output logic             map_read,
  output logic [8:0]       map_read_addr,
  input  logic             map_read_done,
  input  logic [31:0]      map_read_data,

  // channelizer settings
  output logic             chan_en,
  output logic [31:0]      nco_freq0,
  output logic [31:0]      nco_freq1,
  output logic [31:0]      nco_freq2,
  output logic [31:0]      nco_freq3,
  output logic [6:0]       decim,
  output logic [4:0]       cic_shift,
  output logic [4:0]       fir_shift,
  output logic [15:0]      fir_coef0,
  output logic [15:0]      fir_coef1,
  output logic [15:0]      fir_coef2,
  output logic [15:0]      fir_coef3,
  output logic [15:0]      fir_coef4,
  output logic [15:0]      fir_coef5,
  output logic [15:0]      fir_coef6,

  // batch settings and commands
  output logic [7:0]       map_rows,
  output logic [7:0]       map_cols,
  output logic [15:0]      doppler_start,
  output logic [15:0]      doppler_step,
  output logic [9:0]       delay_start,
  output logic [3:0]       power_shift,
  output logic [7:0]       slice_channel,
  output logic             start_capture,
  output logic             start_run,
  output logic             abort_capture,

  // status
  input  logic             capture_busy,
  input  logic             capture_valid,
  input  logic             capture_done,
  input  logic             capture_error,
  input  logic             run_busy,
  input  logic             run_done,
  input  logic             slice_error,
  input  logic             fifo_overflow,
  input  logic             bist_active,
  input  logic             display,
  input  logic             mark_done,
  input  logic [31:0]      capture_time,
  input  logic [15:0]      pass_cycles,
  input  logic [31:0]      batch_count,
  output logic [3:0]       peak_index,
  input  logic [31:0]      peak_data,
  output logic             irq_core
);

  localparam logic [31:0] IDENTIFICATION = 32'h4B43_4146;

  // address decode
  logic       register_window;
  logic       reference_window;
  logic       map_window;
  logic [5:0] index;

  assign register_window  = req_addr[13:6] == 8'h00;
  assign reference_window = req_addr[13:11] == 3'b001;
  assign map_window       = req_addr[13:9] == 5'b01000;
  assign index            = req_addr[5:0];

  logic register_write;
  logic register_read;

  assign register_write = req_valid && register_window && req_write;
  assign register_read  = req_valid && register_window && !req_write;

  // settings
  logic irq_en;
  logic geometry_bad;

  gated_register #(.WIDTH(2)) u_control (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd1),
    .d         (req_wdata[1:0]),
    .q         ({irq_en, chan_en})
  );

  gated_register #(.WIDTH(16), .RESET_VALUE(16'h0810)) u_map_geometry (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd5),
    .d         (req_wdata[15:0]),
    .q         ({map_rows, map_cols})
  );

  gated_register #(.WIDTH(16)) u_doppler_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd6),
    .d         (req_wdata[15:0]),
    .q         (doppler_start)
  );

  gated_register #(.WIDTH(16)) u_doppler_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd7),
    .d         (req_wdata[15:0]),
    .q         (doppler_step)
  );

  gated_register #(.WIDTH(10)) u_delay_start (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd8),
    .d         (req_wdata[9:0]),
    .q         (delay_start)
  );

  gated_register #(.WIDTH(4)) u_power_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd9),
    .d         (req_wdata[3:0]),
    .q         (power_shift)
  );

  gated_register #(.WIDTH(8), .RESET_VALUE(8'hE4)) u_slice_channel (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd10),
    .d         (req_wdata[7:0]),
    .q         (slice_channel)
  );

  gated_register #(.WIDTH(7), .RESET_VALUE(7'd12)) u_decim (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd11),
    .d         (req_wdata[6:0]),
    .q         (decim)
  );

  gated_register #(.WIDTH(5), .RESET_VALUE(5'd9)) u_cic_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd12),
    .d         (req_wdata[4:0]),
    .q         (cic_shift)
  );

  gated_register #(.WIDTH(5), .RESET_VALUE(5'd22)) u_fir_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd13),
    .d         (req_wdata[4:0]),
    .q         (fir_shift)
  );

  gated_register #(.WIDTH(32)) u_nco_freq0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd16),
    .d         (req_wdata),
    .q         (nco_freq0)
  );

  gated_register #(.WIDTH(32)) u_nco_freq1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd17),
    .d         (req_wdata),
    .q         (nco_freq1)
  );

  gated_register #(.WIDTH(32)) u_nco_freq2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd18),
    .d         (req_wdata),
    .q         (nco_freq2)
  );

  gated_register #(.WIDTH(32)) u_nco_freq3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd19),
    .d         (req_wdata),
    .q         (nco_freq3)
  );

  gated_register #(.WIDTH(16)) u_fir_coef0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd20),
    .d         (req_wdata[15:0]),
    .q         (fir_coef0)
  );

  gated_register #(.WIDTH(16)) u_fir_coef1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd21),
    .d         (req_wdata[15:0]),
    .q         (fir_coef1)
  );

  gated_register #(.WIDTH(16)) u_fir_coef2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd22),
    .d         (req_wdata[15:0]),
    .q         (fir_coef2)
  );

  gated_register #(.WIDTH(16)) u_fir_coef3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd23),
    .d         (req_wdata[15:0]),
    .q         (fir_coef3)
  );

  gated_register #(.WIDTH(16)) u_fir_coef4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd24),
    .d         (req_wdata[15:0]),
    .q         (fir_coef4)
  );

  gated_register #(.WIDTH(16)) u_fir_coef5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd25),
    .d         (req_wdata[15:0]),
    .q         (fir_coef5)
  );

  gated_register #(.WIDTH(16), .RESET_VALUE(16'd16384)) u_fir_coef6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (register_write && index == 6'd26),
    .d         (req_wdata[15:0]),
    .q         (fir_coef6)
  );

  // geometry check kept in a register, well ahead of any command that reads it.
  // ROWS * COLS <= 128 holds exactly when the smaller of the two is at most 11
  // and the larger at most 128 over the smaller, so no multiplier is needed
  function automatic logic [7:0] largest_partner(input logic [3:0] size);
    case (size)
      4'd1:    return 8'd128;
      4'd2:    return 8'd64;
      4'd3:    return 8'd42;
      4'd4:    return 8'd32;
      4'd5:    return 8'd25;
      4'd6:    return 8'd21;
      4'd7:    return 8'd18;
      4'd8:    return 8'd16;
      4'd9:    return 8'd14;
      4'd10:   return 8'd12;
      4'd11:   return 8'd11;
      default: return 8'd0;
    endcase
  endfunction

  logic rows_fit;
  logic cols_fit;

  assign rows_fit = map_rows <= 8'd11 && map_cols <= largest_partner(map_rows[3:0]);
  assign cols_fit = map_cols <= 8'd11 && map_rows <= largest_partner(map_cols[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_bad <= 1'b0;
    end else begin
      geometry_bad <= map_rows == 8'd0 || map_cols == 8'd0 || !(rows_fit || cols_fit);
    end
  end

  // commands
  logic command_write;
  logic capture_refused;
  logic run_refused;
  logic command_refused;

  assign command_write   = register_write && index == 6'd2;
  assign capture_refused = capture_busy || run_busy || bist_active || !chan_en;
  assign run_refused     = capture_busy || run_busy || bist_active || !capture_valid || geometry_bad;

  always_comb begin
    case (req_wdata[1:0])
      2'b01:   command_refused = capture_refused;
      2'b10:   command_refused = run_refused;
      2'b11:   command_refused = 1'b1;
      default: command_refused = 1'b0;
    endcase
  end

  assign start_capture = command_write && req_wdata[1:0] == 2'b01 && !capture_refused;
  assign start_run     = command_write && req_wdata[1:0] == 2'b10 && !run_refused;

  // an abort is never refused and acts only on a capture in progress
  assign abort_capture = command_write && req_wdata[2] && capture_busy;

  // sticky status, a new event wins over a clear in the same cycle
  logic status_write;
  logic capture_done_flag;
  logic capture_error_flag;
  logic run_done_flag;
  logic fifo_overflow_flag;
  logic slice_error_flag;

  assign status_write = register_write && index == 6'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done_flag  <= 1'b0;
      capture_error_flag <= 1'b0;
      run_done_flag      <= 1'b0;
      fifo_overflow_flag <= 1'b0;
      slice_error_flag   <= 1'b0;
    end else begin
      capture_done_flag  <= capture_done  || (capture_done_flag  && !(status_write && req_wdata[1]));
      capture_error_flag <= capture_error || (capture_error_flag && !(status_write && req_wdata[2]));
      run_done_flag      <= run_done      || (run_done_flag      && !(status_write && req_wdata[5]));
      fifo_overflow_flag <= fifo_overflow || (fifo_overflow_flag && !(status_write && req_wdata[6]));
      slice_error_flag   <= slice_error   || (slice_error_flag   && !(status_write && req_wdata[7]));
    end
  end

  logic [31:0] status;

  assign status = {15'd0, display, slice_ready, 3'd0, bist_active, slice_error_flag, fifo_overflow_flag,
                   run_done_flag, run_busy, capture_valid, capture_error_flag, capture_done_flag,
                   capture_busy};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= irq_en && (capture_done_flag || capture_error_flag || run_done_flag);
    end
  end

  // marked instant, taken one cycle after the mark leaves
  logic        mark_seen;
  logic [31:0] capture_time_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen <= 1'b0;
    end else begin
      mark_seen <= mark_done;
    end
  end

  gated_register #(.WIDTH(32)) u_capture_time (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (mark_seen),
    .d         (capture_time),
    .q         (capture_time_held)
  );

  // register read
  logic [31:0] read_data;

  assign peak_index = index[3:0];

  always_comb begin
    read_data = 32'd0;
    case (index)
      6'd0:  read_data = IDENTIFICATION;
      6'd1:  read_data = {30'd0, irq_en, chan_en};
      6'd3:  read_data = status;
      6'd4:  read_data = capture_time_held;
      6'd5:  read_data = {16'd0, map_rows, map_cols};
      6'd6:  read_data = {16'd0, doppler_start};
      6'd7:  read_data = {16'd0, doppler_step};
      6'd8:  read_data = {22'd0, delay_start};
      6'd9:  read_data = {28'd0, power_shift};
      6'd10: read_data = {24'd0, slice_channel};
      6'd11: read_data = {25'd0, decim};
      6'd12: read_data = {27'd0, cic_shift};
      6'd13: read_data = {27'd0, fir_shift};
      6'd16: read_data = nco_freq0;
      6'd17: read_data = nco_freq1;
      6'd18: read_data = nco_freq2;
      6'd19: read_data = nco_freq3;
      6'd20: read_data = {16'd0, fir_coef0};
      6'd21: read_data = {16'd0, fir_coef1};
      6'd22: read_data = {16'd0, fir_coef2};
      6'd23: read_data = {16'd0, fir_coef3};
      6'd24: read_data = {16'd0, fir_coef4};
      6'd25: read_data = {16'd0, fir_coef5};
      6'd26: read_data = {16'd0, fir_coef6};
      6'd32, 6'd33, 6'd34, 6'd36, 6'd37, 6'd38, 6'd40, 6'd41, 6'd42, 6'd44, 6'd45, 6'd46: read_data = peak_data;
      6'd48: read_data = {16'd0, pass_cycles};
      6'd49: read_data = batch_count;
      default: read_data = 32'd0;
    endcase
  end

  // reference writes wait for the slice to be ready, map reads for their data
  typedef enum logic [1:0] {
    IDLE,
    REFERENCE,
    MAP
  } access_t;

  access_t    access;
  logic [1:0] ref_slice;
  logic       reference_take;
  logic       reference_go;

  assign reference_take = access == IDLE && req_valid && reference_window && !run_busy && !bist_active;
  assign reference_go   = access == REFERENCE && slice_ready[ref_slice];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access    <= IDLE;
      ref_slice <= 2'd0;
      ref_we    <= 4'd0;
    end else begin
      ref_we <= 4'd0;
      case (access)
        IDLE: begin
          if (reference_take) begin
            access    <= REFERENCE;
            ref_slice <= req_addr[10:9];
          end else if (req_valid && map_window && !bist_active) begin
            access <= MAP;
          end
        end
        REFERENCE: begin
          if (reference_go) begin
            access            <= IDLE;
            ref_we[ref_slice] <= 1'b1;
          end
        end
        MAP: begin
          if (map_read_done) begin
            access <= IDLE;
          end
        end
        default: begin
          access <= IDLE;
        end
      endcase
    end
  end

  // address and data are taken with the request, because after a fabric reset
  // the bridge can take the next transfer while this write still waits for its slice
  gated_register #(.WIDTH(41)) u_reference_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (reference_take),
    .d         ({req_addr[8:0], req_wdata}),
    .q         ({ref_addr, ref_wdata})
  );

  assign map_read      = access == IDLE && req_valid && map_window && !bist_active;
  assign map_read_addr = req_addr[8:0];

  // response
  logic immediate;

  assign immediate = access == IDLE && req_valid && !map_read && !reference_take;

  always_comb begin
    rsp_valid = 1'b0;
    rsp_error = 1'b0;
    rsp_rdata = 32'd0;
    if (immediate) begin
      rsp_valid = 1'b1;
      rsp_error = !register_window || (command_write && command_refused);
      rsp_rdata = register_read ? read_data : 32'd0;
    end else if (reference_go) begin
      rsp_valid = 1'b1;
    end else if (access == MAP && map_read_done) begin
      rsp_valid = 1'b1;
      rsp_rdata = map_read_data;
    end
  end

endmodule
