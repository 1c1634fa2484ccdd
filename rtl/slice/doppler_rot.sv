module doppler_rot (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              clear,
  input  logic [15:0]       freq,
  input  logic              take,
  input  logic              multiply,
  input  logic              round,
  input  logic [15:0]       sample,
  output logic signed [9:0] rotated_i,
  output logic signed [9:0] rotated_q
);

  // phase of the sample being taken
  logic        phase_clk;
  logic [15:0] theta;

  clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (clear || take),
    .test_mode (test_mode),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (clear) begin
      theta <= 16'd0;
    end else begin
      theta <= theta + freq;
    end
  end

  // quarter-wave lookup
  logic [1:0] quadrant;
  logic [7:0] index;
  logic [8:0] magnitude_rise;
  logic [8:0] magnitude_fall;

  assign quadrant = theta[15:14];
  assign index    = theta[13:6];

  // both table values are needed in every cycle, one lookup each
  sine_quarter u_sine_rise (
    .index     (index),
    .magnitude (magnitude_rise)
  );

  sine_quarter u_sine_fall (
    .index     (~index),
    .magnitude (magnitude_fall)
  );

  logic              [8:0] sin_magnitude;
  logic              [8:0] cos_magnitude;
  logic signed       [9:0] sin_next;
  logic signed       [9:0] cos_next;

  assign sin_magnitude = quadrant[0] ? magnitude_fall : magnitude_rise;
  assign cos_magnitude = quadrant[0] ? magnitude_rise : magnitude_fall;
  assign sin_next      = quadrant[1] ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
  assign cos_next      = (quadrant[1] ^ quadrant[0]) ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});

  // table and sample
  logic              take_clk;
  logic signed [9:0] sin_value;
  logic signed [9:0] cos_value;
  logic signed [7:0] in_i;
  logic signed [7:0] in_q;

  clock_gate u_take_gate (
    .clk       (clk),
    .enable    (take),
    .test_mode (test_mode),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk) begin
    sin_value <= sin_next;
    cos_value <= cos_next;
    in_i      <= sample[15:8];
    in_q      <= sample[7:0];
  end

  // sums of products
  logic               multiply_clk;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;

  clock_gate u_multiply_gate (
    .clk       (clk),
    .enable    (multiply),
    .test_mode (test_mode),
    .gated_clk (multiply_clk)
  );

  // synthesis keeps bits 17 to 7 of each sum, the only ones that the rounding reads
  always_ff @(posedge multiply_clk) begin
    sum_i <= 19'(in_i) * 19'(cos_value) + 19'(in_q) * 19'(sin_value);
    sum_q <= 19'(in_q) * 19'(cos_value) - 19'(in_i) * 19'(sin_value);
  end

  // round, at most 511 in magnitude
  logic round_clk;

  clock_gate u_round_gate (
    .clk       (clk),
    .enable    (round),
    .test_mode (test_mode),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    rotated_i <= 10'((sum_i + 19'sd128) >>> 8);
    rotated_q <= 10'((sum_q + 19'sd128) >>> 8);
  end

endmodule
