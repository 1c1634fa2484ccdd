module march_engine_miter #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter bit TWO_PORT  = 0
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 start,
  input logic [DATA_BITS-1:0] rdata
);

  // release 2.1 engine, without the gate
  logic                 ref_busy, ref_done, ref_fail, ref_bist_en, ref_wr_men, ref_rd_men;
  logic [31:0]          ref_signature;
  logic [ADDR_BITS-1:0] ref_wr_addr, ref_rd_addr;
  logic [DATA_BITS-1:0] ref_wr_data;

  march_engine_ref #(
    .ADDR_BITS (ADDR_BITS),
    .DATA_BITS (DATA_BITS),
    .TWO_PORT  (TWO_PORT)
  ) u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (ref_busy),
    .done      (ref_done),
    .fail      (ref_fail),
    .signature (ref_signature),
    .bist_en   (ref_bist_en),
    .wr_men    (ref_wr_men),
    .wr_addr   (ref_wr_addr),
    .wr_data   (ref_wr_data),
    .rd_men    (ref_rd_men),
    .rd_addr   (ref_rd_addr),
    .rdata     (rdata)
  );

  // gated engine
  logic                 gated_busy, gated_done, gated_fail, gated_bist_en, gated_wr_men, gated_rd_men;
  logic [31:0]          gated_signature;
  logic [ADDR_BITS-1:0] gated_wr_addr, gated_rd_addr;
  logic [DATA_BITS-1:0] gated_wr_data;

  march_engine #(
    .ADDR_BITS (ADDR_BITS),
    .DATA_BITS (DATA_BITS),
    .TWO_PORT  (TWO_PORT)
  ) u_gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .start     (start),
    .busy      (gated_busy),
    .done      (gated_done),
    .fail      (gated_fail),
    .signature (gated_signature),
    .bist_en   (gated_bist_en),
    .wr_men    (gated_wr_men),
    .wr_addr   (gated_wr_addr),
    .wr_data   (gated_wr_data),
    .rd_men    (gated_rd_men),
    .rd_addr   (gated_rd_addr),
    .rdata     (rdata)
  );

`ifdef FORMAL
  // Each solver step is half a clock period, so the gate's latch is seen
  // with CLK low. Reset is held for the first two steps and may come again
  // at any rising edge.
  logic [1:0] step = '0;

  always @($global_clock) begin
    if (step != 2'd2) step <= step + 2'd1;

    // clock and inputs
    assume (clk != $past(clk));
    if (!$rose(clk)) begin
      assume ($stable(rst_n));
      assume ($stable(start));
      assume ($stable(rdata));
    end
    if (step < 2'd2) assume (!rst_n);

    // every port of both engines
    if (step == 2'd2) begin
      assert (gated_busy == ref_busy);
      assert (gated_done == ref_done);
      assert (gated_fail == ref_fail);
      assert (gated_signature == ref_signature);
      assert (gated_bist_en == ref_bist_en);
      assert (gated_wr_men == ref_wr_men);
      assert (gated_rd_men == ref_rd_men);
      assert (gated_wr_addr == ref_wr_addr);
      assert (gated_rd_addr == ref_rd_addr);
      assert (gated_wr_data == ref_wr_data);
    end
  end
`endif

endmodule
