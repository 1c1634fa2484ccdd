`timescale 1ns / 1ps

module scan_shift_tb;
`ifdef TOP_LEVEL
  localparam int CHAINS = 23;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

  logic                clk = 0;
  logic                test_mode = 1;
  logic                scan_en = 1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  int length[CHAINS];
  bit inverted[CHAINS];
  int errors[CHAINS];
  int checked[CHAINS];
  int longest;
  int segment;
  int cycles;

  // every clock at the shift rate, one phase
  always #(PERIOD / 2) clk = ~clk;

`ifdef TOP_LEVEL
  kluang_caf dut (
    .clk_adc       (clk),
    .rst_adc_n     (1'b1),
    .adc_valid     (1'b0),
    .adc_i         (12'd0),
    .adc_q         (12'd0),
    .clk_fab       (clk),
    .rst_fab_n     (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .clk_core      (clk),
    .rst_core_n    (1'b1),
    .tck           (clk),
    .trst_n        (1'b1),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  caf_slice dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .ch_in_valid  (1'b0),
    .ch_in_data   (20'd0),
    .ch_out_valid (),
    .ch_out_data  (),
    .cfg_we       (1'b0),
    .cfg_addr     (4'd0),
    .cfg_wdata    (32'd0),
    .cmd_capture  (1'b0),
    .cmd_pass     (1'b0),
    .cmd_bist     (1'b0),
    .sts_ready    (),
    .sts_armed    (),
    .sts_busy     (),
    .sts_error    (),
    .ref_we       (1'b0),
    .ref_addr     (9'd0),
    .ref_wdata    (32'd0),
    .res_valid    (),
    .res_pop      (1'b0),
    .res_lane     (),
    .res_i        (),
    .res_q        (),
    .bist_sel     (2'd0),
    .bist_done    (),
    .bist_fail    (),
    .bist_sig_sel (1'b0),
    .bist_sig     (),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Four segments, each longer than the longest chain: alternating bits, a
  // walking one, a walking zero and a pseudo-random run. The single bits sit
  // at a different place in each chain and the random run has its own seed,
  // so a crossed or off-by-one chain cannot match.
  bit stream[CHAINS][];

  task automatic build_streams();
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      stream[c] = new[4 * segment];
      state = 32'h1 + c;
      for (int t = 0; t < 4 * segment; t++) begin
        int place;
        place = t % segment;
        case (t / segment)
          0: stream[c][t] = place[0];
          1: stream[c][t] = place == (37 * c + 11) % segment;
          2: stream[c][t] = place != (53 * c + 29) % segment;
          default: begin
            state = {state[30:0], 1'b0} ^ (state[31] ? 32'h0040_0007 : 32'h0);
            stream[c][t] = state[31];
          end
        endcase
      end
    end
  endtask

  initial begin
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: the chain list names %0d chains, the netlist has %0d", chains, CHAINS);
    end
    longest = 0;
    // read into a scalar, since Verilator drops a plusarg read into an array element
    for (int c = 0; c < CHAINS; c++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1 || value > MAX_LENGTH)
        $fatal(1, "SCAN FAIL: no usable length for chain %0d", c);
      length[c] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", c), value));
      inverted[c] = value[0];
      if (length[c] > longest) longest = length[c];
    end
    segment = longest + 17;
    cycles = 4 * segment + longest;
    build_streams();
    $display("shifting %0d cycles of %0.0f ns through %0d chains, longest %0d", cycles, PERIOD, CHAINS, longest);

    // drive after the rising edge, compare before the next one
    for (int t = 0; t < cycles; t++) begin
      @(posedge clk);
      #(PERIOD / 8);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = t < 4 * segment ? stream[c][t] : 1'b0;
      #(PERIOD * 3 / 4);
      for (int c = 0; c < CHAINS; c++) begin
        logic expected;
        if (t < length[c] || t - length[c] >= 4 * segment) continue;
        expected = stream[c][t - length[c]] ^ inverted[c];
        checked[c]++;
        if (scan_out[c] !== expected) begin
          errors[c]++;
          if (errors[c] <= 3)
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
        end
      end
    end

    begin
      int failed;
      failed = 0;
      for (int c = 0; c < CHAINS; c++) begin
        $display("chain %2d  length %4d  checked %5d  errors %5d", c, length[c], checked[c], errors[c]);
        if (errors[c] != 0 || checked[c] != 4 * segment) failed++;
      end
      if (failed == 0) $display("SCAN PASS: %0d chains", CHAINS);
      else $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end
endmodule
