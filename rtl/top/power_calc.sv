module power_calc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [3:0]  power_shift,
  input  logic        in_valid,
  input  logic [27:0] in_i,
  input  logic [27:0] in_q,
  input  logic [22:0] in_tag,
  output logic        out_valid,
  output logic [31:0] out_power,
  output logic [22:0] out_tag,
  output logic        busy
);

  // steps of a result: six byte products, the last addition, the output
  logic [7:0] step;

  gated_register #(.WIDTH(8)) u_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (in_valid || busy),
    .d         ({step[6:0], in_valid}),
    .q         (step)
  );

  logic load_high_high;
  logic load_high_low;
  logic take_q;

  assign load_high_high = !(|step[4:1]);
  assign load_high_low  = step[1] || step[2];
  assign take_q         = step[0] || step[2] || step[4];
  assign out_valid      = step[7];
  assign busy           = |step;

  // shift and magnitude, i and q in turn, where one of 2^16 or more only
  // marks the result as saturated
  logic signed [27:0] operand;
  logic signed [27:0] shifted;
  logic [15:0]        magnitude;
  logic               exceeds;

  assign operand   = take_q ? in_q : in_i;
  assign shifted   = operand >>> power_shift;
  assign magnitude = shifted[27] ? 16'(-shifted[15:0]) : shifted[15:0];
  assign exceeds   = shifted[27] ? !(&shifted[27:16]) || shifted[15:0] == 16'd0 : |shifted[27:16];

  // The bytes of each product are taken from a fresh magnitude and
  // registered, so that the multiplier starts from registers. The collection
  // keeps the result and its tag presented until the output.
  logic [7:0] next_multiplicand;
  logic [7:0] next_multiplier;
  logic       next_oversized;
  logic [7:0] multiplicand;
  logic [7:0] multiplier;
  logic       oversized;

  assign next_multiplicand = load_high_high || load_high_low ? magnitude[15:8] : magnitude[7:0];
  assign next_multiplier   = load_high_high ? magnitude[15:8] : magnitude[7:0];
  assign next_oversized    = load_high_high ? exceeds || (step[0] && oversized) : oversized;

  gated_register #(.WIDTH(17)) u_operands (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (in_valid || |step[4:0]),
    .d         ({next_multiplicand, next_multiplier, next_oversized}),
    .q         ({multiplicand, multiplier, oversized})
  );

  // byte products in the order high high, high low, low low, each of i then q
  logic [15:0] product;

  gated_register #(.WIDTH(16)) u_product (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (|step[5:0]),
    .d         (multiplicand * multiplier),
    .q         (product)
  );

  // Sum of both squares by Horner's rule, the sum moving up 7 bits before the
  // high low products and 9 bits before the low low ones. The last addition
  // saturates.
  logic [32:0] sum;
  logic [32:0] base;
  logic [32:0] total;
  logic [32:0] next_sum;

  always_comb begin
    if (step[1]) begin
      base = 33'd0;
    end else if (step[3]) begin
      base = {sum[25:0], 7'd0};
    end else if (step[5]) begin
      base = {sum[23:0], 9'd0};
    end else begin
      base = sum;
    end
  end

  assign total    = base + {17'd0, product};
  assign next_sum = step[6] && (oversized || total[32]) ? {33{1'b1}} : total;

  gated_register #(.WIDTH(33)) u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (|step[6:1]),
    .d         (next_sum),
    .q         (sum)
  );

  assign out_power = sum[31:0];
  assign out_tag   = in_tag;

  // one result at a time
  no_overlap: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid |-> !busy);

endmodule
