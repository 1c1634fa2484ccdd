module misr32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [31:0] data,
  output logic [31:0] signature
);

  // x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] POLYNOMIAL = 32'h0040_0007;

  logic [31:0] feedback;

  assign feedback = signature[31] ? POLYNOMIAL : 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= 32'd0;
    end else if (clear) begin
      signature <= 32'd0;
    end else if (enable) begin
      signature <= {signature[30:0], 1'b0} ^ feedback ^ data;
    end
  end

endmodule
