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

  // host reads of the peak registers
  input  logic [3:0]       result_index,
  output logic [31:0]      result_data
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
      phase        <= 2'd0;
      owner_peak   <= 1'b0;
      buffer       <= 1'b0;
      map0_men     <= 1'b0;
      map1_men     <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      map0_men  <= 1'b0;
      map1_men  <= 1'b0;
      read_done <= phase == 2'd3;
      if (host_read) begin
        host_pending <= 1'b1;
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
      end
      if (grant_host) begin
        host_pending <= 1'b0;
      end
    end
  end

  gated_register #(.WIDTH(9)) u_host_addr (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (host_read),
    .d         (host_addr),
    .q         (host_addr_q)
  );

  gated_register #(.WIDTH(9)) u_map_addr (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (grant_peak || grant_host),
    .d         (grant_peak ? peak_addr : host_addr_q),
    .q         (map_addr)
  );

  // read data of the buffer in use, captured on the second edge after the read
  logic [31:0] read_data;

  gated_register #(.WIDTH(32)) u_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (phase == 2'd3),
    .d         (buffer ? map1_dout : map0_dout),
    .q         (read_data)
  );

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
  logic        at_edge;
  logic        read_saturated;
  logic        edge_flag;
  logic        saturated_flag;
  logic        flat_flag;
  logic        offset_positive;
  logic [3:0]  step;
  logic [34:0] remainder;
  logic [33:0] divisor;
  logic [14:0] quotient;

  assign power_centre   = peak_power[slice];
  assign word           = peak_word[slice];
  assign column         = peak_col[slice];
  assign peak_data      = read_done && owner_peak;
  assign peak_request   = state == READ_MINUS || state == READ_PLUS;
  assign peak_addr      = {slice, state == READ_MINUS ? word - 7'd1 : word + 7'd1};
  assign at_edge        = column == 7'd0 || {1'b0, column} == cols - 8'd1;
  assign read_saturated = read_data == SATURATED;

  // one adder for -D, for N = Pm - Pp and for every division step
  logic        divisor_step;
  logic        invert;
  logic [34:0] augend;
  logic [34:0] addend;
  logic [34:0] sum;
  logic        sum_zero;
  logic        quotient_bit;

  assign divisor_step = state == WAIT_MINUS || state == CHECK;
  assign invert       = state == DIVIDE ? !offset_positive : 1'b1;
  assign augend       = divisor_step ? {divisor[33], divisor} : remainder;
  assign addend       = (state == DIVIDE ? {1'b0, divisor} : {3'b000, read_data}) ^ {35{invert}};
  assign sum          = augend + addend + 35'(invert);
  assign sum_zero     = sum == 35'd0;

  // a negative N is divided as it stands: a step takes |D| while the sum stays at or below zero
  assign quotient_bit = sum[34] == offset_positive || sum_zero;

  // -D = 2 P0 - Pm - Pp, less Pm as it arrives and less Pp in the cycle after, while the
  // capture register still holds it
  gated_register #(.WIDTH(34)) u_divisor (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (state == SETUP || state == WAIT_MINUS && peak_data || state == CHECK),
    .d         (state == SETUP ? {1'b0, power_centre, 1'b0} : sum[33:0]),
    .q         (divisor)
  );

  logic        remainder_load;
  logic [34:0] remainder_next;

  assign remainder_load = (state == WAIT_MINUS || state == WAIT_PLUS) && peak_data || state == DIVIDE;

  always_comb begin
    case (state)
      WAIT_MINUS: remainder_next = {3'b000, read_data};
      WAIT_PLUS:  remainder_next = sum;
      default:    remainder_next = {quotient_bit ? sum[33:0] : remainder[33:0], 1'b0};
    endcase
  end

  gated_register #(.WIDTH(35)) u_remainder (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (remainder_load),
    .d         (remainder_next),
    .q         (remainder)
  );

  // quotient bits of a negative offset go in inverted, so that the result needs only an increment
  gated_register #(.WIDTH(15)) u_quotient (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (state == SETUP || state == DIVIDE),
    .d         (state == SETUP ? 15'd0 : {quotient[13:0], quotient_bit ^ !offset_positive}),
    .q         (quotient)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      slice           <= 2'd0;
      done            <= 1'b0;
      edge_flag       <= 1'b0;
      saturated_flag  <= 1'b0;
      flat_flag       <= 1'b0;
      offset_positive <= 1'b0;
      step            <= 4'd0;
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
          edge_flag       <= at_edge;
          saturated_flag  <= power_centre == SATURATED;
          flat_flag       <= 1'b0;
          offset_positive <= 1'b1;
          if (at_edge) begin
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
            saturated_flag <= saturated_flag || read_saturated;
            state          <= READ_PLUS;
          end
        end
        READ_PLUS: begin
          if (grant_peak) begin
            state <= WAIT_PLUS;
          end
        end
        // the borrow of Pm - Pp gives the sign of N
        WAIT_PLUS: begin
          if (peak_data) begin
            offset_positive <= sum[34];
            saturated_flag  <= saturated_flag || read_saturated;
            state           <= CHECK;
          end
        end
        // a flagged slice keeps a quotient of 0 taken as it stands
        CHECK: begin
          flat_flag <= sum[34] || sum_zero;
          step      <= 4'd0;
          if (sum[34] || sum_zero || saturated_flag) begin
            offset_positive <= 1'b1;
            state           <= RESULT;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          step <= step + 4'd1;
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

  assign offset = {!offset_positive, quotient} + 16'(!offset_positive);

  logic [3:0][15:0] result_pos;
  logic [3:0][31:0] result_power;
  logic [3:0][18:0] result_offset;

  for (genvar s = 0; s < 4; s++) begin : g_result
    gated_register #(.WIDTH(65)) u_result (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (state == RESULT && slice == 2'(s)),
      .d         ({peak_row[s], peak_col[s], peak_power[s], flat_flag, saturated_flag, edge_flag, offset}),
      .q         ({result_pos[s][14:8], result_pos[s][6:0], result_power[s], result_offset[s]})
    );

    assign result_pos[s][15] = 1'b0;
    assign result_pos[s][7]  = 1'b0;
  end

  // |N| never exceeds |D| because the centre is the largest cell of its slice
  quotient_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    state == DIVIDE && step == 4'd0 |-> (offset_positive ? -remainder : remainder) <= {1'b0, divisor});

  // the peak registers of slice s are words 0 to 2 of the group at 4 s, read
  // here beside the registers so that one word crosses to the register file
  always_comb begin
    case (result_index[1:0])
      2'd0:    result_data = {16'd0, result_pos[result_index[3:2]]};
      2'd1:    result_data = result_power[result_index[3:2]];
      2'd2:    result_data = {13'd0, result_offset[result_index[3:2]]};
      default: result_data = 32'd0;
    endcase
  end

endmodule
