`timescale 1ns / 1ps

module reset_x_tb;
  localparam int START_NS = 100;
  localparam int RESET_NS = 200;
  localparam int SETTLE_NS = 1000;
  localparam int RUN_NS = 4000;
  localparam logic [31:0] ID_VALUE = 32'h4B43_4146;

  logic        clk_core = 0;
  logic        clk_fab = 0;
  logic        clk_adc = 0;
  logic        tck = 0;
  logic        rst_core_n = 1;
  logic        rst_fab_n = 1;
  logic        rst_adc_n = 1;
  logic        trst_n = 1;
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        tdo;
  logic [22:0] scan_out;

  bit released = 0;
  bit read_done = 0;
  int unknown = 0;
  int samples = 0;
  int unknown_data = 0;

  initial begin
    #1.3;
    forever #4.1665 clk_core = ~clk_core;
  end

  initial begin
    #3.7;
    forever #8.333 clk_fab = ~clk_fab;
  end

  initial begin
    #7.9;
    forever #20.345 clk_adc = ~clk_adc;
  end

  initial begin
    #11.1;
    forever #20 tck = ~tck;
  end

  kluang_caf dut (
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .adc_valid     (1'b0),
    .adc_i         (12'd0),
    .adc_q         (12'd0),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (23'd0),
    .scan_out      (scan_out)
  );

  task automatic report(string name, string value);
    unknown++;
    if (unknown <= 10) $display("UNKNOWN %0.3f us: %s = %s", $realtime / 1000.0, name, value);
  endtask

  // control outputs from the release of the resets on, read data once a read is done
  always @(posedge clk_fab or negedge clk_fab or posedge tck or negedge tck) begin
    if (released) begin
      samples++;
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report("ahb_hresp", $sformatf("%b", ahb_hresp));
      if ($isunknown(irq)) report("irq", $sformatf("%b", irq));
      if ($isunknown(tdo)) report("tdo", $sformatf("%b", tdo));
      if (read_done && $isunknown(ahb_hrdata)) report("ahb_hrdata", $sformatf("%h", ahb_hrdata));
      if (!read_done && $isunknown(ahb_hrdata)) unknown_data++;
    end
  end

  initial begin
    int waits;

    // every reset at its shortest length, with the clocks running from the unknown start
    #(START_NS);
    $display("before reset: hreadyout %b, hresp %b, irq %b, tdo %b, hrdata %h", ahb_hreadyout, ahb_hresp, irq,
             tdo, ahb_hrdata);
    rst_core_n = 0;
    rst_fab_n = 0;
    rst_adc_n = 0;
    trst_n = 0;
    #(RESET_NS);
    rst_core_n = 1;
    rst_fab_n = 1;
    rst_adc_n = 1;
    trst_n = 1;
    released = 1;
    #(SETTLE_NS);

    // one read of the ID register
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1;
    ahb_haddr = 16'h0000;
    ahb_htrans = 2'b10;
    do @(posedge clk_fab); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(posedge clk_fab);
      if (++waits > 100) $fatal(1, "RESET X FAIL: the ID read did not end");
    end while (ahb_hreadyout !== 1'b1);
    read_done = 1;
    if ($isunknown(ahb_hrdata)) report("ahb_hrdata", $sformatf("%h", ahb_hrdata));
    $display("ID read: 0x%08h, resp %b, %0d wait states, read data unknown in %0d samples before it",
             ahb_hrdata, ahb_hresp, waits - 1, unknown_data);
    if (ahb_hrdata !== ID_VALUE || ahb_hresp !== 1'b0) begin
      unknown++;
      $display("MISMATCH ID read 0x%08h, resp %b", ahb_hrdata, ahb_hresp);
    end

    #(RUN_NS);
    if (unknown == 0) $display("RESET X PASS: %0d samples of the control outputs", samples);
    else $fatal(1, "RESET X FAIL: %0d unknown samples", unknown);
    $finish;
  end
endmodule
