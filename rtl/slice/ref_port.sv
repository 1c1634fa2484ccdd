module ref_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ref_we,
  input  logic [8:0]  ref_addr,
  input  logic [31:0] ref_wdata,
  input  logic        block,
  output logic        refused,
  input  logic        read_men,
  input  logic [7:0]  read_addr,
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_din,
  output logic [63:0] mem_bm
);

  logic        write_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic        write;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= ref_we;
    end
  end

  // Address and data are read only in the cycle after ref_we, so they load
  // only with it and hold between writes.
  logic port_clk;

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ref_we),
    .test_mode (test_mode),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    addr_q  <= ref_addr;
    wdata_q <= ref_wdata;
  end

  assign write   = write_q && !block;
  assign refused = write_q && block;

  // bit 0 of the half-word address picks the half
  assign mem_men  = write || read_men;
  assign mem_wen  = write;
  assign mem_ren  = read_men;
  assign mem_addr = write ? addr_q[8:1] : read_addr;
  assign mem_din  = {wdata_q, wdata_q};
  assign mem_bm   = {{32{addr_q[0]}}, {32{!addr_q[0]}}};

  write_read_apart: assert property (@(posedge clk) disable iff (!rst_n) write |-> !read_men);

endmodule
