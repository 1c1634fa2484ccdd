`timescale 1ns / 1ps

// bound into kluang_caf; writes only when +top_stimulus_file names a file
module top_stimulus (
  input logic        clk_adc,
  input logic        rst_adc_n,
  input logic        adc_valid,
  input logic [11:0] adc_i,
  input logic [11:0] adc_q,
  input logic        clk_fab,
  input logic        rst_fab_n,
  input logic        ahb_hsel,
  input logic [15:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [2:0]  ahb_hburst,
  input logic [3:0]  ahb_hprot,
  input logic        ahb_hmastlock,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [31:0] ahb_hrdata,
  input logic        irq,
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi,
  input logic        tdo,
  input logic        test_mode,
  input logic        scan_en,
  input logic [22:0] scan_in
);
  string file_name;
  int    file = 0;

  // Every input pin but ahb_hready, which the bench ties to ahb_hreadyout and
  // the replay ties the same way. The clocks are recorded with the rest.
  logic [122:0] pins;
  assign pins = {clk_core, clk_fab, clk_adc, tck, rst_core_n, rst_fab_n, rst_adc_n, trst_n,
                 adc_valid, adc_i, adc_q,
                 ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot,
                 ahb_hmastlock, ahb_hwdata,
                 tms, tdi, test_mode, scan_en, scan_in};

  initial begin
    if ($value$plusargs("top_stimulus_file=%s", file_name)) begin
      file = $fopen(file_name, "w");
      if (file == 0) $fatal(1, "STIMULUS cannot open %s", file_name);
      $display("STIMULUS %m to %s", file_name);
      #0.5;
      $fwrite(file, "I %0.3f %h\n", $realtime, pins);
    end
  end

  // I: the pins after a change, F: the bus outputs and irq as a rising clk_fab
  // edge samples them, T: tdo at a rising tck edge; times in ns
  always @(pins)
    if (file != 0 && $realtime > 0.5) $fwrite(file, "I %0.3f %h\n", $realtime, pins);

  always @(posedge clk_fab)
    if (file != 0) $fwrite(file, "F %0.3f %h\n", $realtime, {ahb_hreadyout, ahb_hresp, ahb_hrdata, irq});

  always @(posedge tck)
    if (file != 0) $fwrite(file, "T %0.3f %h\n", $realtime, tdo);

  final if (file != 0) $fclose(file);
endmodule

bind kluang_caf top_stimulus u_top_stimulus (.*);
