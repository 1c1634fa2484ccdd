module chan_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               restart,
  input  logic [31:0]        nco_freq0,
  input  logic [31:0]        nco_freq1,
  input  logic [31:0]        nco_freq2,
  input  logic [31:0]        nco_freq3,
  input  logic               sample_ready,
  output logic               sample_pop,
  input  logic [11:0]        sample_i,
  input  logic [11:0]        sample_q,
  output logic               mix_valid,
  output logic [1:0]         mix_channel,
  output logic signed [13:0] mix_i,
  output logic signed [13:0] mix_q
);

  // slot sequence, one channel a cycle
  logic       busy;
  logic [1:0] slot;
  logic       live;

  assign sample_pop = sample_ready & (!busy | slot == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 2'd0;
      live <= 1'b0;
    end else begin
      busy <= sample_pop | (busy & slot != 2'd3);
      if (busy) begin
        slot <= slot + 2'd1;
      end
      if (sample_pop) begin
        live <= enable;
      end else begin
        live <= live & enable;
      end
    end
  end

  logic slot_valid;

  assign slot_valid = busy & live & enable;

  // slot taken into the pipeline
  logic       stage1_valid;
  logic [1:0] stage1_channel;
  logic       stage1_clk;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .test_mode (test_mode),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_channel <= slot;
  end

  // counted from slot 0, the products of slot s are formed in cycle s + 2 and
  // the adc side may move to the next sample from cycle 4, so one copy taken
  // in slot 1 serves all four slots (cycles 2 to 5) before it is reloaded
  logic signed [11:0] held_i;
  logic signed [11:0] held_q;
  logic               sample_clk;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (slot_valid && slot == 2'd1),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    held_i <= sample_i;
    held_q <= sample_q;
  end

  // phase accumulators, read and advanced in the cycle after the slot
  logic [31:0] frequency [4];
  logic [31:0] phase [4];
  logic [31:0] phase_next;

  assign frequency[0] = nco_freq0;
  assign frequency[1] = nco_freq1;
  assign frequency[2] = nco_freq2;
  assign frequency[3] = nco_freq3;
  assign phase_next = restart ? 32'd0 : phase[stage1_channel] + frequency[stage1_channel];

  for (genvar channel = 0; channel < 4; channel++) begin : g_phase
    logic phase_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (restart || (stage1_valid && stage1_channel == 2'(channel))),
      .test_mode (test_mode),
      .gated_clk (phase_clk)
    );

    logic [31:0] value;

    always_ff @(posedge phase_clk) begin
      value <= phase_next;
    end

    assign phase[channel] = value;
  end

  // quarter-wave lookup
  logic [9:0] index;
  logic [6:0] fold;
  logic       swap;
  logic [8:0] table_low;
  logic [8:0] table_high;
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  assign index = phase[stage1_channel][31:22];

  // a and 255 - a always fall in opposite halves of the table, so one read
  // of each 128-entry half gives both magnitudes
  assign fold = index[6:0] ^ {7{index[7]}};
  assign swap = index[8] ^ index[7];

  sine_quarter u_table_low (
    .index     ({1'b0, fold}),
    .magnitude (table_low)
  );

  sine_quarter u_table_high (
    .index     ({1'b1, ~fold}),
    .magnitude (table_high)
  );

  logic signed [9:0] sine_positive;
  logic signed [9:0] cosine_positive;

  assign sine_magnitude = swap ? table_high : table_low;
  assign cosine_magnitude = swap ? table_low : table_high;
  assign sine_negative = index[9];
  assign cosine_negative = index[9] ^ index[8];
  assign sine_positive = {1'b0, sine_magnitude};
  assign cosine_positive = {1'b0, cosine_magnitude};

  // sine and cosine
  logic              stage2_valid;
  logic [1:0]        stage2_channel;
  logic signed [9:0] sine;
  logic signed [9:0] cosine;
  logic              stage2_clk;

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .test_mode (test_mode),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_channel <= stage1_channel;
    sine <= sine_negative ? -sine_positive : sine_positive;
    cosine <= cosine_negative ? -cosine_positive : cosine_positive;
  end

  // three products, each within 22 bits, and rounded sums
  logic signed [12:0] sample_sum;
  logic signed [10:0] sine_minus_cosine;
  logic signed [10:0] sine_plus_cosine;
  logic signed [21:0] product_common;
  logic signed [21:0] product_q;
  logic signed [21:0] product_i;
  logic               stage3_clk;

  assign sample_sum = 13'(held_i) + 13'(held_q);
  assign sine_minus_cosine = 11'(sine) - 11'(cosine);
  assign sine_plus_cosine = 11'(sine) + 11'(cosine);
  assign product_common = sample_sum * cosine;
  assign product_q = held_q * sine_minus_cosine;
  assign product_i = held_i * sine_plus_cosine;

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .test_mode (test_mode),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    mix_channel <= stage2_channel;
    mix_i <= 14'((23'(product_common) + 23'(product_q) + 23'sd128) >>> 8);
    mix_q <= 14'((23'(product_common) - 23'(product_i) + 23'sd128) >>> 8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      mix_valid <= 1'b0;
    end else begin
      stage1_valid <= slot_valid;
      stage2_valid <= stage1_valid & enable;
      mix_valid <= stage2_valid & enable;
    end
  end

endmodule
