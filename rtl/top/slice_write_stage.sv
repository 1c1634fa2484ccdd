module slice_write_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  cfg_we,
  input  logic [3:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic [1:0]  ref_we,
  input  logic [8:0]  ref_addr,
  input  logic [31:0] ref_wdata,
  output logic [1:0]  cfg_we_q,
  output logic [3:0]  cfg_addr_q,
  output logic [15:0] cfg_wdata_q,
  output logic [1:0]  ref_we_q,
  output logic [8:0]  ref_addr_q,
  output logic [31:0] ref_wdata_q
);

  // free-running clock, so the slices' inputs launch without the gate latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we_q    <= 2'd0;
      cfg_addr_q  <= 4'd0;
      cfg_wdata_q <= 16'd0;
      ref_we_q    <= 2'd0;
      ref_addr_q  <= 9'd0;
      ref_wdata_q <= 32'd0;
    end else begin
      cfg_we_q    <= cfg_we;
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      ref_we_q    <= ref_we;
      ref_addr_q  <= ref_addr;
      ref_wdata_q <= ref_wdata;
    end
  end

endmodule
