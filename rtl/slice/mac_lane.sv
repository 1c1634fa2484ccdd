module mac_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               product_enable,
  input  logic               accumulate_enable,
  input  logic               accumulate_last,
  input  logic signed [9:0]  rover_i,
  input  logic signed [9:0]  rover_q,
  input  logic [15:0]        reference,
  output logic signed [27:0] sum_i,
  output logic signed [27:0] sum_q
);

  logic signed [7:0] ref_i;
  logic signed [7:0] ref_q;

  assign ref_i = reference[15:8];
  assign ref_q = reference[7:0];

  // sums of products
  logic               product_clk;
  logic signed [18:0] product_i;
  logic signed [18:0] product_q;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= 19'(rover_i) * 19'(ref_i) + 19'(rover_q) * 19'(ref_q);
    product_q <= 19'(rover_q) * 19'(ref_i) - 19'(rover_i) * 19'(ref_q);
  end

  // r' times conj(f), accumulated exactly
  logic               accumulate_clk;
  logic signed [27:0] accumulator_i;
  logic signed [27:0] accumulator_q;

  assign sum_i = accumulator_i + 28'(product_i);
  assign sum_q = accumulator_q + 28'(product_q);

  clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (accumulate_enable),
    .test_mode (test_mode),
    .gated_clk (accumulate_clk)
  );

  // the last sum goes to the result registers, and the accumulator starts the next pass at 0
  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= 28'sd0;
      accumulator_q <= 28'sd0;
    end else if (accumulate_last) begin
      accumulator_i <= 28'sd0;
      accumulator_q <= 28'sd0;
    end else begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
  end

endmodule
