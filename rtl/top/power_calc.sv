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

  logic valid_shift;
  logic valid_partial;
  logic valid_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_shift   <= 1'b0;
      valid_partial <= 1'b0;
      valid_square  <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      valid_shift   <= in_valid;
      valid_partial <= valid_shift;
      valid_square  <= valid_partial;
      out_valid     <= valid_square;
    end
  end

  assign busy = valid_shift || valid_partial || valid_square || out_valid;

  // shift and magnitude, where one of 2^16 or more only marks the square as saturated
  logic signed [27:0] shifted_i;
  logic signed [27:0] shifted_q;
  logic [27:0]        magnitude_i;
  logic [27:0]        magnitude_q;
  logic [15:0]        small_i;
  logic [15:0]        small_q;
  logic               oversized;
  logic [22:0]        tag_shift;

  assign shifted_i   = $signed(in_i) >>> power_shift;
  assign shifted_q   = $signed(in_q) >>> power_shift;
  assign magnitude_i = shifted_i[27] ? 28'(-shifted_i) : 28'(shifted_i);
  assign magnitude_q = shifted_q[27] ? 28'(-shifted_q) : 28'(shifted_q);

  gated_register #(.WIDTH(56)) u_shift_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (in_valid),
    .d         ({magnitude_i[15:0], magnitude_q[15:0], |magnitude_i[27:16] || |magnitude_q[27:16], in_tag}),
    .q         ({small_i, small_q, oversized, tag_shift})
  );

  // partial products of each square, on the bytes of the magnitude
  logic [15:0] high_i;
  logic [15:0] cross_i;
  logic [15:0] low_i;
  logic [15:0] high_q;
  logic [15:0] cross_q;
  logic [15:0] low_q;
  logic        oversized_partial;
  logic [22:0] tag_partial;
  logic [15:0] next_high_i;
  logic [15:0] next_cross_i;
  logic [15:0] next_low_i;
  logic [15:0] next_high_q;
  logic [15:0] next_cross_q;
  logic [15:0] next_low_q;

  assign next_high_i  = small_i[15:8] * small_i[15:8];
  assign next_cross_i = small_i[15:8] * small_i[7:0];
  assign next_low_i   = small_i[7:0] * small_i[7:0];
  assign next_high_q  = small_q[15:8] * small_q[15:8];
  assign next_cross_q = small_q[15:8] * small_q[7:0];
  assign next_low_q   = small_q[7:0] * small_q[7:0];

  gated_register #(.WIDTH(120)) u_partial_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (valid_shift),
    .d         ({next_high_i, next_cross_i, next_low_i, next_high_q, next_cross_q, next_low_q, oversized, tag_shift}),
    .q         ({high_i, cross_i, low_i, high_q, cross_q, low_q, oversized_partial, tag_partial})
  );

  // squares
  logic [31:0] product_i;
  logic [31:0] product_q;
  logic [31:0] square_i;
  logic [31:0] square_q;
  logic        oversized_square;
  logic [22:0] tag_square;

  assign product_i = {high_i, 16'd0} + {7'd0, cross_i, 9'd0} + {16'd0, low_i};
  assign product_q = {high_q, 16'd0} + {7'd0, cross_q, 9'd0} + {16'd0, low_q};

  gated_register #(.WIDTH(88)) u_square_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (valid_partial),
    .d         ({product_i, product_q, oversized_partial, tag_partial}),
    .q         ({square_i, square_q, oversized_square, tag_square})
  );

  // sum and saturation
  logic [32:0] sum;

  assign sum = {1'b0, square_i} + {1'b0, square_q};

  gated_register #(.WIDTH(55)) u_sum_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (valid_square),
    .d         ({(oversized_square || sum[32]) ? 32'hFFFF_FFFF : sum[31:0], tag_square}),
    .q         ({out_power, out_tag})
  );

endmodule
