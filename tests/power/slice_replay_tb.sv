`timescale 1ns / 1ps

module slice_replay_tb;
  localparam int INPUTS = 114;
  localparam int OUTPUTS = 120;

  real period_ns = 6.666;
  real input_delay_ns = 0.3;
  real sample_ns = 0.1;

  string stimulus_name;
  string vcd_name;
  longint dump_from = -1;
  longint dump_to = -1;

  // ports in the order of the recording monitor
  logic clk_core = 0;
  logic [INPUTS-1:0] drive = '0;
  logic [OUTPUTS-1:0] seen;
  logic [OUTPUTS-1:0] expected;
  logic [3:0] scan_out;

  caf_slice dut (
    .clk_core     (clk_core),
    .rst_core_n   (drive[113]),
    .ch_in_valid  (drive[112]),
    .ch_in_data   (drive[111:92]),
    .cfg_we       (drive[91]),
    .cfg_addr     (drive[90:87]),
    .cfg_wdata    (drive[86:55]),
    .cmd_capture  (drive[54]),
    .cmd_pass     (drive[53]),
    .cmd_bist     (drive[52]),
    .ref_we       (drive[51]),
    .ref_addr     (drive[50:42]),
    .ref_wdata    (drive[41:10]),
    .res_pop      (drive[9]),
    .bist_sel     (drive[8:7]),
    .bist_sig_sel (drive[6]),
    .test_mode    (drive[5]),
    .scan_en      (drive[4]),
    .scan_in      (drive[3:0]),
    .ch_out_valid (seen[119]),
    .ch_out_data  (seen[118:99]),
    .sts_ready    (seen[98]),
    .sts_armed    (seen[97]),
    .sts_busy     (seen[96]),
    .sts_error    (seen[95]),
    .res_valid    (seen[94]),
    .res_lane     (seen[93:91]),
    .res_i        (seen[90:63]),
    .res_q        (seen[62:35]),
    .bist_done    (seen[34]),
    .bist_fail    (seen[33:32]),
    .bist_sig     (seen[31:0]),
    .scan_out     (scan_out)
  );

  initial begin
    int file;
    real recorded_ns;
    longint cycle;
    longint compared;
    longint mismatches;
    logic [INPUTS-1:0] next_drive;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("input_delay_ns=%f", input_delay_ns));
    void'($value$plusargs("dump_from=%d", dump_from));
    void'($value$plusargs("dump_to=%d", dump_to));
    if (!$value$plusargs("stimulus=%s", stimulus_name)) $fatal(1, "REPLAY FAIL no +stimulus file");
    if (!$value$plusargs("vcd=%s", vcd_name)) vcd_name = "";
    if (input_delay_ns <= sample_ns || input_delay_ns >= period_ns / 2.0)
      $fatal(1, "REPLAY FAIL input delay %0.3f ns outside %0.3f to %0.3f ns", input_delay_ns, sample_ns, period_ns / 2.0);
    if (dump_from < 0 || dump_to <= dump_from)
      $fatal(1, "REPLAY FAIL window from cycle %0d to %0d", dump_from, dump_to);

    file = $fopen(stimulus_name, "r");
    if (file == 0) $fatal(1, "REPLAY FAIL cannot open %s", stimulus_name);
    $display("replay of %s: period %0.3f ns, inputs %0.3f ns after the edge", stimulus_name, period_ns, input_delay_ns);
    if ($fscanf(file, "%f %h %h\n", recorded_ns, next_drive, expected) != 3)
      $fatal(1, "REPLAY FAIL no stimulus in %s", stimulus_name);
    #(input_delay_ns);
    drive = next_drive;

    // Line k holds the inputs that edge k samples and the outputs settled
    // before it. Outputs are compared 0.1 ns before the edge, and the next
    // line is driven after it.
    cycle = 0;
    compared = 0;
    mismatches = 0;
    forever begin
      #(period_ns / 2.0 - input_delay_ns);
      clk_core = 0;
      #(period_ns / 2.0 - sample_ns);
      if (cycle >= dump_from) begin
        compared++;
        if (seen !== expected) begin
          mismatches++;
          if (mismatches <= 10)
            $display("MISMATCH cycle %0d at %0.3f ns: outputs %h, recorded %h", cycle, $realtime, seen, expected);
        end
      end
      // the timer matches the values of cell pins, one level below the netlist
      if (cycle == dump_from && vcd_name != "") begin
        $dumpfile(vcd_name);
        $dumpvars(2, dut);
        $display("dump from cycle %0d at %0.3f ns", cycle, $realtime);
      end
      if (cycle == dump_to) break;
      #(sample_ns);
      clk_core = 1;
      #(input_delay_ns);
      cycle++;
      if ($fscanf(file, "%f %h %h\n", recorded_ns, next_drive, expected) != 3) break;
      drive = next_drive;
    end

    // the dump ends with the run, so that its last instant is the window's end
    $display("dump to cycle %0d at %0.3f ns", cycle, $realtime);
    $display("replay: %0d cycles, %0d compared from cycle %0d, %0d mismatches", cycle, compared, dump_from, mismatches);
    if (cycle < dump_to)
      $fatal(1, "REPLAY FAIL stimulus ended at cycle %0d before cycle %0d", cycle, dump_to);
    if (mismatches != 0)
      $fatal(1, "REPLAY FAIL %0d of %0d cycles differ from the recorded outputs", mismatches, compared);
    $display("REPLAY PASS %0d cycles equal to the recorded outputs", compared);
    $finish;
  end
endmodule
