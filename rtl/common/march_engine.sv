module march_engine #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter bit TWO_PORT  = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 start,
  output logic                 busy,
  output logic                 done,
  output logic                 fail,
  output logic [31:0]          signature,
  output logic                 bist_en,
  output logic                 wr_men,
  output logic [ADDR_BITS-1:0] wr_addr,
  output logic [DATA_BITS-1:0] wr_data,
  output logic                 rd_men,
  output logic [ADDR_BITS-1:0] rd_addr,
  input  logic [DATA_BITS-1:0] rdata
);

  // read issued in cycle t is compared in cycle t + READ_LATENCY
  localparam int READ_LATENCY = TWO_PORT ? 3 : 2;
  localparam int WORDS = DATA_BITS / 32;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  state_t               state;
  logic [2:0]           element;
  logic [1:0]           step;
  logic [ADDR_BITS-1:0] address;
  logic                 reads_pending;

  // march c- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       next_descending;
  logic [1:0] last_step;
  logic       last_address;
  logic       read_expect;
  logic       write_value;

  assign has_read        = element != 3'd0;
  assign has_write       = element != 3'd5;
  assign descending      = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign read_expect     = element == 3'd2 || element == 3'd4;
  assign write_value     = element == 3'd1 || element == 3'd3;
  assign last_address    = descending ? address == '0 : address == '1;

  // per address the read, a hold cycle on two-port and the write
  always_comb begin
    if (element == 3'd0) begin
      last_step = 2'd0;
    end else if (TWO_PORT && element != 3'd5) begin
      last_step = 2'd2;
    end else begin
      last_step = 2'd1;
    end
  end

  assign busy = state != IDLE;

  // run clock for the address and the read data path
  // state, element, step and bist_en stay on clk, so the memory enables and
  // BIST_EN never depend on the gate
  logic run_clk;

  clock_gate u_run_gate (
    .clk       (clk),
    .enable    (start || busy),
    .test_mode (test_mode),
    .gated_clk (run_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      element <= 3'd0;
      step    <= 2'd0;
      bist_en <= 1'b0;
      done    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state   <= ENTER;
            element <= 3'd0;
            step    <= 2'd0;
            done    <= 1'b0;
          end
        end
        ENTER: begin
          state   <= SETTLE;
          bist_en <= 1'b1;
        end
        SETTLE: begin
          state <= RUN;
        end
        RUN: begin
          if (step != last_step) begin
            step <= step + 2'd1;
          end else begin
            step <= 2'd0;
            if (last_address && element == 3'd5) begin
              state <= DRAIN;
            end else if (last_address) begin
              element <= element + 3'd1;
            end
          end
        end
        DRAIN: begin
          if (!reads_pending) begin
            state   <= LEAVE;
            bist_en <= 1'b0;
          end
        end
        LEAVE: begin
          state <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (state == IDLE && start) begin
      address <= '0;
    end else if (state == RUN && step == last_step) begin
      if (!last_address) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element != 3'd5) begin
        address <= next_descending ? '1 : '0;
      end
    end
  end

  // access ports
  assign rd_men  = state == RUN && has_read && step == 2'd0;
  assign wr_men  = state == RUN && has_write && step == last_step;
  assign rd_addr = address;
  assign wr_addr = address;
  assign wr_data = {DATA_BITS{write_value}};

  // read data path
  logic [DATA_BITS-1:0]    rdata_q;
  logic [READ_LATENCY-1:0] read_pipe;
  logic [READ_LATENCY-1:0] expect_pipe;
  logic                    compare_valid;
  logic                    compare_expect;

  always_ff @(posedge run_clk) begin
    rdata_q <= rdata;
  end

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe   <= '0;
      expect_pipe <= '0;
    end else begin
      read_pipe   <= {read_pipe[READ_LATENCY-2:0], rd_men};
      expect_pipe <= {expect_pipe[READ_LATENCY-2:0], read_expect};
    end
  end

  assign compare_valid  = read_pipe[READ_LATENCY-1];
  assign compare_expect = expect_pipe[READ_LATENCY-1];

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == IDLE && start) begin
      fail <= 1'b0;
    end else if (compare_valid && rdata_q != {DATA_BITS{compare_expect}}) begin
      fail <= 1'b1;
    end
  end

  // signature, low half first
  logic        misr_enable;
  logic [31:0] misr_data;

  generate
    if (WORDS == 1) begin : g_single_word
      assign misr_enable   = compare_valid;
      assign misr_data     = rdata_q;
      assign reads_pending = |read_pipe;
    end else begin : g_multi_word
      logic [DATA_BITS-33:0] spill;
      logic [WORDS-2:0]      spill_valid;

      always_ff @(posedge run_clk) begin
        if (compare_valid) begin
          spill <= rdata_q[DATA_BITS-1:32];
        end else begin
          spill <= spill >> 32;
        end
      end

      always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
          spill_valid <= '0;
        end else if (compare_valid) begin
          spill_valid <= '1;
        end else begin
          spill_valid <= spill_valid >> 1;
        end
      end

      assign misr_enable   = compare_valid || spill_valid[0];
      assign misr_data     = compare_valid ? rdata_q[31:0] : spill[31:0];
      assign reads_pending = |read_pipe || |spill_valid;

      // reads come at most every WORDS cycles, so a spill never meets a new word
      spill_free: assert property (@(posedge clk) disable iff (!rst_n) compare_valid |-> !spill_valid[0]);
    end
  endgenerate

  misr32 u_misr (
    .clk       (run_clk),
    .rst_n     (rst_n),
    .clear     (state == IDLE && start),
    .enable    (misr_enable),
    .data      (misr_data),
    .signature (signature)
  );

  read_write_apart: assert property (@(posedge clk) disable iff (!rst_n) rd_men |-> !wr_men);

endmodule
