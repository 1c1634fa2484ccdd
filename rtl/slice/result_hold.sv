module result_hold #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   load,
  input  logic [LANES-1:0][27:0] sum_i,
  input  logic [LANES-1:0][27:0] sum_q,
  input  logic                   res_pop,
  output logic                   res_valid,
  output logic [2:0]             res_lane,
  output logic [27:0]            res_i,
  output logic [27:0]            res_q,
  output logic                   overrun
);

  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  logic pop_q;
  logic pop;
  logic advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= res_pop;
    end
  end

  assign pop     = pop_q && res_valid;
  assign advance = pop && res_lane != LAST_LANE;
  assign overrun = load && res_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_lane  <= 3'd0;
    end else if (load) begin
      res_valid <= 1'b1;
      res_lane  <= 3'd0;
    end else if (advance) begin
      res_lane <= res_lane + 3'd1;
    end else if (pop) begin
      res_valid <= 1'b0;
    end
  end

  // lanes 1 and up wait here, lane 0 goes straight to the port
  logic                    hold_clk;
  logic [LANES-1:1][27:0] hold_i;
  logic [LANES-1:1][27:0] hold_q;

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (load),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_i <= sum_i[LANES-1:1];
    hold_q <= sum_q[LANES-1:1];
  end

  logic [27:0] next_i;
  logic [27:0] next_q;

  always_comb begin
    next_i = hold_i[1];
    next_q = hold_q[1];
    for (int k = 2; k < LANES; k++) begin
      if (res_lane == 3'(k - 1)) begin
        next_i = hold_i[k];
        next_q = hold_q[k];
      end
    end
  end

  // presented result
  logic present_clk;

  clock_gate u_present_gate (
    .clk       (clk),
    .enable    (load || advance),
    .test_mode (test_mode),
    .gated_clk (present_clk)
  );

  always_ff @(posedge present_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_i <= 28'd0;
      res_q <= 28'd0;
    end else if (load) begin
      res_i <= sum_i[0];
      res_q <= sum_q[0];
    end else begin
      res_i <= next_i;
      res_q <= next_q;
    end
  end

endmodule
