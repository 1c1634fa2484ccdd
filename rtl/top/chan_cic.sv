module chan_cic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               enable,
  input  logic               restart,
  input  logic [6:0]         decim,
  input  logic [4:0]         cic_shift,
  input  logic               mix_valid,
  input  logic [1:0]         mix_channel,
  input  logic signed [13:0] mix_i,
  input  logic signed [13:0] mix_q,
  output logic               cic_valid,
  output logic [1:0]         cic_channel,
  output logic signed [15:0] cic_i,
  output logic signed [15:0] cic_q
);

  // decimation count, shared by the four channels of a sample
  logic [6:0] count;
  logic       count_done;
  logic       dump_hold;
  logic       dump;

  logic mix_take;

  assign mix_take = mix_valid & enable;
  assign count_done = {1'b0, count} + 8'd1 >= {1'b0, decim};
  assign dump = mix_channel == 2'd0 ? count_done : dump_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 7'd0;
      dump_hold <= 1'b0;
    end else if (restart) begin
      count <= 7'd0;
      dump_hold <= 1'b0;
    end else if (mix_take && mix_channel == 2'd0) begin
      count <= count_done ? 7'd0 : count + 7'd1;
      dump_hold <= count_done;
    end
  end

  // stage tags
  logic       stage1_valid;
  logic       stage2_valid;
  logic [1:0] stage1_channel;
  logic [1:0] stage2_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      cic_valid <= 1'b0;
      stage1_channel <= 2'd0;
      stage2_channel <= 2'd0;
      cic_channel <= 2'd0;
    end else begin
      stage1_valid <= mix_take & dump;
      stage2_valid <= stage1_valid & enable;
      cic_valid <= stage2_valid & enable;
      stage1_channel <= mix_channel;
      stage2_channel <= stage1_channel;
      cic_channel <= stage2_channel;
    end
  end

  // A restart marks the state of every channel as cleared instead of loading
  // zero into it, and cleared state reads as zero until its channel is written.
  logic [3:0] integ_live;
  logic [3:0] integ_written;
  logic [3:0] comb_live;
  logic [3:0] comb_written;

  for (genvar channel = 0; channel < 4; channel++) begin : g_select
    assign integ_written[channel] = mix_take && mix_channel == 2'(channel);
    assign comb_written[channel] = stage1_valid && stage1_channel == 2'(channel);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integ_live <= 4'd0;
      comb_live <= 4'd0;
    end else if (restart) begin
      integ_live <= 4'd0;
      comb_live <= 4'd0;
    end else begin
      integ_live <= integ_live | integ_written;
      comb_live <= comb_live | comb_written;
    end
  end

  // integrators, the three stages of a channel in one cycle
  logic [63:0] integ1 [4];
  logic [63:0] integ2 [4];
  logic [63:0] integ3 [4];
  logic [63:0] integ1_old;
  logic [63:0] integ2_old;
  logic [63:0] integ3_old;
  logic [63:0] integ1_next;
  logic [63:0] integ2_next;
  logic [63:0] integ3_next;

  assign integ1_old = integ_live[mix_channel] ? integ1[mix_channel] : 64'd0;
  assign integ2_old = integ_live[mix_channel] ? integ2[mix_channel] : 64'd0;
  assign integ3_old = integ_live[mix_channel] ? integ3[mix_channel] : 64'd0;

  assign integ1_next[63:32] = integ1_old[63:32] + 32'(mix_i);
  assign integ1_next[31:0] = integ1_old[31:0] + 32'(mix_q);
  assign integ2_next[63:32] = integ2_old[63:32] + integ1_next[63:32];
  assign integ2_next[31:0] = integ2_old[31:0] + integ1_next[31:0];
  assign integ3_next[63:32] = integ3_old[63:32] + integ2_next[63:32];
  assign integ3_next[31:0] = integ3_old[31:0] + integ2_next[31:0];

  for (genvar channel = 0; channel < 4; channel++) begin : g_integ
    logic        integ_clk;
    logic [63:0] integ1_value;
    logic [63:0] integ2_value;
    logic [63:0] integ3_value;

    clock_gate u_integ_gate (
      .clk       (clk),
      .enable    (integ_written[channel]),
      .test_mode (test_mode),
      .gated_clk (integ_clk)
    );

    always_ff @(posedge integ_clk) begin
      integ1_value <= integ1_next;
      integ2_value <= integ2_next;
      integ3_value <= integ3_next;
    end

    assign integ1[channel] = integ1_value;
    assign integ2[channel] = integ2_value;
    assign integ3[channel] = integ3_value;
  end

  // integrator output at a dump
  logic [63:0] integ3_sample;
  logic        sample_clk;

  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (mix_take && dump),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    integ3_sample <= integ3_next;
  end

  // combs, the three stages of a channel in one cycle
  logic [63:0] integ3_last [4];
  logic [63:0] comb1_last [4];
  logic [63:0] comb2_last [4];
  logic [63:0] integ3_last_old;
  logic [63:0] comb1_last_old;
  logic [63:0] comb2_last_old;
  logic [63:0] comb1_next;
  logic [63:0] comb2_next;
  logic [63:0] comb3_next;
  logic [63:0] comb3;

  assign integ3_last_old = comb_live[stage1_channel] ? integ3_last[stage1_channel] : 64'd0;
  assign comb1_last_old = comb_live[stage1_channel] ? comb1_last[stage1_channel] : 64'd0;
  assign comb2_last_old = comb_live[stage1_channel] ? comb2_last[stage1_channel] : 64'd0;

  assign comb1_next[63:32] = integ3_sample[63:32] - integ3_last_old[63:32];
  assign comb1_next[31:0] = integ3_sample[31:0] - integ3_last_old[31:0];
  assign comb2_next[63:32] = comb1_next[63:32] - comb1_last_old[63:32];
  assign comb2_next[31:0] = comb1_next[31:0] - comb1_last_old[31:0];
  assign comb3_next[63:32] = comb2_next[63:32] - comb2_last_old[63:32];
  assign comb3_next[31:0] = comb2_next[31:0] - comb2_last_old[31:0];

  for (genvar channel = 0; channel < 4; channel++) begin : g_comb
    logic        comb_clk;
    logic [63:0] integ3_last_value;
    logic [63:0] comb1_last_value;
    logic [63:0] comb2_last_value;

    clock_gate u_comb_gate (
      .clk       (clk),
      .enable    (comb_written[channel]),
      .test_mode (test_mode),
      .gated_clk (comb_clk)
    );

    always_ff @(posedge comb_clk) begin
      integ3_last_value <= integ3_sample;
      comb1_last_value <= comb1_next;
      comb2_last_value <= comb2_next;
    end

    assign integ3_last[channel] = integ3_last_value;
    assign comb1_last[channel] = comb1_last_value;
    assign comb2_last[channel] = comb2_last_value;
  end

  logic comb3_clk;

  clock_gate u_comb3_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .test_mode (test_mode),
    .gated_clk (comb3_clk)
  );

  always_ff @(posedge comb3_clk) begin
    comb3 <= comb3_next;
  end

  // Rounding shifts first and then adds the last bit shifted out, which
  // equals adding half an LSB before the shift. The value saturates when any
  // bit from 15 + CIC_SHIFT up differs from its sign.
  logic [31:0] saturate_mask;

  for (genvar position = 0; position < 32; position++) begin : g_mask
    assign saturate_mask[position] = 6'(position) >= 6'd15 + 6'(cic_shift);
  end

  function automatic logic signed [15:0] round_saturate(input logic signed [31:0] value, input logic [4:0] shift,
                                                        input logic [31:0] mask);
    logic signed [32:0] shifted;
    logic               outside;
    shifted = $signed({value, 1'b0}) >>> shift;
    outside = |((value ^ {32{value[31]}}) & mask);
    if (outside) begin
      return value[31] ? 16'sh8000 : 16'sh7fff;
    end else if (shifted[16:1] == 16'h7fff) begin
      return 16'sh7fff;
    end
    return shifted[16:1] + 16'(shifted[0]);
  endfunction

  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cic_i <= round_saturate(comb3[63:32], cic_shift, saturate_mask);
    cic_q <= round_saturate(comb3[31:0], cic_shift, saturate_mask);
  end

endmodule
