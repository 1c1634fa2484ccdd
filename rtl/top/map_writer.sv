module map_writer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            clear,
  input  logic            display,
  input  logic            in_valid,
  input  logic [31:0]     in_power,
  input  logic [22:0]     in_tag,
  output logic            map0_men,
  output logic            map1_men,
  output logic [8:0]      map_addr,
  output logic [31:0]     map_din,
  output logic            busy,
  output logic [3:0][31:0] peak_power,
  output logic [3:0][6:0] peak_word,
  output logic [3:0][6:0] peak_row,
  output logic [3:0][6:0] peak_col
);

  logic [1:0] slice;
  logic [6:0] word;

  assign slice = in_tag[22:21];
  assign word  = in_tag[20:14];

  // port a of the buffer being filled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map0_men <= 1'b0;
      map1_men <= 1'b0;
    end else begin
      map0_men <= in_valid && display;
      map1_men <= in_valid && !display;
    end
  end

  assign busy = map0_men || map1_men;

  gated_register #(.WIDTH(41)) u_write_data (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (in_valid),
    .d         ({slice, word, in_power}),
    .q         ({map_addr, map_din})
  );

  // largest cell of each slice, the earliest one on a tie
  logic greater;

  assign greater = in_power > peak_power[slice];

  for (genvar s = 0; s < 4; s++) begin : g_peak
    logic load;

    assign load = clear || (in_valid && greater && slice == 2'(s));

    gated_register #(.WIDTH(53)) u_peak (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (load),
      .d         (clear ? 53'd0 : {in_power, in_tag[20:0]}),
      .q         ({peak_power[s], peak_word[s], peak_row[s], peak_col[s]})
    );
  end

  // the drain waits for every write of a batch, so none lands in the nine
  // cycles after the swap, the depth of the power and write pipeline
  no_write_after_swap: assert property (@(posedge clk) disable iff (!rst_n)
    in_valid || busy |-> display == $past(display, 1) && display == $past(display, 2) && display == $past(display, 3)
                         && display == $past(display, 4) && display == $past(display, 5) && display == $past(display, 6)
                         && display == $past(display, 7) && display == $past(display, 8) && display == $past(display, 9));

endmodule
