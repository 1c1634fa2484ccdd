module sram_dp_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic [31:0] bist_a_bm,
  input  logic        bist_b_men,
  input  logic [8:0]  bist_b_addr
);

  logic [31:0] a_dout_unused;

  // port A writes only, port B reads only
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout_unused),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   (bist_a_bm),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  logic       bist_en_q;
  logic       any_men_q;
  logic       b_read_q;
  logic [8:0] b_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      any_men_q <= 1'b0;
      b_read_q  <= 1'b0;
      b_addr_q  <= 9'd0;
    end else begin
      bist_en_q <= bist_en;
      any_men_q <= a_men | b_men | bist_a_men | bist_b_men;
      b_read_q  <= bist_en ? bist_b_men : b_men;
      b_addr_q  <= bist_en ? bist_b_addr : b_addr;
    end
  end

  // no access in the cycle before or after a change of bist_en (macro datasheet)
  bist_switch_idle: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en != bist_en_q)
    |-> (!a_men && !b_men && !bist_a_men && !bist_b_men && !any_men_q));

  // port B reads take two cycles: the timing exception on B_DOUT holds only
  // while the port stays idle and its address stays put in the second cycle
  b_read_two_cycle: assert property (@(posedge clk) disable iff (!rst_n)
    b_read_q
    |-> (!(bist_en ? bist_b_men : b_men) && (bist_en ? bist_b_addr : b_addr) == b_addr_q));

endmodule
