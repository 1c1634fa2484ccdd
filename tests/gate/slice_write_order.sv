`timescale 1ns / 1ps

module slice_write_order (
  input logic       clk_core,
  input logic       rst_core_n,
  input logic       test_mode,
  input logic       cfg_we,
  input logic [3:0] cfg_addr,
  input logic       cmd_pass,
  input logic       cmd_capture
);
  int passes = 0;
  int captures = 0;
  int delays_with_pass = 0;
  int late_delays = 0;
  int late_channels = 0;

  logic pass_before = 0;
  logic capture_before = 0;

  // The ports are sampled mid-cycle, because the top's registers that drive them
  // change in the same time step as the rising edge in a simulation without delays.
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1 || test_mode !== 1'b0) begin
      pass_before = 0;
      capture_before = 0;
    end else begin
      if (cfg_we === 1'b1 && cfg_addr === 4'd2) begin
        if (pass_before) begin
          late_delays++;
          $error("WRITE ORDER FAIL %m at %0.3f us: delay write in the cycle after cmd_pass", $realtime / 1000.0);
        end
        if (cmd_pass === 1'b1) delays_with_pass++;
      end
      if (cfg_we === 1'b1 && cfg_addr === 4'd0 && capture_before) begin
        late_channels++;
        $error("WRITE ORDER FAIL %m at %0.3f us: channel write in the cycle after cmd_capture", $realtime / 1000.0);
      end
      if (cmd_pass === 1'b1) passes++;
      if (cmd_capture === 1'b1) captures++;
      pass_before = cmd_pass === 1'b1;
      capture_before = cmd_capture === 1'b1;
    end
  end
endmodule

bind caf_slice slice_write_order u_write_order (
  .clk_core    (clk_core),
  .rst_core_n  (rst_core_n),
  .test_mode   (test_mode),
  .cfg_we      (cfg_we),
  .cfg_addr    (cfg_addr),
  .cmd_pass    (cmd_pass),
  .cmd_capture (cmd_capture)
);
