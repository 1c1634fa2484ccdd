`timescale 1ns / 1ps

module mbist_tb;
  localparam int SRAMS = 11;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [31:0] IDCODE = {4'h1, 16'hCAF5, 11'd0, 1'b1};
  localparam int RESET_NS = 200;
  localparam int POLLS = 1000;
  localparam real TCK_NS = 40.0;

  // A slice's signature reaches the status up to 8 clk_core cycles after the update that
  // sets SIG_SEL, 4 cycles behind SIG_SEL itself, and the update crosses in up to one more,
  // so the capture waits in Run-Test/Idle for as many tck periods as that takes at the grade.
  localparam int SIG_SEL_CORE_CYCLES = 9;

  logic clk_core = 0;
  logic clk_fab = 0;
  logic clk_adc = 0;
  logic tck = 0;
  logic rst_core_n = 0;
  logic rst_fab_n = 0;
  logic rst_adc_n = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic ahb_hreadyout;

  int errors = 0;
  real core_period_ns = 6.666;
  int sig_sel_idle;

  // clocks of the functional mode, unrelated phases, clk_core at +period_ns
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    sig_sel_idle = $ceil(SIG_SEL_CORE_CYCLES * core_period_ns / TCK_NS);
    void'($value$plusargs("sig_sel_idle=%d", sig_sel_idle));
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
    forever #(TCK_NS / 2.0) tck = ~tck;
  end

  kluang_caf dut (
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .adc_valid     (1'b0),
    .adc_i         (12'd0),
    .adc_q         (12'd0),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (23'd0),
    .scan_out      ()
  );

  // March C- reads in order: r0, r1, r0, r1, r0 over every word, and a
  // 64-bit word enters the MISR as its low half and then its high half
  function automatic logic [31:0] march_signature(int words, int width);
    logic [31:0] state;
    logic [31:0] data;
    state = 32'h0;
    for (int element = 0; element < 5; element++) begin
      data = element[0] ? 32'hFFFF_FFFF : 32'h0;
      for (int n = 0; n < words * (width / 32); n++)
        state = {state[30:0], 1'b0} ^ (state[31] ? 32'h0040_0007 : 32'h0) ^ data;
    end
    return state;
  endfunction

  function automatic logic [31:0] good_signature(int sram);
    if (sram == 0) return march_signature(256, 32);
    if (sram <= 2) return march_signature(512, 32);
    return march_signature(256, 64);
  endfunction

  // one stuck pin of one SRAM macro
`ifdef FAULT_MACRO
  localparam bit FAULT_FORCED = 1;
  localparam bit FAULT_VALUE = `FAULT_VALUE;
  initial force `FAULT_MACRO .`FAULT_PIN = FAULT_VALUE;
`else
  localparam bit FAULT_FORCED = 0;
  localparam bit FAULT_VALUE = 0;
`endif

  task automatic check(string what, logic [47:0] got, logic [47:0] expected);
    if (got !== expected) begin
      errors++;
      $display("MISMATCH %s: got 0x%0h, expected 0x%0h", what, got, expected);
    end
  endtask

  // TAP moves on the rising edge of tck, the bench drives on the falling one
  task automatic jtag_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle through one scan back to Run-Test/Idle
  task automatic jtag_scan(input bit instruction, input int length, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    bit out;
    jtag_step(1, 0, out);
    if (instruction) jtag_step(1, 0, out);
    jtag_step(0, 0, out);
    jtag_step(0, 0, out);
    data_out = '0;
    for (int k = 0; k < length; k++) begin
      jtag_step(k == length - 1, data_in[k], out);
      data_out[k] = out;
    end
    jtag_step(1, 0, out);
    jtag_step(0, 0, out);
  endtask

  task automatic mbist_scan(input bit start, input logic [10:0] select, input logic [3:0] sig_sel,
                            output logic [47:0] captured);
    logic [63:0] out;
    jtag_scan(0, 48, {16'd0, 32'd0, sig_sel, select, start}, out);
    captured = out[47:0];
  endtask

  initial begin
    logic [63:0] out;
    logic [47:0] captured;
    bit unused;
    int polls;
    real started;
    int fault_sram;
    logic [31:0] fault_signature;
    string fault_site;
    logic [10:0] expected_fail;
    logic [31:0] expected_signature;

    // the SRAM that must fail and its signature, from the reference march
    fault_sram = -1;
    expected_fail = 11'd0;
    if ($value$plusargs("fault_sram=%d", fault_sram) != FAULT_FORCED
        || $value$plusargs("fault_signature=%h", fault_signature) != FAULT_FORCED
        || $value$plusargs("fault_site=%s", fault_site) != FAULT_FORCED)
      $fatal(1, "MBIST FAIL: a fault needs its pin, its SRAM and its signature together");
    if (FAULT_FORCED) begin
      if (fault_sram < 0 || fault_sram >= SRAMS) $fatal(1, "MBIST FAIL: no SRAM %0d", fault_sram);
      if (fault_signature === good_signature(fault_sram))
        $fatal(1, "MBIST FAIL: the expected signature of the fault is the good one");
      expected_fail[fault_sram] = 1'b1;
      $display("FAULT %s stuck at %0d, SRAM %0d expected to fail", fault_site, FAULT_VALUE, fault_sram);
    end

    // every reset at its shortest length, then the TAP to Run-Test/Idle
    #(RESET_NS);
    rst_core_n = 1;
    rst_fab_n = 1;
    rst_adc_n = 1;
    trst_n = 1;
    repeat (5) jtag_step(1, 0, unused);
    jtag_step(0, 0, unused);
    repeat (20) @(posedge tck);

    // identification, selected by reset and by instruction
    jtag_scan(0, 32, 64'hFFFF_FFFF, out);
    check("IDCODE after reset", out[31:0], IDCODE);
    jtag_scan(1, 4, IR_IDCODE, out);
    check("IR capture", out[3:0], 4'b0001);
    jtag_scan(0, 32, 64'h0, out);
    check("IDCODE", out[31:0], IDCODE);
    $display("IDCODE 0x%08h", out[31:0]);

    // every SRAM at once, polled with START at 0
    jtag_scan(1, 4, IR_MBIST, out);
    mbist_scan(1, 11'h7FF, 4'd0, captured);
    started = $realtime;
    polls = 0;
    do begin
      mbist_scan(0, 11'h7FF, 4'd0, captured);
      if (++polls > POLLS) $fatal(1, "MBIST FAIL: DONE not seen in %0d polls", POLLS);
    end while (captured[0] !== 1'b1);
    $display("clk_core %0.3f ns, SIG_SEL wait %0d tck periods", core_period_ns, sig_sel_idle);
    $display("DONE after %0d polls, %0.1f us", polls, ($realtime - started) / 1000.0);
    $display("FAIL bits 10:0 %b", captured[11:1]);
    check("FAIL bits", captured[11:1], expected_fail);

    // signatures: SIG_SEL set, a wait in Run-Test/Idle, then the capture
    for (int sram = 0; sram < SRAMS; sram++) begin
      mbist_scan(0, 11'h7FF, sram[3:0], captured);
      repeat (sig_sel_idle) jtag_step(0, 0, unused);
      mbist_scan(0, 11'h7FF, sram[3:0], captured);
      check($sformatf("SIG_SEL of SRAM %0d", sram), captured[15:12], sram[3:0]);
      expected_signature = sram == fault_sram ? fault_signature : good_signature(sram);
      check($sformatf("signature of SRAM %0d", sram), captured[47:16], expected_signature);
      check($sformatf("DONE with SRAM %0d", sram), captured[0], 1'b1);
      $display("SRAM %2d  signature 0x%08h  expected 0x%08h  FAIL %b", sram, captured[47:16],
               expected_signature, captured[sram + 1]);
    end

    if (errors != 0) $fatal(1, "MBIST FAIL: %0d mismatches", errors);
    if (FAULT_FORCED) $display("MBIST FAULT PASS: SRAM %0d alone failed, with the signature of the fault", fault_sram);
    else $display("MBIST PASS: %0d SRAMs", SRAMS);
    $finish;
  end
endmodule
