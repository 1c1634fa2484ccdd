module slice_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [1:0]  bist_sel,
  input  logic        bist_sig_sel,
  output logic        running,
  output logic        finish,
  output logic        bist_done,
  output logic [1:0]  bist_fail,
  output logic [31:0] bist_sig,
  output logic        rover_bist_en,
  output logic        rover_bist_men,
  output logic        rover_bist_wen,
  output logic        rover_bist_ren,
  output logic [7:0]  rover_bist_addr,
  output logic [63:0] rover_bist_din,
  input  logic [63:0] rover_rdata,
  output logic        ref_bist_en,
  output logic        ref_bist_men,
  output logic        ref_bist_wen,
  output logic        ref_bist_ren,
  output logic [7:0]  ref_bist_addr,
  output logic [63:0] ref_bist_din,
  input  logic [63:0] ref_rdata
);

  // port registers
  logic [1:0] select_q;
  logic       sig_select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q     <= 2'd0;
      sig_select_q <= 1'b0;
    end else begin
      select_q     <= bist_sel;
      sig_select_q <= bist_sig_sel;
    end
  end

  // rover engine
  logic        rover_busy;
  logic        rover_done_unused;
  logic        rover_fail;
  logic [31:0] rover_signature;
  logic        rover_wr_men;
  logic [7:0]  rover_wr_addr;
  logic        rover_rd_men;
  logic [7:0]  rover_rd_addr;

  march_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (64),
    .TWO_PORT  (1'b0)
  ) u_rover_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (start && select_q[0]),
    .busy      (rover_busy),
    .done      (rover_done_unused),
    .fail      (rover_fail),
    .signature (rover_signature),
    .bist_en   (rover_bist_en),
    .wr_men    (rover_wr_men),
    .wr_addr   (rover_wr_addr),
    .wr_data   (rover_bist_din),
    .rd_men    (rover_rd_men),
    .rd_addr   (rover_rd_addr),
    .rdata     (rover_rdata)
  );

  assign rover_bist_men  = rover_wr_men || rover_rd_men;
  assign rover_bist_wen  = rover_wr_men;
  assign rover_bist_ren  = rover_rd_men;
  assign rover_bist_addr = rover_wr_men ? rover_wr_addr : rover_rd_addr;

  // reference engine
  logic        ref_busy;
  logic        ref_done_unused;
  logic        ref_fail;
  logic [31:0] ref_signature;
  logic        ref_wr_men;
  logic [7:0]  ref_wr_addr;
  logic        ref_rd_men;
  logic [7:0]  ref_rd_addr;

  march_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (64),
    .TWO_PORT  (1'b0)
  ) u_ref_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (start && select_q[1]),
    .busy      (ref_busy),
    .done      (ref_done_unused),
    .fail      (ref_fail),
    .signature (ref_signature),
    .bist_en   (ref_bist_en),
    .wr_men    (ref_wr_men),
    .wr_addr   (ref_wr_addr),
    .wr_data   (ref_bist_din),
    .rd_men    (ref_rd_men),
    .rd_addr   (ref_rd_addr),
    .rdata     (ref_rdata)
  );

  assign ref_bist_men  = ref_wr_men || ref_rd_men;
  assign ref_bist_wen  = ref_wr_men;
  assign ref_bist_ren  = ref_rd_men;
  assign ref_bist_addr = ref_wr_men ? ref_wr_addr : ref_rd_addr;

  // run status, the engines leave bist_en low for a cycle before the run ends
  logic [1:0] selected;
  logic       select_clk;

  assign finish = running && !rover_busy && !ref_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 2'd0;
    end else if (start) begin
      running   <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= 2'd0;
    end else if (finish) begin
      running   <= 1'b0;
      bist_done <= 1'b1;
      bist_fail <= {ref_fail && selected[1], rover_fail && selected[0]};
    end
  end

  // selection, loaded only at start
  clock_gate u_select_gate (
    .clk       (clk),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      selected <= 2'd0;
    end else if (start) begin
      selected <= select_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_sig <= 32'd0;
    end else begin
      bist_sig <= sig_select_q ? ref_signature : rover_signature;
    end
  end

endmodule
