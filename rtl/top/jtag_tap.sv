module jtag_tap #(
  parameter logic [10:0] MANUFACTURER = 11'd0
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        crossing_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // mbist register, held for the core side
  output logic        update_toggle,
  output logic        update_start,
  output logic [10:0] update_select,
  output logic [3:0]  update_sig_sel,
  input  logic [47:0] status_core
);

  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'hCAF5, MANUFACTURER, 1'b1};

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST  = 4'b1000;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // one shift register serves every data register, entered at its own length
  logic        select_idcode;
  logic        select_mbist;
  logic [47:0] dr_shift;
  logic [47:0] status_tck;

  assign select_idcode = instruction == IR_IDCODE;
  assign select_mbist  = instruction == IR_MBIST;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 48'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_mbist) begin
        dr_shift <= status_tck;
      end else if (select_idcode) begin
        dr_shift <= {16'd0, IDCODE_VALUE};
      end else begin
        dr_shift <= 48'd0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_mbist) begin
        dr_shift <= {tdi, dr_shift[47:1]};
      end else if (select_idcode) begin
        dr_shift <= {16'd0, tdi, dr_shift[31:1]};
      end else begin
        dr_shift <= {47'd0, tdi};
      end
    end
  end

  // test data out changes on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // update of the mbist register, handed over with a toggle and no acknowledge, because
  // successive updates are at least four tck periods apart, far longer than the core side needs
  always_ff @(posedge tck or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      update_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_mbist) begin
      update_toggle <= ~update_toggle;
    end
  end

  // the fields have no reset, so a test reset never changes them while the
  // core side can still take them
  always_ff @(posedge tck) begin
    if (state == UPDATE_DR && select_mbist) begin
      update_start   <= dr_shift[0];
      update_select  <= dr_shift[11:1];
      update_sig_sel <= dr_shift[15:12];
    end
  end

  // status from the core, every bit held there while it is sampled
  for (genvar b = 0; b < 48; b++) begin : g_status_sync
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (crossing_rst_n),
      .d     (status_core[b]),
      .q     (status_tck[b])
    );
  end

endmodule
