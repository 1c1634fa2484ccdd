module kluang_caf #(
  parameter logic [10:0] MANUFACTURER = 11'd0
) (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,

  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [22:0] scan_in,
  output logic [22:0] scan_out
);

  // must equal the lane count of caf_slice
  localparam int LANES = caf_pkg::LANES;

  // resets; each crossing half takes the other side's reset on its own clock
  logic rst_core_sync_n;
  logic rst_fab_sync_n;
  logic rst_bridge_fab_n;
  logic rst_bridge_core_n;
  logic rst_tap_n;
  logic rst_tap_crossing_n;
  logic rst_mbist_crossing_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_rst_fab (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fab_sync_n)
  );

  reset_cross u_rst_bridge_fab (
    .clk         (clk_fab),
    .own_rst_n   (rst_fab_n),
    .other_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_bridge_fab_n)
  );

  reset_cross u_rst_bridge_core (
    .clk         (clk_core),
    .own_rst_n   (rst_core_n),
    .other_rst_n (rst_fab_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_bridge_core_n)
  );

  reset_sync u_rst_tap (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tap_n)
  );

  reset_cross u_rst_tap_crossing (
    .clk         (tck),
    .own_rst_n   (trst_n),
    .other_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_tap_crossing_n)
  );

  reset_cross u_rst_mbist_crossing (
    .clk         (clk_core),
    .own_rst_n   (rst_core_n),
    .other_rst_n (trst_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_mbist_crossing_n)
  );

  // ahb slave and its crossing
  logic        bridge_up;
  logic        xfer_start;
  logic        xfer_write;
  logic [13:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_done;
  logic        xfer_error;
  logic [31:0] xfer_rdata;
  logic        req_valid;
  logic        req_write;
  logic [13:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        irq_core;

  ahb_slave u_ahb_slave (
    .clk        (clk_fab),
    .rst_n      (rst_fab_sync_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .test_mode  (test_mode),
    .irq_core   (irq_core),
    .irq        (irq),
    .bridge_up  (bridge_up),
    .xfer_start (xfer_start),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_done  (xfer_done),
    .xfer_error (xfer_error),
    .xfer_rdata (xfer_rdata)
  );

  ahb_bridge u_ahb_bridge (
    .clk_fab    (clk_fab),
    .rst_fab_n  (rst_bridge_fab_n),
    .clk_core   (clk_core),
    .rst_core_n (rst_bridge_core_n),
    .test_mode  (test_mode),
    .bridge_up  (bridge_up),
    .xfer_start (xfer_start),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_done  (xfer_done),
    .xfer_error (xfer_error),
    .xfer_rdata (xfer_rdata),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata)
  );

  // registers
  logic             chan_en;
  logic [31:0]      nco_freq0;
  logic [31:0]      nco_freq1;
  logic [31:0]      nco_freq2;
  logic [31:0]      nco_freq3;
  logic [6:0]       decim;
  logic [4:0]       cic_shift;
  logic [4:0]       fir_shift;
  logic [15:0]      fir_coef0;
  logic [15:0]      fir_coef1;
  logic [15:0]      fir_coef2;
  logic [15:0]      fir_coef3;
  logic [15:0]      fir_coef4;
  logic [15:0]      fir_coef5;
  logic [15:0]      fir_coef6;
  logic [7:0]       map_rows;
  logic [7:0]       map_cols;
  logic [15:0]      doppler_start;
  logic [15:0]      doppler_step;
  logic [9:0]       delay_start;
  logic [3:0]       power_shift;
  logic [7:0]       slice_channel;
  logic             start_capture;
  logic             abort_capture;
  logic             start_run;
  logic             capture_busy;
  logic             capture_valid;
  logic             capture_done;
  logic             capture_error;
  logic             run_busy;
  logic             run_done;
  logic             slice_error;
  logic             fifo_overflow;
  logic             bist_active;
  logic             display;
  logic             mark_req;
  logic             mark_done;
  logic [31:0]      capture_time;
  logic             adc_flush;
  logic             chan_restart;
  logic [15:0]      pass_cycles;
  logic [31:0]      batch_count;
  logic [3:0]       peak_index;
  logic [31:0]      peak_data;
  logic             map_read;
  logic [8:0]       map_read_addr;
  logic             map_read_done;
  logic [31:0]      map_read_data;
  logic [3:0]       slice_ready;
  logic [3:0]       slice_idle;

  // slice ports
  logic [3:0]       cfg_we;
  logic [3:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cmd_capture;
  logic             cmd_pass;
  logic [3:0]       cmd_bist;
  logic [3:0]       sts_ready;
  logic [3:0]       sts_armed;
  logic [3:0]       sts_busy;
  logic [3:0]       sts_error;
  logic [3:0]       ref_we;
  logic [8:0]       ref_addr;
  logic [31:0]      ref_wdata;
  logic [3:0]       slice_cfg_we;
  logic [1:0][3:0]  slice_cfg_addr;
  logic [1:0][15:0] slice_cfg_wdata;
  logic [3:0]       slice_ref_we;
  logic [1:0][8:0]  slice_ref_addr;
  logic [1:0][31:0] slice_ref_wdata;
  logic [3:0]       res_valid;
  logic [3:0]       res_pop;
  logic [3:0][2:0]  res_lane;
  logic [3:0][27:0] res_i;
  logic [3:0][27:0] res_q;
  logic [3:0][1:0]  bist_sel;
  logic [3:0]       bist_done;
  logic [3:0][1:0]  bist_fail;
  logic             bist_sig_sel;
  logic [3:0][31:0] bist_sig;

  csr u_csr (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_error     (rsp_error),
    .rsp_rdata     (rsp_rdata),
    .ref_we        (ref_we),
    .ref_addr      (ref_addr),
    .ref_wdata     (ref_wdata),
    .slice_ready   (slice_ready),
    .map_read      (map_read),
    .map_read_addr (map_read_addr),
    .map_read_done (map_read_done),
    .map_read_data (map_read_data),
    .chan_en       (chan_en),
    .nco_freq0     (nco_freq0),
    .nco_freq1     (nco_freq1),
    .nco_freq2     (nco_freq2),
    .nco_freq3     (nco_freq3),
    .decim         (decim),
    .cic_shift     (cic_shift),
    .fir_shift     (fir_shift),
    .fir_coef0     (fir_coef0),
    .fir_coef1     (fir_coef1),
    .fir_coef2     (fir_coef2),
    .fir_coef3     (fir_coef3),
    .fir_coef4     (fir_coef4),
    .fir_coef5     (fir_coef5),
    .fir_coef6     (fir_coef6),
    .map_rows      (map_rows),
    .map_cols      (map_cols),
    .doppler_start (doppler_start),
    .doppler_step  (doppler_step),
    .delay_start   (delay_start),
    .power_shift   (power_shift),
    .slice_channel (slice_channel),
    .start_capture (start_capture),
    .start_run     (start_run),
    .abort_capture (abort_capture),
    .capture_busy  (capture_busy),
    .capture_valid (capture_valid),
    .capture_done  (capture_done),
    .capture_error (capture_error),
    .run_busy      (run_busy),
    .run_done      (run_done),
    .slice_error   (slice_error),
    .fifo_overflow (fifo_overflow),
    .bist_active   (bist_active),
    .display       (display),
    .mark_done     (mark_done),
    .capture_time  (capture_time),
    .pass_cycles   (pass_cycles),
    .batch_count   (batch_count),
    .peak_index    (peak_index),
    .peak_data     (peak_data),
    .irq_core      (irq_core)
  );

  // channelizer
  logic        halt;
  logic        ch_valid;
  logic [19:0] ch_data;
  logic        hist_men;
  logic        hist_wen;
  logic        hist_ren;
  logic [7:0]  hist_addr;
  logic [31:0] hist_din;
  logic [31:0] hist_dout;

  channelizer u_channelizer (
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_n),
    .adc_valid     (adc_valid),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .chan_en       (chan_en),
    .halt          (halt),
    .nco_freq0     (nco_freq0),
    .nco_freq1     (nco_freq1),
    .nco_freq2     (nco_freq2),
    .nco_freq3     (nco_freq3),
    .decim         (decim),
    .cic_shift     (cic_shift),
    .fir_shift     (fir_shift),
    .fir_coef0     (fir_coef0),
    .fir_coef1     (fir_coef1),
    .fir_coef2     (fir_coef2),
    .fir_coef3     (fir_coef3),
    .fir_coef4     (fir_coef4),
    .fir_coef5     (fir_coef5),
    .fir_coef6     (fir_coef6),
    .mark_req      (mark_req),
    .abort         (abort_capture),
    .mark_done     (mark_done),
    .capture_time  (capture_time),
    .adc_flush     (adc_flush),
    .chan_restart  (chan_restart),
    .fifo_overflow (fifo_overflow),
    .ch_valid      (ch_valid),
    .ch_data       (ch_data),
    .hist_men      (hist_men),
    .hist_wen      (hist_wen),
    .hist_ren      (hist_ren),
    .hist_addr     (hist_addr),
    .hist_din      (hist_din),
    .hist_dout     (hist_dout)
  );

  // batch, power, map and peak
  logic             result_valid;
  logic [27:0]      result_i;
  logic [27:0]      result_q;
  logic [1:0]       result_slice;
  logic [6:0]       result_word;
  logic [6:0]       result_row;
  logic [6:0]       result_col;
  logic             map_clear;
  logic [7:0]       run_cols;
  logic [3:0]       run_shift;
  logic             map_busy;
  logic             peak_start;
  logic             peak_done;
  logic             power_valid;
  logic [31:0]      power;
  logic [22:0]      power_tag;
  logic             power_busy;
  logic             writer_busy;
  logic [3:0][31:0] cell_power;
  logic [3:0][6:0]  cell_word;
  logic [3:0][6:0]  cell_row;
  logic [3:0][6:0]  cell_col;
  logic             map0_a_men;
  logic             map1_a_men;
  logic [8:0]       map_a_addr;
  logic [31:0]      map_a_din;
  logic             map0_b_men;
  logic             map1_b_men;
  logic [8:0]       map_b_addr;
  logic [31:0]      map0_dout;
  logic [31:0]      map1_dout;

  batch_seq #(
    .LANES (LANES)
  ) u_batch_seq (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .start_capture (start_capture),
    .start_run     (start_run),
    .abort         (abort_capture),
    .halt          (halt),
    .slice_channel (slice_channel),
    .map_rows      (map_rows),
    .map_cols      (map_cols),
    .doppler_start (doppler_start),
    .doppler_step  (doppler_step),
    .delay_start   (delay_start),
    .power_shift   (power_shift),
    .capture_busy  (capture_busy),
    .capture_valid (capture_valid),
    .capture_done  (capture_done),
    .capture_error (capture_error),
    .run_busy      (run_busy),
    .run_done      (run_done),
    .slice_error   (slice_error),
    .pass_cycles   (pass_cycles),
    .batch_count   (batch_count),
    .display       (display),
    .mark_req      (mark_req),
    .adc_flush     (adc_flush),
    .chan_restart  (chan_restart),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cmd_capture   (cmd_capture),
    .cmd_pass      (cmd_pass),
    .sts_ready     (sts_ready),
    .sts_armed     (sts_armed),
    .sts_busy      (sts_busy),
    .sts_error     (sts_error),
    .res_valid     (res_valid),
    .res_lane      (res_lane),
    .res_i         (res_i),
    .res_q         (res_q),
    .res_pop       (res_pop),
    .slice_ready   (slice_ready),
    .slice_idle    (slice_idle),
    .result_valid  (result_valid),
    .result_i      (result_i),
    .result_q      (result_q),
    .result_slice  (result_slice),
    .result_word   (result_word),
    .result_row    (result_row),
    .result_col    (result_col),
    .map_clear     (map_clear),
    .run_cols      (run_cols),
    .run_shift     (run_shift),
    .power_valid   (power_valid),
    .map_busy      (map_busy),
    .peak_start    (peak_start),
    .peak_done     (peak_done)
  );

  power_calc u_power_calc (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .test_mode   (test_mode),
    .power_shift (run_shift),
    .in_valid    (result_valid),
    .in_i        (result_i),
    .in_q        (result_q),
    .in_tag      ({result_slice, result_word, result_row, result_col}),
    .out_valid   (power_valid),
    .out_power   (power),
    .out_tag     (power_tag),
    .busy        (power_busy)
  );

  map_writer u_map_writer (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .test_mode  (test_mode),
    .clear      (map_clear),
    .display    (display),
    .in_valid   (power_valid),
    .in_power   (power),
    .in_tag     (power_tag),
    .map0_men   (map0_a_men),
    .map1_men   (map1_a_men),
    .map_addr   (map_a_addr),
    .map_din    (map_a_din),
    .busy       (writer_busy),
    .peak_power (cell_power),
    .peak_word  (cell_word),
    .peak_row   (cell_row),
    .peak_col   (cell_col)
  );

  assign map_busy = power_busy || writer_busy;

  peak_refine u_peak_refine (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .start         (peak_start),
    .done          (peak_done),
    .display       (display),
    .cols          (run_cols),
    .peak_power    (cell_power),
    .peak_word     (cell_word),
    .peak_row      (cell_row),
    .peak_col      (cell_col),
    .host_read     (map_read),
    .host_addr     (map_read_addr),
    .host_done     (map_read_done),
    .host_data     (map_read_data),
    .map0_men      (map0_b_men),
    .map1_men      (map1_b_men),
    .map_addr      (map_b_addr),
    .map0_dout     (map0_dout),
    .map1_dout     (map1_dout),
    .result_index  (peak_index),
    .result_data   (peak_data)
  );

  // test access and memory bist
  logic        update_toggle;
  logic        update_start;
  logic [10:0] update_select;
  logic [3:0]  update_sig_sel;
  logic [47:0] mbist_status;
  logic        hist_bist_en;
  logic        hist_bist_men;
  logic        hist_bist_wen;
  logic        hist_bist_ren;
  logic [7:0]  hist_bist_addr;
  logic [31:0] hist_bist_din;
  logic        map0_bist_en;
  logic        map0_bist_a_men;
  logic [8:0]  map0_bist_a_addr;
  logic [31:0] map0_bist_a_din;
  logic        map0_bist_b_men;
  logic [8:0]  map0_bist_b_addr;
  logic        map1_bist_en;
  logic        map1_bist_a_men;
  logic [8:0]  map1_bist_a_addr;
  logic [31:0] map1_bist_a_din;
  logic        map1_bist_b_men;
  logic [8:0]  map1_bist_b_addr;

  jtag_tap #(
    .MANUFACTURER (MANUFACTURER)
  ) u_jtag_tap (
    .tck            (tck),
    .rst_n          (rst_tap_n),
    .crossing_rst_n (rst_tap_crossing_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .update_toggle  (update_toggle),
    .update_start   (update_start),
    .update_select  (update_select),
    .update_sig_sel (update_sig_sel),
    .status_core    (mbist_status)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .crossing_rst_n   (rst_mbist_crossing_n),
    .test_mode        (test_mode),
    .update_toggle    (update_toggle),
    .update_start     (update_start),
    .update_select    (update_select),
    .update_sig_sel   (update_sig_sel),
    .status_core      (mbist_status),
    .capture_busy     (capture_busy),
    .run_busy         (run_busy),
    .halt             (halt),
    .bist_active      (bist_active),
    .slice_idle       (slice_idle),
    .cmd_bist         (cmd_bist),
    .bist_sel         (bist_sel),
    .bist_sig_sel     (bist_sig_sel),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_sig         (bist_sig),
    .hist_bist_en     (hist_bist_en),
    .hist_bist_men    (hist_bist_men),
    .hist_bist_wen    (hist_bist_wen),
    .hist_bist_ren    (hist_bist_ren),
    .hist_bist_addr   (hist_bist_addr),
    .hist_bist_din    (hist_bist_din),
    .hist_dout        (hist_dout),
    .map0_bist_en     (map0_bist_en),
    .map0_bist_a_men  (map0_bist_a_men),
    .map0_bist_a_addr (map0_bist_a_addr),
    .map0_bist_a_din  (map0_bist_a_din),
    .map0_bist_b_men  (map0_bist_b_men),
    .map0_bist_b_addr (map0_bist_b_addr),
    .map0_dout        (map0_dout),
    .map1_bist_en     (map1_bist_en),
    .map1_bist_a_men  (map1_bist_a_men),
    .map1_bist_a_addr (map1_bist_a_addr),
    .map1_bist_a_din  (map1_bist_a_din),
    .map1_bist_b_men  (map1_bist_b_men),
    .map1_bist_b_addr (map1_bist_b_addr),
    .map1_dout        (map1_dout)
  );

  // top memories
  sram_sp_256x32 u_fir_hist (
    .clk       (clk_core),
    .rst_n     (rst_core_sync_n),
    .men       (hist_men),
    .wen       (hist_wen),
    .ren       (hist_ren),
    .addr      (hist_addr),
    .din       (hist_din),
    .bm        (32'hFFFF_FFFF),
    .dout      (hist_dout),
    .bist_en   (hist_bist_en),
    .bist_men  (hist_bist_men),
    .bist_wen  (hist_bist_wen),
    .bist_ren  (hist_bist_ren),
    .bist_addr (hist_bist_addr),
    .bist_din  (hist_bist_din),
    .bist_bm   (32'hFFFF_FFFF)
  );

  sram_dp_512x32 u_map0 (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .a_men       (map0_a_men),
    .a_wen       (map0_a_men),
    .a_addr      (map_a_addr),
    .a_din       (map_a_din),
    .a_bm        (32'hFFFF_FFFF),
    .b_men       (map0_b_men),
    .b_addr      (map_b_addr),
    .b_dout      (map0_dout),
    .bist_en     (map0_bist_en),
    .bist_a_men  (map0_bist_a_men),
    .bist_a_wen  (map0_bist_a_men),
    .bist_a_addr (map0_bist_a_addr),
    .bist_a_din  (map0_bist_a_din),
    .bist_a_bm   (32'hFFFF_FFFF),
    .bist_b_men  (map0_bist_b_men),
    .bist_b_addr (map0_bist_b_addr)
  );

  sram_dp_512x32 u_map1 (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .a_men       (map1_a_men),
    .a_wen       (map1_a_men),
    .a_addr      (map_a_addr),
    .a_din       (map_a_din),
    .a_bm        (32'hFFFF_FFFF),
    .b_men       (map1_b_men),
    .b_addr      (map_b_addr),
    .b_dout      (map1_dout),
    .bist_en     (map1_bist_en),
    .bist_a_men  (map1_bist_a_men),
    .bist_a_wen  (map1_bist_a_men),
    .bist_a_addr (map1_bist_a_addr),
    .bist_a_din  (map1_bist_a_din),
    .bist_a_bm   (32'hFFFF_FFFF),
    .bist_b_men  (map1_bist_b_men),
    .bist_b_addr (map1_bist_b_addr)
  );

  // write stage over each pair of slices, one cycle on every configuration
  // and reference write
  slice_write_stage u_write_stage_west (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .cfg_we      (cfg_we[1:0]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata[15:0]),
    .ref_we      (ref_we[1:0]),
    .ref_addr    (ref_addr),
    .ref_wdata   (ref_wdata),
    .cfg_we_q    (slice_cfg_we[1:0]),
    .cfg_addr_q  (slice_cfg_addr[0]),
    .cfg_wdata_q (slice_cfg_wdata[0]),
    .ref_we_q    (slice_ref_we[1:0]),
    .ref_addr_q  (slice_ref_addr[0]),
    .ref_wdata_q (slice_ref_wdata[0])
  );

  slice_write_stage u_write_stage_east (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .cfg_we      (cfg_we[3:2]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata[15:0]),
    .ref_we      (ref_we[3:2]),
    .ref_addr    (ref_addr),
    .ref_wdata   (ref_wdata),
    .cfg_we_q    (slice_cfg_we[3:2]),
    .cfg_addr_q  (slice_cfg_addr[1]),
    .cfg_wdata_q (slice_cfg_wdata[1]),
    .ref_we_q    (slice_ref_we[3:2]),
    .ref_addr_q  (slice_ref_addr[1]),
    .ref_wdata_q (slice_ref_wdata[1])
  );

  // correlator slices, the channel bus runs west to east through them
  logic [3:1]       chain_valid;
  logic [3:1][19:0] chain_data;

  caf_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ch_in_valid  (ch_valid),
    .ch_in_data   (ch_data),
    .ch_out_valid (chain_valid[1]),
    .ch_out_data  (chain_data[1]),
    .cfg_we       (slice_cfg_we[0]),
    .cfg_addr     (slice_cfg_addr[0]),
    .cfg_wdata    ({16'd0, slice_cfg_wdata[0]}),
    .cmd_capture  (cmd_capture),
    .cmd_pass     (cmd_pass),
    .cmd_bist     (cmd_bist[0]),
    .sts_ready    (sts_ready[0]),
    .sts_armed    (sts_armed[0]),
    .sts_busy     (sts_busy[0]),
    .sts_error    (sts_error[0]),
    .ref_we       (slice_ref_we[0]),
    .ref_addr     (slice_ref_addr[0]),
    .ref_wdata    (slice_ref_wdata[0]),
    .res_valid    (res_valid[0]),
    .res_pop      (res_pop[0]),
    .res_lane     (res_lane[0]),
    .res_i        (res_i[0]),
    .res_q        (res_q[0]),
    .bist_sel     (bist_sel[0]),
    .bist_done    (bist_done[0]),
    .bist_fail    (bist_fail[0]),
    .bist_sig_sel (bist_sig_sel),
    .bist_sig     (bist_sig[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  caf_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ch_in_valid  (chain_valid[1]),
    .ch_in_data   (chain_data[1]),
    .ch_out_valid (chain_valid[2]),
    .ch_out_data  (chain_data[2]),
    .cfg_we       (slice_cfg_we[1]),
    .cfg_addr     (slice_cfg_addr[0]),
    .cfg_wdata    ({16'd0, slice_cfg_wdata[0]}),
    .cmd_capture  (cmd_capture),
    .cmd_pass     (cmd_pass),
    .cmd_bist     (cmd_bist[1]),
    .sts_ready    (sts_ready[1]),
    .sts_armed    (sts_armed[1]),
    .sts_busy     (sts_busy[1]),
    .sts_error    (sts_error[1]),
    .ref_we       (slice_ref_we[1]),
    .ref_addr     (slice_ref_addr[0]),
    .ref_wdata    (slice_ref_wdata[0]),
    .res_valid    (res_valid[1]),
    .res_pop      (res_pop[1]),
    .res_lane     (res_lane[1]),
    .res_i        (res_i[1]),
    .res_q        (res_q[1]),
    .bist_sel     (bist_sel[1]),
    .bist_done    (bist_done[1]),
    .bist_fail    (bist_fail[1]),
    .bist_sig_sel (bist_sig_sel),
    .bist_sig     (bist_sig[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  caf_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ch_in_valid  (chain_valid[2]),
    .ch_in_data   (chain_data[2]),
    .ch_out_valid (chain_valid[3]),
    .ch_out_data  (chain_data[3]),
    .cfg_we       (slice_cfg_we[2]),
    .cfg_addr     (slice_cfg_addr[1]),
    .cfg_wdata    ({16'd0, slice_cfg_wdata[1]}),
    .cmd_capture  (cmd_capture),
    .cmd_pass     (cmd_pass),
    .cmd_bist     (cmd_bist[2]),
    .sts_ready    (sts_ready[2]),
    .sts_armed    (sts_armed[2]),
    .sts_busy     (sts_busy[2]),
    .sts_error    (sts_error[2]),
    .ref_we       (slice_ref_we[2]),
    .ref_addr     (slice_ref_addr[1]),
    .ref_wdata    (slice_ref_wdata[1]),
    .res_valid    (res_valid[2]),
    .res_pop      (res_pop[2]),
    .res_lane     (res_lane[2]),
    .res_i        (res_i[2]),
    .res_q        (res_q[2]),
    .bist_sel     (bist_sel[2]),
    .bist_done    (bist_done[2]),
    .bist_fail    (bist_fail[2]),
    .bist_sig_sel (bist_sig_sel),
    .bist_sig     (bist_sig[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  caf_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ch_in_valid  (chain_valid[3]),
    .ch_in_data   (chain_data[3]),
    .ch_out_valid (),
    .ch_out_data  (),
    .cfg_we       (slice_cfg_we[3]),
    .cfg_addr     (slice_cfg_addr[1]),
    .cfg_wdata    ({16'd0, slice_cfg_wdata[1]}),
    .cmd_capture  (cmd_capture),
    .cmd_pass     (cmd_pass),
    .cmd_bist     (cmd_bist[3]),
    .sts_ready    (sts_ready[3]),
    .sts_armed    (sts_armed[3]),
    .sts_busy     (sts_busy[3]),
    .sts_error    (sts_error[3]),
    .ref_we       (slice_ref_we[3]),
    .ref_addr     (slice_ref_addr[1]),
    .ref_wdata    (slice_ref_wdata[1]),
    .res_valid    (res_valid[3]),
    .res_pop      (res_pop[3]),
    .res_lane     (res_lane[3]),
    .res_i        (res_i[3]),
    .res_q        (res_q[3]),
    .bist_sel     (bist_sel[3]),
    .bist_done    (bist_done[3]),
    .bist_fail    (bist_fail[3]),
    .bist_sig_sel (bist_sig_sel),
    .bist_sig     (bist_sig[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // the top chains are stitched after placement
  assign scan_out[22:16] = 7'd0;

endmodule
