module ahb_bridge (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  output logic        bridge_up,
  input  logic        xfer_start,
  input  logic        xfer_write,
  input  logic [13:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_done,
  output logic        xfer_error,
  output logic [31:0] xfer_rdata,
  output logic        req_valid,
  output logic        req_write,
  output logic [13:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata
);

  // fabric half
  logic        request;
  logic        waiting;
  logic        acknowledge_fab;
  logic        held_write;
  logic [13:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;

  sync_2ff u_acknowledge_sync (
    .clk   (clk_fab),
    .rst_n (rst_fab_n),
    .d     (acknowledge),
    .q     (acknowledge_fab)
  );

  always_ff @(posedge clk_fab or negedge rst_fab_n) begin
    if (!rst_fab_n) begin
      bridge_up <= 1'b0;
      request   <= 1'b0;
      waiting   <= 1'b0;
    end else begin
      bridge_up <= 1'b1;
      if (xfer_start) begin
        request <= ~request;
        waiting <= 1'b1;
      end else if (xfer_done) begin
        waiting <= 1'b0;
      end
    end
  end

  assign xfer_done = waiting && acknowledge_fab == request;

  // request fields stay put until the acknowledge returns. They have no reset,
  // because a reset of this side alone must not change them while the core side
  // can still take them
  logic held_clk;

  clock_gate u_held_gate (
    .clk       (clk_fab),
    .enable    (xfer_start),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= xfer_write;
    held_addr  <= xfer_addr;
    held_wdata <= xfer_wdata;
  end

  // core half
  logic        request_core;
  logic        busy;
  logic        response_error;
  logic [31:0] response_rdata;

  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_core)
  );

  assign req_valid = request_core != acknowledge && !busy;
  assign req_write = held_write;
  assign req_addr  = held_addr;
  assign req_wdata = held_wdata;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy        <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (req_valid) begin
        busy <= 1'b1;
      end
      if (rsp_valid) begin
        busy        <= 1'b0;
        acknowledge <= ~acknowledge;
      end
    end
  end

  // response stays put until the next request, also through a core reset, which
  // the fabric side sees only some cycles later
  logic response_clk;

  clock_gate u_response_gate (
    .clk       (clk_core),
    .enable    (rsp_valid),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= rsp_error;
    response_rdata <= rsp_rdata;
  end

  assign xfer_error = response_error;
  assign xfer_rdata = response_rdata;

  response_after_request: assert property (@(posedge clk_core) disable iff (!rst_core_n)
    rsp_valid |-> busy || req_valid);

endmodule
