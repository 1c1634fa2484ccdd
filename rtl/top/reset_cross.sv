module reset_cross (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // the other domain's reset is sampled, so it asserts and releases on an edge of
  // clk and every flop of the half clears together; only the own reset is asynchronous
  always_ff @(posedge clk or negedge own_rst_n) begin
    if (!own_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= other_rst_n;
      stage2 <= stage1;
    end
  end

  // scan controls the reset straight from the pins
  assign rst_out_n = test_mode ? own_rst_n & other_rst_n : stage2;

endmodule
