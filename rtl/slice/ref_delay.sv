module ref_delay #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   test_mode,
  input  logic                   shift,
  input  logic [15:0]            sample,
  output logic [LANES-1:0][15:0] tap
);

  logic shift_clk;

  clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift),
    .test_mode (test_mode),
    .gated_clk (shift_clk)
  );

  // newest sample enters the last tap, lane k reads tap k
  always_ff @(posedge shift_clk) begin
    tap[LANES-1] <= sample;
    for (int k = 0; k < LANES - 1; k++) begin
      tap[k] <= tap[k+1];
    end
  end

endmodule
