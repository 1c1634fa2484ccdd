module pass_ctrl #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [15:0] start_freq,
  input  logic [9:0]  start_delay,
  output logic        running,
  output logic        finish,
  output logic [15:0] freq,
  output logic        rover_men,
  output logic [7:0]  rover_addr,
  input  logic [63:0] rover_rdata,
  output logic        ref_men,
  output logic [7:0]  ref_addr,
  input  logic [63:0] ref_rdata,
  output logic        rotate_take,
  output logic        rotate_multiply,
  output logic        rotate_round,
  output logic [15:0] rover_sample,
  output logic        ref_shift,
  output logic [15:0] ref_sample,
  output logic        product_enable,
  output logic        accumulate_enable
);

  // The reference is read LANES - 1 samples early to pre-fill the delay chain,
  // and the rover three cycles early to cover the rotator. The earlier of the
  // two streams starts in the first cycle of the pass.
  localparam int LEAD         = LANES > 3 ? LANES : 3;
  localparam int ROVER_FIRST  = LEAD - 3;
  localparam int REF_FIRST    = LEAD - LANES;
  localparam int REF_COUNT    = 1023 + LANES;

  logic [10:0] cycle;
  logic        rover_issue;
  logic        ref_issue;
  logic [9:0]  rover_index;
  logic [9:0]  ref_index;

  // windows by wrapping difference, one compare each
  assign rover_issue = running && 11'(cycle - 11'(ROVER_FIRST)) < 11'd1024;
  assign ref_issue   = running && 11'(cycle - 11'(REF_FIRST)) < 11'(REF_COUNT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      cycle       <= 11'd0;
      rover_index <= 10'd0;
      ref_index   <= 10'd0;
    end else if (start) begin
      running     <= 1'b1;
      cycle       <= 11'd0;
      rover_index <= 10'd0;
      ref_index   <= start_delay;
    end else if (running) begin
      if (finish) begin
        running <= 1'b0;
      end
      cycle <= cycle + 11'd1;
      if (rover_issue) begin
        rover_index <= rover_index + 10'd1;
      end
      if (ref_issue) begin
        ref_index <= ref_index + 10'd1;
      end
    end
  end

  // doppler increment held for the pass
  logic freq_clk;

  clock_gate u_freq_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (freq_clk)
  );

  always_ff @(posedge freq_clk) begin
    freq <= start_freq;
  end

  // sram reads, one word every fourth sample
  assign rover_men  = rover_issue && rover_index[1:0] == 2'd0;
  assign rover_addr = rover_index[9:2];
  assign ref_men    = ref_issue && (cycle == 11'(REF_FIRST) || ref_index[1:0] == 2'd0);
  assign ref_addr   = ref_index[9:2];

  // stream pipelines, issue to accumulate
  logic [5:0] rover_valid;
  logic [1:0] rover_lane [2];
  logic [1:0] ref_valid;
  logic [1:0] ref_lane [2];
  logic       rover_arrive;
  logic       ref_arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rover_valid  <= 6'd0;
      ref_valid    <= 2'd0;
      rover_arrive <= 1'b0;
      ref_arrive   <= 1'b0;
    end else begin
      rover_valid  <= {rover_valid[4:0], rover_issue};
      ref_valid    <= {ref_valid[0], ref_issue};
      rover_arrive <= rover_men;
      ref_arrive   <= ref_men;
    end
  end

  always_ff @(posedge clk) begin
    rover_lane[0] <= rover_index[1:0];
    rover_lane[1] <= rover_lane[0];
    ref_lane[0]   <= ref_index[1:0];
    ref_lane[1]   <= ref_lane[0];
  end

  // read data straight into a register, held until the next word
  logic        rover_word_clk;
  logic        ref_word_clk;
  logic [63:0] rover_word;
  logic [63:0] ref_word;

  clock_gate u_rover_word_gate (
    .clk       (clk),
    .enable    (rover_arrive),
    .test_mode (test_mode),
    .gated_clk (rover_word_clk)
  );

  clock_gate u_ref_word_gate (
    .clk       (clk),
    .enable    (ref_arrive),
    .test_mode (test_mode),
    .gated_clk (ref_word_clk)
  );

  always_ff @(posedge rover_word_clk) begin
    rover_word <= rover_rdata;
  end

  always_ff @(posedge ref_word_clk) begin
    ref_word <= ref_rdata;
  end

  // unpacking
  assign rover_sample = rover_word[16*rover_lane[1] +: 16];
  assign ref_sample   = ref_word[16*ref_lane[1] +: 16];

  // stage enables
  assign rotate_take       = rover_valid[1];
  assign rotate_multiply   = rover_valid[2];
  assign rotate_round      = rover_valid[3];
  assign product_enable    = rover_valid[4];
  assign accumulate_enable = rover_valid[5];
  assign ref_shift         = ref_valid[1];
  assign finish            = rover_valid[5] && !rover_valid[4];

endmodule
