// held has a bit for each register, high while it equals its reset value
module reset_hold #(
  parameter int    COUNT   = 1,
  parameter string NAMES   = "",
  parameter string SOURCE  = ""
) (
  input logic             reset_n,
  input logic [COUNT-1:0] held
);

  localparam realtime SETTLE_NS   = 0.01;
  localparam realtime FINE_NS     = 1.0;
  localparam int      FINE_POLLS  = 1000;
  localparam realtime COARSE_NS   = 100.0;

  string   path = $sformatf("%m");
  realtime asserted;

  function automatic string name(int index);
    int    field = 0;
    string text  = "";
    for (int position = 0; position < NAMES.len(); position++) begin
      if (NAMES[position] == " ") begin
        field++;
      end else if (field == index) begin
        text = {text, NAMES.substr(position, position)};
      end
    end
    return text;
  endfunction

  task automatic check();
    string names = "";
    if (held !== '1) begin
      for (int bit_index = COUNT - 1; bit_index >= 0; bit_index--) begin
        if (held[bit_index] !== 1'b1) names = {names, " ", name(COUNT - 1 - bit_index)};
      end
      $error("RESET %s:%s not at the reset value at %.3f ns, %.3f ns after the reset (%s)", path, names,
             $realtime, $realtime - asserted, SOURCE);
      $fatal(1, "RESET %s: registers left their reset values", path);
    end
  endtask

  // A register may take the reset only after a clock edge in the same time
  // step, so the first check waits SETTLE_NS. The registers are then sampled
  // every FINE_NS, well within a clock period, for the first FINE_POLLS
  // samples, and every COARSE_NS after that, because a reset whose clock is
  // stopped (the TAP's without tck) can last the whole run. Waiting on each
  // clock edge, a computed delay or a process on the release instead slowed
  // every run by half or more.
  always @(negedge reset_n) begin
    asserted = $realtime;
    #(SETTLE_NS);
    for (int poll = 0; poll < FINE_POLLS && reset_n === 1'b0; poll++) begin
      check();
      #(FINE_NS);
    end
    while (reset_n === 1'b0) begin
      check();
      #(COARSE_NS);
    end
  end

endmodule
