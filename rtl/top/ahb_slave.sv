module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        test_mode,
  input  logic        irq_core,
  output logic        irq,
  input  logic        bridge_up,
  output logic        xfer_start,
  output logic        xfer_write,
  output logic [13:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_done,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    BRIDGE_WAIT,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [2:0]  count;
  logic [13:0] addr_q;
  logic        write_q;

  // address phase
  logic accept;
  logic size_ok;
  logic register_window;
  logic reference_window;
  logic map_window;
  logic decode_ok;

  assign accept           = (state == IDLE || state == ERROR_LAST) && hsel && hready && htrans[1];
  assign size_ok          = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign register_window  = haddr[15:8] == 8'h00;
  assign reference_window = haddr[15:13] == 3'b001;
  assign map_window       = haddr[15:11] == 5'b01000;
  assign decode_ok        = size_ok && (register_window || (reference_window && hwrite) || (map_window && !hwrite));

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (accept && !decode_ok) begin
          state_next = ERROR_FIRST;
        end else if (accept && !bridge_up) begin
          state_next = BRIDGE_WAIT;
        end else if (accept && hwrite) begin
          state_next = WRITE_DATA;
        end else if (accept) begin
          state_next = WAIT;
        end else begin
          state_next = IDLE;
        end
      end
      WRITE_DATA: begin
        state_next = WAIT;
      end
      BRIDGE_WAIT: begin
        if (bridge_up) begin
          state_next = WAIT;
        end else if (count == 3'd7) begin
          state_next = ERROR_FIRST;
        end
      end
      WAIT: begin
        if (xfer_done) begin
          state_next = xfer_error ? ERROR_FIRST : IDLE;
        end else if (!bridge_up) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // hreadyout is low through reset. a transfer taken before the bridge half is up,
  // or while the core side is in reset, waits up to seven cycles, so that one
  // arriving just as either reset is released is still served
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      count     <= 3'd0;
      hreadyout <= 1'b0;
      hresp     <= 1'b0;
    end else begin
      state     <= state_next;
      hreadyout <= state_next == IDLE || state_next == ERROR_LAST;
      hresp     <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
      if (state_next != state) begin
        count <= 3'd0;
      end else if (count != 3'd7) begin
        count <= count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else if (accept) begin
      write_q <= hwrite;
    end
  end

  logic addr_clk;

  clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q <= 14'd0;
    end else begin
      addr_q <= haddr[15:2];
    end
  end

  // reads start in the address phase, writes once hwdata is on the bus
  logic start_now;

  assign start_now  = accept && decode_ok && bridge_up && !hwrite;
  assign xfer_start = start_now || state == WRITE_DATA || (state == BRIDGE_WAIT && bridge_up);
  assign xfer_write = start_now ? 1'b0 : write_q;
  assign xfer_addr  = start_now ? haddr[15:2] : addr_q;
  assign xfer_wdata = hwdata;

  // read data
  logic read_done;
  logic rdata_clk;

  assign read_done = state == WAIT && xfer_done && !write_q;

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_mode (test_mode),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      hrdata <= 32'd0;
    end else begin
      hrdata <= xfer_rdata;
    end
  end

  // interrupt from the core register
  sync_2ff u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq_core),
    .q     (irq)
  );

  // data phase never starts while a transfer is open
  one_open_transfer: assert property (@(posedge clk) disable iff (!rst_n)
    (state == WAIT || state == WRITE_DATA || state == BRIDGE_WAIT || state == ERROR_FIRST) |-> !hreadyout);

endmodule
