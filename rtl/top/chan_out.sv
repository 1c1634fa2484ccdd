module chan_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_mark_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        restart,
  input  logic        word_valid,
  input  logic [1:0]  word_channel,
  input  logic [7:0]  word_i,
  input  logic [7:0]  word_q,
  input  logic        word_saturated,
  input  logic        mark_req,
  input  logic        abort,
  output logic        mark_done,
  output logic [31:0] capture_time,
  output logic        ch_valid,
  output logic [19:0] ch_data
);

  logic take;
  logic take_first;
  logic take_last;

  assign take = word_valid & enable;
  assign take_first = take & word_channel == 2'd0;
  assign take_last = take & word_channel == 2'd3;

  // marker selection
  logic       pending;
  logic [3:1] mark_left;
  logic       request;
  logic       marker;

  assign request = pending | mark_req;

  always_comb begin
    case (word_channel)
      2'd0: marker = request;
      2'd1: marker = mark_left[1];
      2'd2: marker = mark_left[2];
      default: marker = mark_left[3];
    endcase
  end

  // the mark state lives through a flush, so the slices armed for it still
  // see their channel's marked word and finish recording
  always_ff @(posedge clk or negedge rst_mark_n) begin
    if (!rst_mark_n) begin
      pending <= 1'b0;
      mark_left <= 3'd0;
      mark_done <= 1'b0;
    end else begin
      pending <= request & !take_first;
      mark_done <= take_first & request;
      if (take_first && request) begin
        mark_left <= 3'b111;
      end else if (take) begin
        for (int index = 1; index < 4; index++) begin
          if (word_channel == 2'(index)) begin
            mark_left[index] <= 1'b0;
          end
        end
      end

      // an aborted capture leaves no mark for the next one
      if (abort) begin
        pending   <= 1'b0;
        mark_left <= 3'd0;
      end
    end
  end

  // output instant count
  logic [31:0] instant;
  logic        instant_clk;

  clock_gate u_instant_gate (
    .clk       (clk),
    .enable    (restart || take_last),
    .test_mode (test_mode),
    .gated_clk (instant_clk)
  );

  always_ff @(posedge instant_clk or negedge rst_n) begin
    if (!rst_n) begin
      instant <= 32'd0;
    end else begin
      instant <= restart ? 32'd0 : instant + 32'd1;
    end
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (take_first && request),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_mark_n) begin
    if (!rst_mark_n) begin
      capture_time <= 32'd0;
    end else begin
      capture_time <= instant;
    end
  end

  // channel bus, kept through a flush like the mark state, so a marked word
  // taken in the cycle before the flush still reaches its slices
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_mark_n) begin
    if (!rst_mark_n) begin
      ch_data <= 20'd0;
    end else begin
      ch_data <= {word_channel, marker, word_saturated, word_i, word_q};
    end
  end

  always_ff @(posedge clk or negedge rst_mark_n) begin
    if (!rst_mark_n) begin
      ch_valid <= 1'b0;
    end else begin
      ch_valid <= take;
    end
  end

  // the four words of an instant leave in channel order
  channel_order: assert property (@(posedge clk) disable iff (!rst_n)
    (take && word_channel != 2'd0) |-> (ch_data[19:18] == word_channel - 2'd1));

endmodule
