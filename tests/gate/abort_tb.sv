`timescale 1ns / 1ps

module abort_tb;
  localparam int RESET_NS = 200;
  localparam int AHB_LIMIT = 200;
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_CTRL = 16'h0004;
  localparam logic [15:0] R_CMD = 16'h0008;
  localparam logic [15:0] R_STATUS = 16'h000C;
  localparam logic [15:0] R_CAPTURE_TIME = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h4B43_4146;
  localparam logic [31:0] CHAN_EN = 32'h1;
  localparam logic [31:0] IRQ_EN = 32'h2;
  localparam logic [31:0] CAPTURE = 32'h1;
  localparam logic [31:0] ABORT = 32'h4;
  localparam int CAPTURE_BUSY = 0;
  localparam int CAPTURE_DONE = 1;
  localparam int CAPTURE_ERROR = 2;
  localparam int CAPTURE_VALID = 3;

  // a capture at DECIM 12 takes 1024 x 12 ADC samples (500 us), so the stalled
  // capture is held for longer than a whole one before it is aborted
  localparam int STALL_US = 600;
  localparam int POLL_US = 50;
  localparam int CAPTURE_LIMIT_US = 1500;

  logic        clk_core = 0;
  logic        clk_fab = 0;
  logic        clk_adc = 0;
  logic        tck = 0;
  logic        rst_core_n = 0;
  logic        rst_fab_n = 0;
  logic        rst_adc_n = 0;
  logic        trst_n = 0;
  logic        adc_valid = 0;
  logic [11:0] adc_i = 0;
  logic [11:0] adc_q = 0;
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = 0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  int errors = 0;
  bit count_words = 0;
  int stalled_words = 0;
  int unsigned noise = 32'h1234_5678;

  // clocks of the functional mode, unrelated phases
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

  // a sample every ADC cycle from the reset release on, changed on the falling edge
  always @(negedge clk_adc) begin
    if (rst_adc_n) begin
      noise = noise * 32'd1103515245 + 32'd12345;
      adc_valid <= 1'b1;
      adc_i <= noise[27:16];
      adc_q <= noise[19:8];
    end
  end

  kluang_caf dut (
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .adc_valid     (adc_valid),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'b0011),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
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
    .tdo           (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (23'd0),
    .scan_out      ()
  );

  // slice status at the slice pins
  wire [3:0] armed = {dut.u_slice3.sts_armed, dut.u_slice2.sts_armed, dut.u_slice1.sts_armed, dut.u_slice0.sts_armed};
  wire [3:0] busy = {dut.u_slice3.sts_busy, dut.u_slice2.sts_busy, dut.u_slice1.sts_busy, dut.u_slice0.sts_busy};

  // channel words reaching the first slice while the capture is stalled
  always @(posedge clk_core)
    if (count_words && dut.u_slice0.ch_in_valid !== 1'b0) stalled_words++;

  task automatic mismatch(string text);
    errors++;
    $display("MISMATCH %0.3f us: %s", $realtime / 1000.0, text);
  endtask

  // one single-word AHB-Lite transfer, the only master on the bus
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge clk_fab);
    #1;
    ahb_hsel = 1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    waits = 0;
    do begin
      @(posedge clk_fab);
      if (++waits > AHB_LIMIT) $fatal(1, "ABORT FAIL: address phase at 0x%04h not accepted", addr);
    end while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(posedge clk_fab);
      if (++waits > AHB_LIMIT) $fatal(1, "ABORT FAIL: data phase at 0x%04h not completed", addr);
    end while (ahb_hreadyout !== 1'b1);
    if ($isunknown(ahb_hresp)) mismatch($sformatf("hresp unknown at 0x%04h", addr));
    error = ahb_hresp === 1'b1;
    rdata = ahb_hrdata;
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, addr, data, unused, error);
    if (error) mismatch($sformatf("write 0x%08h to 0x%04h: ERROR", data, addr));
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(0, addr, 0, data, error);
    if (error) mismatch($sformatf("read of 0x%04h: ERROR", addr));
    if ($isunknown(data)) mismatch($sformatf("read of 0x%04h: 0x%08h", addr, data));
  endtask

  task automatic read_status_after(string what, output logic [31:0] status);
    read_register(R_STATUS, status);
    $display("STATUS after the %s: 0x%08h", what, status);
  endtask

  task automatic expect_capture_flags(string when, logic [31:0] status, bit busy_bit, bit done_bit,
                                      bit error_bit, bit valid_bit);
    if (status[CAPTURE_BUSY] !== busy_bit || status[CAPTURE_DONE] !== done_bit
        || status[CAPTURE_ERROR] !== error_bit || status[CAPTURE_VALID] !== valid_bit)
      mismatch($sformatf("%s: STATUS 0x%08h, expected BUSY %0d DONE %0d ERROR %0d VALID %0d",
                         when, status, busy_bit, done_bit, error_bit, valid_bit));
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    realtime started;
    realtime stall_started;
    int polls;

    // every reset at its shortest length
    #(RESET_NS);
    rst_core_n = 1;
    rst_fab_n = 1;
    rst_adc_n = 1;
    trst_n = 1;
    #1000;

    read_register(R_ID, data);
    if (data !== ID_VALUE) mismatch($sformatf("ID 0x%08h", data));

    // a capture stalled by clearing CHAN_EN after the command
    write_register(R_CTRL, IRQ_EN | CHAN_EN);
    #3000;
    write_register(R_CMD, CAPTURE);
    stall_started = $realtime;
    write_register(R_CTRL, IRQ_EN);
    read_status_after("capture command", status);
    expect_capture_flags("after the capture command", status, 1, 0, 0, 0);
    #2000;
    count_words = 1;
    for (int waited = 0; waited < STALL_US; waited += POLL_US) begin
      #(POLL_US * 1000);
      read_register(R_STATUS, status);
      expect_capture_flags($sformatf("stalled capture after %0d us", waited + POLL_US), status, 1, 0, 0, 0);
      if ((armed | busy) !== 4'hF)
        mismatch($sformatf("stalled capture: slices armed %b, busy %b", armed, busy));
    end
    count_words = 0;
    if (stalled_words != 0) mismatch($sformatf("%0d channel words reached slice 0 with CHAN_EN at 0", stalled_words));
    $display("stalled: BUSY 1 for %0.1f us, slices armed %b, busy %b, %0d channel words, STATUS 0x%08h",
             ($realtime - stall_started) / 1000.0, armed, busy, stalled_words, status);

    // the abort ends it with no flag, every slice idle and no interrupt
    write_register(R_CMD, ABORT);
    read_status_after("abort", status);
    expect_capture_flags("after the abort", status, 0, 0, 0, 0);
    if (armed !== 4'h0 || busy !== 4'h0) mismatch($sformatf("after the abort: slices armed %b, busy %b", armed, busy));
    #1000;
    if (irq !== 1'b0) mismatch($sformatf("irq %b after the abort", irq));
    $display("aborted: STATUS 0x%08h, slices armed %b, busy %b, irq %b", status, armed, busy, irq);

    // a good capture with the channelizer running again
    write_register(R_CTRL, IRQ_EN | CHAN_EN);
    #3000;
    write_register(R_CMD, CAPTURE);
    started = $realtime;
    polls = 0;
    do begin
      #20000;
      read_register(R_STATUS, status);
      polls++;
      if (polls * 20 > CAPTURE_LIMIT_US) $fatal(1, "ABORT FAIL: the capture after the abort did not end in %0d us", CAPTURE_LIMIT_US);
    end while (status[CAPTURE_BUSY] === 1'b1);
    expect_capture_flags("after the good capture", status, 0, 1, 0, 1);
    if ((armed | busy) !== 4'h0) mismatch($sformatf("after the good capture: slices armed %b, busy %b", armed, busy));
    read_register(R_CAPTURE_TIME, data);
    #1000;
    if (irq !== 1'b1) mismatch($sformatf("irq %b after the good capture", irq));
    $display("captured: STATUS 0x%08h after %0.1f us, CAPTURE_TIME %0d, irq %b", status,
             ($realtime - started) / 1000.0, data, irq);

    if (errors != 0) $fatal(1, "ABORT FAIL: %0d mismatches", errors);
    $display("ABORT PASS: capture stalled for %0d us and aborted with no flag, slices idle, then a good capture",
             STALL_US);
    $finish;
  end
endmodule
