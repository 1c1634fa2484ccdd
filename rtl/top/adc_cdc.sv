module adc_cdc (
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        adc_valid,
  input  logic [11:0] adc_i,
  input  logic [11:0] adc_q,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        pop,
  output logic        sample_ready,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q,
  output logic        fifo_overflow
);

  logic [23:0] entry [8];

  // adc side pointers
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_adc;
  logic       full;
  logic       write;
  logic [3:0] write_binary_next;

  assign full = write_gray == {~read_gray_adc[3:2], read_gray_adc[1:0]};
  assign write = adc_valid & !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk       (clk_adc),
      .enable    (write && write_binary[2:0] == 3'(index)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [23:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {adc_i, adc_q};
    end

    assign entry[index] = value;
  end

  // overflow toggle, one edge per dropped sample
  logic overflow_toggle;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      overflow_toggle <= 1'b0;
    end else if (adc_valid && full) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // pointer synchronizers
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_sync
    sync_2ff u_read_sync (
      .clk   (clk_adc),
      .rst_n (rst_adc_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_adc[bit_index])
    );

    sync_2ff u_write_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  // core side pointers
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;

  assign sample_ready = read_gray != write_gray_core;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // an entry is written before its pointer is visible here, so it is stable when read
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk       (clk_core),
    .enable    (pop),
    .test_mode (test_mode),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    {sample_i, sample_q} <= entry[read_binary[2:0]];
  end

  // the overflow toggle changes at most once per clk_adc period, so every
  // change passes sync_2ff and gives exactly one clk_core pulse
  logic overflow_core;
  logic overflow_seen;

  sync_2ff u_overflow_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (overflow_toggle),
    .q     (overflow_core)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow_seen <= 1'b0;
      fifo_overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_core;
      fifo_overflow <= overflow_core ^ overflow_seen;
    end
  end

  pop_when_ready: assert property (@(posedge clk_core) disable iff (!rst_core_n) pop |-> sample_ready);

endmodule
