module channelizer (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        chan_en,
  input  logic        halt,
  input  logic [31:0] nco_freq0,
  input  logic [31:0] nco_freq1,
  input  logic [31:0] nco_freq2,
  input  logic [31:0] nco_freq3,
  input  logic [6:0]  decim,
  input  logic [4:0]  cic_shift,
  input  logic [4:0]  fir_shift,
  input  logic [15:0] fir_coef0,
  input  logic [15:0] fir_coef1,
  input  logic [15:0] fir_coef2,
  input  logic [15:0] fir_coef3,
  input  logic [15:0] fir_coef4,
  input  logic [15:0] fir_coef5,
  input  logic [15:0] fir_coef6,
  input  logic        mark_req,
  input  logic        abort,
  output logic        mark_done,
  output logic [31:0] capture_time,
  output logic        adc_flush,
  output logic        chan_restart,
  output logic        fifo_overflow,
  output logic        ch_valid,
  output logic [19:0] ch_data,
  output logic        hist_men,
  output logic        hist_wen,
  output logic        hist_ren,
  output logic [7:0]  hist_addr,
  output logic [31:0] hist_din,
  input  logic [31:0] hist_dout
);

  // each half of the crossing takes the other side's reset on its own clock
  logic rst_adc_side_n;
  logic rst_flush_n;
  logic rst_mark_n;

  reset_cross u_adc_reset (
    .clk         (clk_adc),
    .own_rst_n   (rst_adc_n),
    .other_rst_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_adc_side_n)
  );

  reset_cross u_flush_reset (
    .clk         (clk_core),
    .own_rst_n   (rst_core_n),
    .other_rst_n (rst_adc_n),
    .test_mode   (test_mode),
    .rst_out_n   (rst_flush_n)
  );

  reset_sync u_mark_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_mark_n)
  );

  assign adc_flush = !rst_flush_n;

  // enable, and the clear in its first cycle
  logic access_enable;
  logic enable;
  logic running;
  logic restart;

  assign access_enable = chan_en & !halt;
  assign restart = enable & !running;
  assign chan_restart = restart;

  always_ff @(posedge clk_core or negedge rst_flush_n) begin
    if (!rst_flush_n) begin
      enable <= 1'b0;
      running <= 1'b0;
    end else begin
      enable <= access_enable;
      running <= enable;
    end
  end

  logic        sample_ready;
  logic        sample_pop;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  adc_cdc u_adc_cdc (
    .clk_adc       (clk_adc),
    .rst_adc_n     (rst_adc_side_n),
    .adc_valid     (adc_valid),
    .adc_i         (adc_i),
    .adc_q         (adc_q),
    .clk_core      (clk_core),
    .rst_core_n    (rst_flush_n),
    .test_mode     (test_mode),
    .pop           (sample_pop),
    .sample_ready  (sample_ready),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .fifo_overflow (fifo_overflow)
  );

  logic        mix_valid;
  logic [1:0]  mix_channel;
  logic [13:0] mix_i;
  logic [13:0] mix_q;

  chan_mixer u_mixer (
    .clk          (clk_core),
    .rst_n        (rst_flush_n),
    .test_mode    (test_mode),
    .enable       (enable),
    .restart      (restart),
    .nco_freq0    (nco_freq0),
    .nco_freq1    (nco_freq1),
    .nco_freq2    (nco_freq2),
    .nco_freq3    (nco_freq3),
    .sample_ready (sample_ready),
    .sample_pop   (sample_pop),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .mix_valid    (mix_valid),
    .mix_channel  (mix_channel),
    .mix_i        (mix_i),
    .mix_q        (mix_q)
  );

  logic        cic_valid;
  logic [1:0]  cic_channel;
  logic [15:0] cic_i;
  logic [15:0] cic_q;

  chan_cic u_cic (
    .clk         (clk_core),
    .rst_n       (rst_flush_n),
    .test_mode   (test_mode),
    .enable      (enable),
    .restart     (restart),
    .decim       (decim),
    .cic_shift   (cic_shift),
    .mix_valid   (mix_valid),
    .mix_channel (mix_channel),
    .mix_i       (mix_i),
    .mix_q       (mix_q),
    .cic_valid   (cic_valid),
    .cic_channel (cic_channel),
    .cic_i       (cic_i),
    .cic_q       (cic_q)
  );

  logic       fir_valid;
  logic [1:0] fir_channel;
  logic [7:0] fir_i;
  logic [7:0] fir_q;
  logic       fir_saturated;

  chan_fir u_fir (
    .clk           (clk_core),
    .rst_n         (rst_flush_n),
    .test_mode     (test_mode),
    .enable        (enable),
    .access_enable (access_enable),
    .restart       (restart),
    .fir_shift     (fir_shift),
    .fir_coef0     (fir_coef0),
    .fir_coef1     (fir_coef1),
    .fir_coef2     (fir_coef2),
    .fir_coef3     (fir_coef3),
    .fir_coef4     (fir_coef4),
    .fir_coef5     (fir_coef5),
    .fir_coef6     (fir_coef6),
    .cic_valid     (cic_valid),
    .cic_channel   (cic_channel),
    .cic_i         (cic_i),
    .cic_q         (cic_q),
    .hist_men      (hist_men),
    .hist_wen      (hist_wen),
    .hist_ren      (hist_ren),
    .hist_addr     (hist_addr),
    .hist_din      (hist_din),
    .hist_dout     (hist_dout),
    .fir_valid     (fir_valid),
    .fir_channel   (fir_channel),
    .fir_i         (fir_i),
    .fir_q         (fir_q),
    .fir_saturated (fir_saturated)
  );

  chan_out u_out (
    .clk            (clk_core),
    .rst_n          (rst_flush_n),
    .rst_mark_n     (rst_mark_n),
    .test_mode      (test_mode),
    .enable         (enable),
    .restart        (restart),
    .word_valid     (fir_valid),
    .word_channel   (fir_channel),
    .word_i         (fir_i),
    .word_q         (fir_q),
    .word_saturated (fir_saturated),
    .mark_req       (mark_req),
    .abort          (abort),
    .mark_done      (mark_done),
    .capture_time   (capture_time),
    .ch_valid       (ch_valid),
    .ch_data        (ch_data)
  );

endmodule
