module peak_refine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             start,
  output logic             done,
  input  logic             display,
  input  logic [7:0]       cols,
  input  logic [3:0][31:0] peak_power,
  input  logic [3:0][6:0]  peak_word,
  input  logic [3:0][6:0]  peak_row,
  input  logic [3:0][6:0]  peak_col,

  // host reads of the display buffer
  input  logic             host_read,
  input  logic [8:0]       host_addr,
  output logic             host_done,
  output logic [31:0]      host_data,

  // port b of both map buffers
  output logic             map0_men,
  output logic             map1_men,
  output logic [8:0]       map_addr,
  input  logic [31:0]      map0_dout,
  input  logic [31:0]      map1_dout,

  // results
  output logic [3:0][15:0] result_pos,
  output logic [3:0][31:0] result_power,
  output logic [3:0][18:0] result_offset
);

  localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;

  // port b, one read at a time with the address held and the port idle for two cycles after the enable
  logic       peak_request;
  logic [8:0] peak_addr;
  logic       host_pending;
  logic [8:0] host_addr_q;
  logic [1:0] phase;
  logic       owner_peak;
  logic       buffer;
  logic       read_done;
  logic       grant_peak;
  logic       grant_host;

  assign grant_peak = phase == 2'd0 && peak_request;
  assign grant_host = phase == 2'd0 && !peak_request && host_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_addr_q  <= 9'd0;
      phase        <= 2'd0;
      owner_peak   <= 1'b0;
      buffer       <= 1'b0;
      map0_men     <= 1'b0;
      map1_men     <= 1'b0;
      map_addr     <= 9'd0;
      read_done    <= 1'b0;
    end else begin
      map0_men  <= 1'b0;
      map1_men  <= 1'b0;
      read_done <= phase == 2'd3;
      if (host_read) begin
        host_pending <= 1'b1;
        host_addr_q  <= host_addr;
      end
      if (phase != 2'd0) begin
        phase <= phase + 2'd1;
      end
      if (grant_peak || grant_host) begin
        phase      <= 2'd1;
        owner_peak <= grant_peak;
        buffer     <= display;
        map0_men   <= !display;
        map1_men   <= display;
        map_addr   <= grant_peak ? peak_addr : host_addr_q;
      end
      if (grant_host) begin
        host_pending <= 1'b0;
      end
    end
  end

  // read data goes straight into one register per buffer
  logic [31:0] capture0;
  logic [31:0] capture1;
  logic [31:0] read_data;

  gated_register #(.WIDTH(32)) u_capture0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (phase == 2'd3 && !buffer),
    .d         (map0_dout),
    .q         (capture0)
  );

  gated_register #(.WIDTH(32)) u_capture1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (phase == 2'd3 && buffer),
    .d         (map1_dout),
    .q         (capture1)
  );

  assign read_data = buffer ? capture1 : capture0;
  assign host_done = read_done && !owner_peak;
  assign host_data = read_data;

  // refinement, one slice after the other
  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    READ_MINUS,
    WAIT_MINUS,
    READ_PLUS,
    WAIT_PLUS,
    CHECK,
    DIVIDE,
    RESULT
  } state_t;

  state_t      state;
  logic [1:0]  slice;
  logic [31:0] power_centre;
  logic [6:0]  word;
  logic [6:0]  column;
  logic        peak_data;
  logic [31:0] power_minus;
  logic        numerator_negative;
  logic [31:0] numerator;
  logic        edge_flag;
  logic        saturated_flag;
  logic        flat_flag;
  logic [33:0] remainder;
  logic [33:0] divisor;
  logic [14:0] quotient;
  logic [3:0]  step;
  logic [32:0] reduced;
  logic        quotient_bit;
  logic [32:0] minus_less_plus;
  logic [31:0] plus_less_minus;

  assign power_centre = peak_power[slice];
  assign word         = peak_word[slice];
  assign column       = peak_col[slice];
  assign peak_data    = read_done && owner_peak;
  assign peak_request = state == READ_MINUS || state == READ_PLUS;
  assign peak_addr    = {slice, state == READ_MINUS ? word - 7'd1 : word + 7'd1};

  // both differences at once, the borrow picks the magnitude
  assign minus_less_plus = {1'b0, power_minus} - {1'b0, read_data};
  assign plus_less_minus = read_data - power_minus;

  // restoring division of |N| 2^14 by |D|, one quotient bit a cycle
  assign quotient_bit = remainder >= divisor;
  assign reduced      = remainder[32:0] - divisor[32:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      slice              <= 2'd0;
      done               <= 1'b0;
      power_minus        <= 32'd0;
      numerator_negative <= 1'b0;
      numerator          <= 32'd0;
      edge_flag          <= 1'b0;
      saturated_flag     <= 1'b0;
      flat_flag          <= 1'b0;
      remainder          <= 34'd0;
      divisor            <= 34'd0;
      quotient           <= 15'd0;
      step               <= 4'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            slice <= 2'd0;
          end
        end
        SETUP: begin
          edge_flag      <= column == 7'd0 || {1'b0, column} == cols - 8'd1;
          saturated_flag <= power_centre == SATURATED;
          flat_flag      <= 1'b0;
          quotient       <= 15'd0;
          if (column == 7'd0 || {1'b0, column} == cols - 8'd1) begin
            state <= RESULT;
          end else begin
            state <= READ_MINUS;
          end
        end
        READ_MINUS: begin
          if (grant_peak) begin
            state <= WAIT_MINUS;
          end
        end
        WAIT_MINUS: begin
          if (peak_data) begin
            power_minus <= read_data;
            state       <= READ_PLUS;
          end
        end
        READ_PLUS: begin
          if (grant_peak) begin
            state <= WAIT_PLUS;
          end
        end
        // N = Pm - Pp as sign and magnitude, and -D = 2 P0 - Pm - Pp
        WAIT_PLUS: begin
          if (peak_data) begin
            numerator_negative <= minus_less_plus[32];
            numerator          <= minus_less_plus[32] ? plus_less_minus : minus_less_plus[31:0];
            divisor            <= {1'b0, power_centre, 1'b0} - {2'b00, power_minus} - {2'b00, read_data};
            saturated_flag     <= saturated_flag || power_minus == SATURATED || read_data == SATURATED;
            state              <= CHECK;
          end
        end
        CHECK: begin
          flat_flag <= divisor[33] || divisor == 34'd0;
          remainder <= {2'b00, numerator};
          step      <= 4'd0;
          if (divisor[33] || divisor == 34'd0 || saturated_flag) begin
            state <= RESULT;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          quotient  <= {quotient[13:0], quotient_bit};
          remainder <= {quotient_bit ? reduced : remainder[32:0], 1'b0};
          step      <= step + 4'd1;
          if (step == 4'd14) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          slice <= slice + 2'd1;
          if (slice == 2'd3) begin
            state <= IDLE;
            done  <= 1'b1;
          end else begin
            state <= SETUP;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // offset is -sign(N) |N| 2^14 / |D|, zero whenever a flag is set
  logic [15:0] offset;

  assign offset = numerator_negative ? {1'b0, quotient} : 16'(-{1'b0, quotient});

  for (genvar s = 0; s < 4; s++) begin : g_result
    gated_register #(.WIDTH(67)) u_result (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (state == RESULT && slice == 2'(s)),
      .d         ({1'b0, peak_row[s], 1'b0, peak_col[s], peak_power[s], flat_flag, saturated_flag, edge_flag, offset}),
      .q         ({result_pos[s], result_power[s], result_offset[s]})
    );
  end

  // |N| never exceeds |D| because the centre is the largest cell of its slice
  quotient_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    state == DIVIDE && step == 4'd0 |-> remainder <= divisor);

endmodule
