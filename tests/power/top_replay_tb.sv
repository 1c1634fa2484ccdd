`timescale 1ns / 1ps

// the slice ports that the check compares, in the order of the slice monitor without scan_in
`define SLICE_PORTS(s) {dut.s.rst_core_n, dut.s.ch_in_valid, dut.s.ch_in_data, dut.s.cfg_we, dut.s.cfg_addr, \
  dut.s.cfg_wdata, dut.s.cmd_capture, dut.s.cmd_pass, dut.s.cmd_bist, dut.s.ref_we, dut.s.ref_addr, \
  dut.s.ref_wdata, dut.s.res_pop, dut.s.bist_sel, dut.s.bist_sig_sel, dut.s.test_mode, dut.s.scan_en}

module top_replay_tb;
  localparam int PINS = 123;
  localparam int SLICE_BITS = 110;

  string events_name;
  string vcd_name;

  // pins in the order of the recording monitor
  logic [PINS-1:0] pins = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        tdo;
  logic [22:0] scan_out;

  kluang_caf dut (
    .clk_core      (pins[122]),
    .clk_fab       (pins[121]),
    .clk_adc       (pins[120]),
    .tck           (pins[119]),
    .rst_core_n    (pins[118]),
    .rst_fab_n     (pins[117]),
    .rst_adc_n     (pins[116]),
    .trst_n        (pins[115]),
    .adc_valid     (pins[114]),
    .adc_i         (pins[113:102]),
    .adc_q         (pins[101:90]),
    .ahb_hsel      (pins[89]),
    .ahb_haddr     (pins[88:73]),
    .ahb_htrans    (pins[72:71]),
    .ahb_hwrite    (pins[70]),
    .ahb_hsize     (pins[69:67]),
    .ahb_hburst    (pins[66:64]),
    .ahb_hprot     (pins[63:60]),
    .ahb_hmastlock (pins[59]),
    .ahb_hwdata    (pins[58:27]),
    .tms           (pins[26]),
    .tdi           (pins[25]),
    .test_mode     (pins[24]),
    .scan_en       (pins[23]),
    .scan_in       (pins[22:0]),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .tdo           (tdo),
    .scan_out      (scan_out)
  );

  // checks, mismatches and slips: bus outputs at clk_fab, tdo at tck, ports of each slice
  longint checked[3] = '{0, 0, 0};
  longint mismatches[3] = '{0, 0, 0};
  longint slips[3] = '{0, 0, 0};
  string  kinds[3] = '{"clk_fab", "tck", "slice"};
  int     bus_slips = 0;
  int     channel_slips = 0;

  // ch_in_valid and ch_in_data, which reach the slices from the ADC through a synchronizer
  localparam logic [SLICE_BITS-1:0] CHANNEL = {1'b0, {21{1'b1}}, 88'd0};

  task automatic report(int kind, string text);
    mismatches[kind]++;
    if (mismatches[0] + mismatches[1] + mismatches[2] <= 10) $display("MISMATCH %s at %0.3f ns: %s", kinds[kind], $realtime, text);
  endtask

  // The expected ports of a slice edge are queued half a period before the
  // edge at the pins and taken at the edge at the slice's own clock pin,
  // which comes later through the top's tree. A channel word that reaches the
  // slices one clk_core cycle before or after the recorded one, with every
  // other port equal, is counted as a slip.
  logic [SLICE_BITS-1:0] expected_ports[4][$];
  logic [SLICE_BITS-1:0] ports_earlier[4][$];
  logic [SLICE_BITS-1:0] ports_later[4][$];

  task automatic slice_edge(int slice, logic [SLICE_BITS-1:0] seen);
    logic [SLICE_BITS-1:0] expected;
    logic [SLICE_BITS-1:0] earlier;
    logic [SLICE_BITS-1:0] later;
    if (expected_ports[slice].size() == 0) return;
    expected = expected_ports[slice].pop_front();
    earlier = ports_earlier[slice].pop_front();
    later = ports_later[slice].pop_front();
    checked[2]++;
    if (seen === expected) return;
    if ((seen & ~CHANNEL) === (expected & ~CHANNEL) &&
        ((seen & CHANNEL) === (earlier & CHANNEL) || (seen & CHANNEL) === (later & CHANNEL))) begin
      slips[2]++;
      if (slips[2] <= 4) $display("SLIP slice at %0.3f ns: u_slice%0d ports %h, recorded %h", $realtime, slice, seen, expected);
    end else
      report(2, $sformatf("u_slice%0d ports %h, recorded %h", slice, seen, expected));
  endtask

  always @(posedge dut.u_slice0.clk_core) slice_edge(0, `SLICE_PORTS(u_slice0));
  always @(posedge dut.u_slice1.clk_core) slice_edge(1, `SLICE_PORTS(u_slice1));
  always @(posedge dut.u_slice2.clk_core) slice_edge(2, `SLICE_PORTS(u_slice2));
  always @(posedge dut.u_slice3.clk_core) slice_edge(3, `SLICE_PORTS(u_slice3));

  initial begin
    int file;
    string kind;
    longint stamp;
    longint now_ps;
    logic [4*SLICE_BITS-1:0] value;
    logic [4*SLICE_BITS-1:0] earlier;
    logic [4*SLICE_BITS-1:0] later;
    logic [34:0] bus;
    longint waiting;

    if (!$value$plusargs("events=%s", events_name)) $fatal(1, "REPLAY FAIL no +events file");
    if (!$value$plusargs("vcd=%s", vcd_name)) vcd_name = "";
    if (!$value$plusargs("bus_slips=%d", bus_slips) || !$value$plusargs("channel_slips=%d", channel_slips))
      $fatal(1, "REPLAY FAIL no +bus_slips and +channel_slips");
    file = $fopen(events_name, "r");
    if (file == 0) $fatal(1, "REPLAY FAIL cannot open %s", events_name);
    $display("replay of %s", events_name);

    // D: drive the pins, F and T: check the outputs, S: queue a slice edge,
    // W: the window opens, E: it ends; times in ps, each with the recorded
    // words of the edges before and after a checked one
    now_ps = 0;
    forever begin
      if ($fscanf(file, "%s %d %h %h %h\n", kind, stamp, value, earlier, later) != 5)
        $fatal(1, "REPLAY FAIL events end at %0d ps before the window's end", now_ps);
      if (stamp < now_ps) $fatal(1, "REPLAY FAIL event at %0d ps after %0d ps", stamp, now_ps);
      if (stamp > now_ps) #((stamp - now_ps) / 1000.0);
      if (stamp / 100000000 != now_ps / 100000000) $display("simulated %0d us", stamp / 1000000);
      now_ps = stamp;
      case (kind)
        "D": pins = value[PINS-1:0];
        // a transfer that ends one clk_fab cycle away from the recorded one, through the bridge's synchronizers, is a slip
        "F": begin
          checked[0]++;
          bus = {ahb_hreadyout, ahb_hresp, ahb_hrdata, irq};
          if (bus !== value[34:0]) begin
            if (bus === earlier[34:0] || bus === later[34:0]) begin
              slips[0]++;
              $display("SLIP clk_fab at %0.3f ns: hreadyout, hresp, hrdata, irq %h, recorded %h", $realtime, bus, value[34:0]);
            end else
              report(0, $sformatf("hreadyout, hresp, hrdata, irq %h, recorded %h", bus, value[34:0]));
          end
        end
        "T": begin
          checked[1]++;
          if (tdo !== value[0]) report(1, $sformatf("tdo %b, recorded %b", tdo, value[0]));
        end
        "S": for (int slice = 0; slice < 4; slice++) begin
          expected_ports[slice].push_back(value[(3 - slice) * SLICE_BITS +: SLICE_BITS]);
          ports_earlier[slice].push_back(earlier[(3 - slice) * SLICE_BITS +: SLICE_BITS]);
          ports_later[slice].push_back(later[(3 - slice) * SLICE_BITS +: SLICE_BITS]);
        end
        "W": if (vcd_name != "") begin
          // the timer matches the values of cell pins, one level below the netlist
          $dumpfile(vcd_name);
          $dumpvars(2, dut);
          $display("dump from %0.3f ns", $realtime);
        end
        "E": break;
        default: $fatal(1, "REPLAY FAIL event %s at %0d ps", kind, stamp);
      endcase
    end

    // the dump ends with the run, so that its last instant is the window's end
    $display("dump to %0.3f ns", $realtime);
    waiting = 0;
    for (int slice = 0; slice < 4; slice++) waiting += expected_ports[slice].size();
    for (int kind_index = 0; kind_index < 3; kind_index++)
      $display("replay: %s, %0d compared, %0d mismatches, %0d slips", kinds[kind_index], checked[kind_index],
               mismatches[kind_index], slips[kind_index]);
    if (waiting != 0) $fatal(1, "REPLAY FAIL %0d slice edges queued and not reached", waiting);
    if (checked[0] == 0 || checked[2] == 0) $fatal(1, "REPLAY FAIL nothing compared in the window");
    if (mismatches[0] + mismatches[1] + mismatches[2] != 0)
      $fatal(1, "REPLAY FAIL %0d of %0d checks differ from the recorded run", mismatches[0] + mismatches[1] + mismatches[2],
             checked[0] + checked[1] + checked[2]);
    if (slips[0] > bus_slips || slips[2] > channel_slips)
      $fatal(1, "REPLAY FAIL %0d bus and %0d channel slips, above the %0d and %0d allowed", slips[0], slips[2], bus_slips, channel_slips);
    $display("REPLAY PASS %0d checks equal to the recorded run, %0d of them a cycle apart", checked[0] + checked[1] + checked[2],
             slips[0] + slips[2]);
    $finish;
  end
endmodule
