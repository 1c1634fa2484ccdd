`timescale 1ns / 1ps

module abort_tb;
  localparam int RESET_NS = 200;
  localparam int AHB_LIMIT = 200;
  localparam logic [15:0] R_ID = 16'h0000;
  localparam logic [15:0] R_CTRL = 16'h0004;
  localparam logic [15:0] R_CMD = 16'h0008;
  localparam logic [15:0] R_STATUS = 16'h000C;
  localparam logic [15:0] R_CAPTURE_TIME = 16'h0010;
  localparam logic [15:0] R_GEOMETRY = 16'h0014;
  localparam logic [15:0] R_DOPPLER_STEP = 16'h001C;
  localparam logic [15:0] R_DELAY_START = 16'h0020;
  localparam logic [15:0] R_PASS_CYCLES = 16'h00C0;
  localparam logic [15:0] REFERENCE = 16'h2000;
  localparam int REFERENCE_WORDS = 512;
  localparam logic [31:0] ID_VALUE = 32'h4B43_4146;
  localparam logic [31:0] CHAN_EN = 32'h1;
  localparam logic [31:0] IRQ_EN = 32'h2;
  localparam logic [31:0] CAPTURE = 32'h1;
  localparam logic [31:0] RUN = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;
  localparam int CAPTURE_BUSY = 0;
  localparam int CAPTURE_DONE = 1;
  localparam int CAPTURE_ERROR = 2;
  localparam int CAPTURE_VALID = 3;
  localparam int RUN_BUSY = 4;
  localparam int RUN_DONE = 5;
  localparam int SLICE_ERROR = 7;

  // a capture at DECIM 12 takes 1024 x 12 ADC samples (500 us), so the stalled
  // capture is held for longer than a whole one before it is aborted
  localparam int STALL_US = 600;
  localparam int POLL_US = 50;
  localparam int CAPTURE_LIMIT_US = 1500;

  // interface document: address 3 reaches every slice 2 cycles after the decode
  // cycle, and every slice is idle 4 cycles after it
  localparam int ABORT_WRITE_CYCLES = 2;
  localparam int ABORT_IDLE_CYCLES = 4;
  localparam int ABORT_WATCH_CYCLES = 40;

  // a run of two rows of one pass each
  localparam logic [7:0] RUN_ROWS = 8'd2;
  localparam logic [7:0] RUN_COLS = 8'd6;
  localparam int RUN_PASSES = 2;
  localparam int PASS_LIMIT = 1040;
  localparam int RUN_LIMIT_US = 200;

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

  real core_period_ns = 6.666;

  // clocks of the functional mode, unrelated phases, clk_core at +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #1.3;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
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

  // configuration writes at the slice pins
  wire [3:0] cfg_we = {dut.u_slice3.cfg_we, dut.u_slice2.cfg_we, dut.u_slice1.cfg_we, dut.u_slice0.cfg_we};
  wire [3:0][3:0] cfg_addr = {dut.u_slice3.cfg_addr, dut.u_slice2.cfg_addr, dut.u_slice1.cfg_addr,
                              dut.u_slice0.cfg_addr};

  // the top's registers that mark the decode cycle, found by name in the netlist
  wire capture_busy_flop = `CAPTURE_BUSY_FLOP;
  wire acknowledge_flop = `ACKNOWLEDGE_FLOP;

  // abort timing, core cycles sampled mid-cycle
  longint core_cycle = 0;
  bit watch_abort = 0;
  longint decode_cycle = -1;
  longint acknowledge_cycle = -1;
  longint abort_writes[4][$];
  longint idle_from[4] = '{-1, -1, -1, -1};
  logic busy_before;
  logic acknowledge_before;

  always @(posedge clk_core) core_cycle++;

  always @(negedge clk_core) begin
    if (watch_abort) begin
      if (busy_before === 1'b1 && capture_busy_flop === 1'b0 && decode_cycle < 0) decode_cycle = core_cycle - 1;
      if (acknowledge_before !== acknowledge_flop && acknowledge_cycle < 0) acknowledge_cycle = core_cycle - 1;
      for (int s = 0; s < 4; s++) begin
        if (cfg_we[s] === 1'b1 && cfg_addr[s] === 4'd3) abort_writes[s].push_back(core_cycle);
        if (armed[s] !== 1'b0 || busy[s] !== 1'b0) idle_from[s] = -1;
        else if (idle_from[s] < 0) idle_from[s] = core_cycle;
      end
    end
    busy_before = capture_busy_flop;
    acknowledge_before = acknowledge_flop;
  end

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

  task automatic check_abort_timing();
    string offsets[4];
    string writes;
    string idle;
    if (decode_cycle < 0) begin
      mismatch("the capture busy flop did not fall after the abort");
      return;
    end
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < abort_writes[s].size(); k++)
        offsets[s] = {offsets[s], $sformatf(" +%0d", abort_writes[s][k] - decode_cycle)};
      writes = {writes, $sformatf(" slice %0d%s", s, offsets[s] == "" ? " none" : offsets[s])};
      idle = {idle, idle_from[s] < 0 ? $sformatf(" slice %0d never", s)
                                     : $sformatf(" slice %0d +%0d", s, idle_from[s] - decode_cycle)};
    end
    $display("abort decoded in core cycle %0d by the capture busy flop, %0d by the bridge acknowledge",
             decode_cycle, acknowledge_cycle);
    $display("abort, cycles after the decode: address 3 at%s; sts_armed and sts_busy low from%s", writes, idle);

    if (acknowledge_cycle != decode_cycle)
      mismatch($sformatf("the bridge acknowledged the abort in core cycle %0d, the capture busy flop fell after %0d",
                         acknowledge_cycle, decode_cycle));
    for (int s = 0; s < 4; s++) begin
      if (abort_writes[s].size() != 1 || abort_writes[s][0] != decode_cycle + ABORT_WRITE_CYCLES)
        mismatch($sformatf("abort: slice %0d got address 3 at%s cycles after the decode, expected +%0d once",
                           s, offsets[s] == "" ? " no cycle" : offsets[s], ABORT_WRITE_CYCLES));
      if (idle_from[s] < 0)
        mismatch($sformatf("abort: slice %0d still armed or busy at the end of the watch", s));
      else if (idle_from[s] > decode_cycle + ABORT_IDLE_CYCLES)
        mismatch($sformatf("abort: slice %0d idle %0d cycles after the decode, expected %0d at most",
                           s, idle_from[s] - decode_cycle, ABORT_IDLE_CYCLES));
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    realtime started;
    realtime stall_started;
    int polls;
    int passes[4];
    int with_pass[4];
    int late[4];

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
    if (capture_busy_flop !== 1'b1) mismatch($sformatf("capture busy flop %b before the abort", capture_busy_flop));
    watch_abort = 1;
    write_register(R_CMD, ABORT);
    read_status_after("abort", status);
    repeat (ABORT_WATCH_CYCLES) @(posedge clk_core);
    watch_abort = 0;
    check_abort_timing();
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

    // a short run, so that the slices see pass commands; the reference SRAMs are
    // written first, because unknown reference data would reach the peak search
    for (int s = 0; s < 4; s++)
      for (int a = 0; a < REFERENCE_WORDS; a++) begin
        noise = noise * 32'd1103515245 + 32'd12345;
        write_register(REFERENCE + 16'(s * 'h800 + 4 * a), {4'd0, noise[27:16], 4'd0, noise[19:8]});
      end
    write_register(R_GEOMETRY, {16'd0, RUN_ROWS, RUN_COLS});
    write_register(R_DOPPLER_STEP, 32'd300);
    write_register(R_DELAY_START, 32'd37);
    write_register(R_CMD, RUN);
    started = $realtime;
    polls = 0;
    do begin
      #2000;
      read_register(R_STATUS, status);
      polls++;
      if (polls * 2 > RUN_LIMIT_US) $fatal(1, "ABORT FAIL: the run did not end in %0d us", RUN_LIMIT_US);
    end while (status[RUN_BUSY] === 1'b1);
    if (status[RUN_DONE] !== 1'b1 || status[SLICE_ERROR] !== 1'b0)
      mismatch($sformatf("after the run: STATUS 0x%08h, expected RUN_DONE 1 SLICE_ERROR 0", status));
    read_register(R_PASS_CYCLES, data);
    if (data > PASS_LIMIT) mismatch($sformatf("PASS_CYCLES %0d over %0d", data, PASS_LIMIT));
    passes = '{dut.u_slice0.u_write_order.passes, dut.u_slice1.u_write_order.passes,
               dut.u_slice2.u_write_order.passes, dut.u_slice3.u_write_order.passes};
    with_pass = '{dut.u_slice0.u_write_order.delays_with_pass, dut.u_slice1.u_write_order.delays_with_pass,
                  dut.u_slice2.u_write_order.delays_with_pass, dut.u_slice3.u_write_order.delays_with_pass};
    late = '{dut.u_slice0.u_write_order.late_delays + dut.u_slice0.u_write_order.late_channels,
             dut.u_slice1.u_write_order.late_delays + dut.u_slice1.u_write_order.late_channels,
             dut.u_slice2.u_write_order.late_delays + dut.u_slice2.u_write_order.late_channels,
             dut.u_slice3.u_write_order.late_delays + dut.u_slice3.u_write_order.late_channels};
    $display("run: STATUS 0x%08h after %0.1f us, PASS_CYCLES %0d", status, ($realtime - started) / 1000.0, data);
    $display("write order, slices 0 to 3: cmd_pass %0d %0d %0d %0d, delay writes with it %0d %0d %0d %0d, writes out of order %0d %0d %0d %0d",
             passes[0], passes[1], passes[2], passes[3], with_pass[0], with_pass[1], with_pass[2], with_pass[3],
             late[0], late[1], late[2], late[3]);
    foreach (passes[s]) begin
      if (passes[s] != RUN_PASSES) mismatch($sformatf("slice %0d saw cmd_pass %0d times, expected %0d", s, passes[s], RUN_PASSES));
      if (late[s] != 0) mismatch($sformatf("slice %0d got %0d writes out of order", s, late[s]));
    end

    if (errors != 0) $fatal(1, "ABORT FAIL: %0d mismatches", errors);
    $display("ABORT PASS: capture stalled for %0d us and aborted with no flag, slices written %0d and idle %0d cycles after the decode, then a good capture and a run of %0d passes",
             STALL_US, ABORT_WRITE_CYCLES, ABORT_IDLE_CYCLES, RUN_PASSES);
    $finish;
  end
endmodule
