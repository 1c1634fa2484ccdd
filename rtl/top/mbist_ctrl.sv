module mbist_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             crossing_rst_n,
  input  logic             test_mode,

  // mbist register from the tap
  input  logic             update_toggle,
  input  logic             update_start,
  input  logic [10:0]      update_select,
  input  logic [3:0]       update_sig_sel,
  output logic [47:0]      status_core,

  // batch
  input  logic             capture_busy,
  input  logic             run_busy,
  output logic             halt,
  output logic             bist_active,

  // slices
  input  logic [3:0]       slice_idle,
  output logic [3:0]       cmd_bist,
  output logic [3:0][1:0]  bist_sel,
  output logic             bist_sig_sel,
  input  logic [3:0]       bist_done,
  input  logic [3:0][1:0]  bist_fail,
  input  logic [3:0][31:0] bist_sig,

  // fir history sram
  output logic             hist_bist_en,
  output logic             hist_bist_men,
  output logic             hist_bist_wen,
  output logic             hist_bist_ren,
  output logic [7:0]       hist_bist_addr,
  output logic [31:0]      hist_bist_din,
  input  logic [31:0]      hist_dout,

  // map srams
  output logic             map0_bist_en,
  output logic             map0_bist_a_men,
  output logic [8:0]       map0_bist_a_addr,
  output logic [31:0]      map0_bist_a_din,
  output logic             map0_bist_b_men,
  output logic [8:0]       map0_bist_b_addr,
  input  logic [31:0]      map0_dout,
  output logic             map1_bist_en,
  output logic             map1_bist_a_men,
  output logic [8:0]       map1_bist_a_addr,
  output logic [31:0]      map1_bist_a_din,
  output logic             map1_bist_b_men,
  output logic [8:0]       map1_bist_b_addr,
  input  logic [31:0]      map1_dout
);

  // update from the tap, one toggle per update-dr
  logic update_core;
  logic update_seen;
  logic update;

  sync_2ff u_update_sync (
    .clk   (clk),
    .rst_n (crossing_rst_n),
    .d     (update_toggle),
    .q     (update_core)
  );

  always_ff @(posedge clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      update_seen <= 1'b0;
    end else begin
      update_seen <= update_core;
    end
  end

  assign update = update_core != update_seen;

  // run clock, open from PENDING to the end of FINISH
  logic run_clk;

  clock_gate u_run_gate (
    .clk       (clk),
    .enable    (bist_active),
    .test_mode (test_mode),
    .gated_clk (run_clk)
  );

  // slice results, registered at the top side of the ports
  logic [3:0] slice_done;
  logic [7:0] slice_fail;

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_done <= 4'd0;
      slice_fail <= 8'd0;
    end else begin
      slice_done <= bist_done;
      slice_fail <= bist_fail;
    end
  end

  // run control
  typedef enum logic [2:0] {
    IDLE,
    PENDING,
    HALT,
    START,
    RUN,
    FINISH
  } state_t;

  state_t      state;
  logic [10:0] select;
  logic [3:0]  sig_sel;
  logic [2:0]  count;
  logic [3:0]  done_seen_low;
  logic        done;
  logic [10:0] fail;
  logic        engines_busy;
  logic        slices_finished;
  logic        slices_startable;
  logic [3:0]  slice_selected;

  logic hist_busy;
  logic map0_busy;
  logic map1_busy;
  logic hist_fail;
  logic map0_fail;
  logic map1_fail;

  assign engines_busy = hist_busy || map0_busy || map1_busy;
  assign bist_active  = state != IDLE;

  // select holds from the update that starts a run, so the slices take it as it stands
  for (genvar s = 0; s < 4; s++) begin : g_slice_select
    assign bist_sel[s]       = select[4 + 2 * s -: 2];
    assign slice_selected[s] = |bist_sel[s];
  end

  assign slices_startable = &(~slice_selected | slice_idle);
  assign slices_finished  = &(~slice_selected | (done_seen_low & slice_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      select   <= 11'd0;
      sig_sel  <= 4'd0;
      halt     <= 1'b0;
      done     <= 1'b0;
      fail     <= 11'd0;
      cmd_bist <= 4'd0;
    end else begin
      cmd_bist <= 4'd0;
      if (update) begin
        sig_sel <= update_sig_sel;
      end

      case (state)
        IDLE: begin
          if (update && update_start) begin
            state  <= PENDING;
            select <= update_select;
            done   <= 1'b0;
          end
        end
        // a batch in progress ends first
        PENDING: begin
          if (!capture_busy && !run_busy) begin
            state <= HALT;
            halt  <= 1'b1;
          end
        end
        // mission users of the srams go idle before any bist_en changes
        HALT: begin
          if (count == 3'd7 && slices_startable) begin
            state <= START;
          end
        end
        START: begin
          state    <= RUN;
          cmd_bist <= slice_selected;
        end
        RUN: begin
          if (count == 3'd7 && !engines_busy && slices_finished) begin
            state <= FINISH;
            fail  <= select & {slice_fail, map1_fail, map0_fail, hist_fail};
          end
        end
        // done follows the result by a cycle, so the tap never sees one without the other
        FINISH: begin
          done <= 1'b1;
          if (count == 3'd4) begin
            state <= IDLE;
            halt  <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // wait counter and done history, read only from HALT to FINISH
  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      count         <= 3'd0;
      done_seen_low <= 4'd0;
    end else begin
      done_seen_low <= done_seen_low | ~slice_done;
      if (count != 3'd7) begin
        count <= count + 3'd1;
      end

      case (state)
        PENDING: begin
          if (!capture_busy && !run_busy) begin
            count <= 3'd0;
          end
        end
        START: begin
          count         <= 3'd0;
          done_seen_low <= 4'd0;
        end
        RUN: begin
          if (count == 3'd7 && !engines_busy && slices_finished) begin
            count <= 3'd0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // engines
  logic        engine_start;
  logic [31:0] hist_signature;
  logic [31:0] map0_signature;
  logic [31:0] map1_signature;
  logic        hist_done_unused;
  logic        map0_done_unused;
  logic        map1_done_unused;
  logic        hist_wr_men;
  logic        hist_rd_men;
  logic [7:0]  hist_wr_addr;
  logic [7:0]  hist_rd_addr;

  assign engine_start = state == START;

  march_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (32),
    .TWO_PORT  (0)
  ) u_hist_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (engine_start && select[0]),
    .busy      (hist_busy),
    .done      (hist_done_unused),
    .fail      (hist_fail),
    .signature (hist_signature),
    .bist_en   (hist_bist_en),
    .wr_men    (hist_wr_men),
    .wr_addr   (hist_wr_addr),
    .wr_data   (hist_bist_din),
    .rd_men    (hist_rd_men),
    .rd_addr   (hist_rd_addr),
    .rdata     (hist_dout)
  );

  assign hist_bist_men  = hist_wr_men || hist_rd_men;
  assign hist_bist_wen  = hist_wr_men;
  assign hist_bist_ren  = hist_rd_men;
  assign hist_bist_addr = hist_wr_men ? hist_wr_addr : hist_rd_addr;

  march_engine #(
    .ADDR_BITS (9),
    .DATA_BITS (32),
    .TWO_PORT  (1)
  ) u_map0_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (engine_start && select[1]),
    .busy      (map0_busy),
    .done      (map0_done_unused),
    .fail      (map0_fail),
    .signature (map0_signature),
    .bist_en   (map0_bist_en),
    .wr_men    (map0_bist_a_men),
    .wr_addr   (map0_bist_a_addr),
    .wr_data   (map0_bist_a_din),
    .rd_men    (map0_bist_b_men),
    .rd_addr   (map0_bist_b_addr),
    .rdata     (map0_dout)
  );

  march_engine #(
    .ADDR_BITS (9),
    .DATA_BITS (32),
    .TWO_PORT  (1)
  ) u_map1_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (engine_start && select[2]),
    .busy      (map1_busy),
    .done      (map1_done_unused),
    .fail      (map1_fail),
    .signature (map1_signature),
    .bist_en   (map1_bist_en),
    .wr_men    (map1_bist_a_men),
    .wr_addr   (map1_bist_a_addr),
    .wr_data   (map1_bist_a_din),
    .rd_men    (map1_bist_b_men),
    .rd_addr   (map1_bist_b_addr),
    .rdata     (map1_dout)
  );

  // signature of the sram that sig_sel names
  logic [31:0] signature;
  logic [2:0]  slice_code;

  assign slice_code = sig_sel[2:0] - 3'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature    <= 32'd0;
      bist_sig_sel <= 1'b0;
    end else begin
      bist_sig_sel <= slice_code[0];
      case (sig_sel)
        4'd0:    signature <= hist_signature;
        4'd1:    signature <= map0_signature;
        4'd2:    signature <= map1_signature;
        4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10: begin
          signature <= bist_sig[slice_code[2:1]];
        end
        default: signature <= 32'd0;
      endcase
    end
  end

  assign status_core = {signature, sig_sel, fail, done};

endmodule
