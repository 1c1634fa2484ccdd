`timescale 1ns / 1ps

// bound into every caf_slice; only the one whose path ends in +stimulus_scope
// writes, or with the scope * every one, to the file name and its instance name
module slice_stimulus (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        ch_in_valid,
  input logic [19:0] ch_in_data,
  input logic        cfg_we,
  input logic [3:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cmd_capture,
  input logic        cmd_pass,
  input logic        cmd_bist,
  input logic        ref_we,
  input logic [8:0]  ref_addr,
  input logic [31:0] ref_wdata,
  input logic        res_pop,
  input logic [1:0]  bist_sel,
  input logic        bist_sig_sel,
  input logic        test_mode,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic        ch_out_valid,
  input logic [19:0] ch_out_data,
  input logic        sts_ready,
  input logic        sts_armed,
  input logic        sts_busy,
  input logic        sts_error,
  input logic        res_valid,
  input logic [2:0]  res_lane,
  input logic [27:0] res_i,
  input logic [27:0] res_q,
  input logic        bist_done,
  input logic [1:0]  bist_fail,
  input logic [31:0] bist_sig
);
  string scope;
  string parent;
  string file_name;
  string instance_name;
  int    file = 0;

  initial begin
    if (!$value$plusargs("stimulus_scope=%s", scope)) scope = "u_slice0";
    parent = $sformatf("%m");
    for (int i = parent.len() - 1; i > 0; i--)
      if (parent[i] == ".") begin
        parent = parent.substr(0, i - 1);
        break;
      end
    instance_name = parent;
    for (int i = parent.len() - 1; i > 0; i--)
      if (parent[i] == ".") begin
        instance_name = parent.substr(i + 1, parent.len() - 1);
        break;
      end
    if ($value$plusargs("stimulus_file=%s", file_name)) begin
      if (scope == "*") file_name = {file_name, ".", instance_name};
      if (scope == "*" || parent == scope ||
          parent.substr(parent.len() - scope.len() - 1, parent.len() - 1) == {".", scope}) begin
        file = $fopen(file_name, "w");
        if (file == 0) $fatal(1, "STIMULUS cannot open %s", file_name);
        $display("STIMULUS %s to %s", parent, file_name);
      end
    end
  end

  // Sampled at the rising edge, as the slice's registers see them: the top's
  // registers that drive these ports update after the edge.
  always @(posedge clk_core) begin
    if (file != 0)
      $fwrite(file, "%0.3f %h %h\n", $realtime,
              {rst_core_n, ch_in_valid, ch_in_data, cfg_we, cfg_addr, cfg_wdata,
               cmd_capture, cmd_pass, cmd_bist, ref_we, ref_addr, ref_wdata,
               res_pop, bist_sel, bist_sig_sel, test_mode, scan_en, scan_in},
              {ch_out_valid, ch_out_data, sts_ready, sts_armed, sts_busy, sts_error,
               res_valid, res_lane, res_i, res_q, bist_done, bist_fail, bist_sig});
  end

  final if (file != 0) $fclose(file);
endmodule

bind caf_slice slice_stimulus u_stimulus (.*);
