module ch_feedthrough (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ch_in_valid,
  input  logic [19:0] ch_in_data,
  output logic        ch_out_valid,
  output logic [19:0] ch_out_data,
  output logic        tap_valid,
  output logic [1:0]  tap_channel,
  output logic        tap_marker,
  output logic [15:0] tap_sample
);

  logic        west_valid;
  logic [19:0] west_data;

  // west input register, tapped by the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_data  <= 20'd0;
    end else begin
      west_valid <= ch_in_valid;
      west_data  <= ch_in_data;
    end
  end

  // east output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_out_valid <= 1'b0;
      ch_out_data  <= 20'd0;
    end else begin
      ch_out_valid <= west_valid;
      ch_out_data  <= west_data;
    end
  end

  // capture tap, all but the saturated bit
  assign tap_valid   = west_valid;
  assign tap_channel = west_data[19:18];
  assign tap_marker  = west_data[17];
  assign tap_sample  = west_data[15:0];

endmodule
