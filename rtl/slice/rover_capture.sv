module rover_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        arm,
  input  logic        abort,
  input  logic [1:0]  channel,
  input  logic        word_valid,
  input  logic [1:0]  word_channel,
  input  logic        word_marker,
  input  logic [15:0] word_sample,
  output logic        armed,
  output logic        capturing,
  output logic        capture_begin,
  output logic        capture_finish,
  input  logic        read_men,
  input  logic [7:0]  read_addr,
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din
);

  logic [10:0] count;
  logic        write_pending;
  logic        word_match;
  logic        take;
  logic [7:0]  write_addr;

  assign word_match     = word_valid && word_channel == channel;
  assign capture_begin  = armed && word_match && word_marker;
  assign take           = capture_begin || (capturing && word_match && !count[10]);
  assign capture_finish = write_pending && count[10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (abort) begin
      armed <= 1'b0;
    end else if (capture_begin) begin
      armed <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing     <= 1'b0;
      count         <= 11'd0;
      write_pending <= 1'b0;
    end else begin
      if (abort) begin
        capturing <= 1'b0;
      end else if (capture_begin) begin
        capturing <= 1'b1;
      end else if (capture_finish) begin
        capturing <= 1'b0;
      end

      if (arm && !capture_begin) begin
        count <= 11'd0;
      end else if (take) begin
        count <= count + 11'd1;
      end

      write_pending <= take && count[1:0] == 2'd3;
    end
  end

  // four samples to a word, one gated lane each
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane++) begin : g_lane
      logic        lane_clk;
      logic [15:0] sample;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (take && count[1:0] == 2'(lane)),
        .test_mode (test_mode),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        sample <= word_sample;
      end

      assign mem_din[16*lane +: 16] = sample;
    end
  endgenerate

  // the count has already moved to the next word
  assign write_addr = count[9:2] - 8'd1;

  // mission port, shared with the pass reads
  assign mem_men  = write_pending || read_men;
  assign mem_wen  = write_pending;
  assign mem_ren  = read_men;
  assign mem_addr = write_pending ? write_addr : read_addr;

  write_read_apart: assert property (@(posedge clk) disable iff (!rst_n) write_pending |-> !read_men);

endmodule
