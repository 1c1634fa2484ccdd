`timescale 1ns / 1ps

// bound into kluang_caf; cycles are clk_core edges after the core reset
module collide_monitor (
  input logic        clk_core,
  input logic        rst_core_sync_n,
  input logic        req_valid,
  input logic        req_write,
  input logic [13:0] req_addr,
  input logic        rsp_valid,
  input logic        rsp_error,
  input logic        start_run,
  input logic        run_busy,
  input logic        run_done,
  input logic [3:0]  slice_ref_we,
  input logic [3:0]  pass_reads
);
  longint cycle = 0;
  int     runs = 0;
  bit     open = 0;
  bit     busy_q = 0;
  int     refused;
  longint run_start;
  longint last_refused;
  longint last_read;
  longint run_end;
  longint busy_fall;
  longint first_accept;
  longint first_write;
  int     write_slice;

  function automatic string at(longint value);
    return value < 0 ? "none" : $sformatf("%0d", value - run_start);
  endfunction

  function automatic string margin(longint late, longint early, longint spare);
    return late < 0 || early < 0 ? "none" : $sformatf("%0d", late - early - spare);
  endfunction

  // Margins in clk_core cycles to spare, negative where the hazard happened.
  // The run ends in the cycle after the sequencer's done pulse, where RUN_DONE
  // is set. A write reaches the SRAM one cycle after the slice's ref_we.
  function automatic void report();
    $display("COLLIDE MARGIN run %0d refused %s accepted %s read %s (refusals %0d; cycles from CMD.RUN: last refusal %s, last pass read %s, end %s, busy falls %s, write accepted %s, ref_we %s at slice %0d)",
             runs, margin(run_end, last_refused, 1), margin(first_accept, run_end, 0), margin(first_write, last_read, 0),
             refused, at(last_refused), at(last_read), at(run_end), at(busy_fall),
             at(first_accept), at(first_write), write_slice);
  endfunction

  // a run is reported where a reference write came before its end
  function automatic bit collided();
    return refused > 0 || (first_accept >= 0 && (run_end < 0 || first_accept < run_end));
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_sync_n) begin
      cycle++;

      if (start_run) begin
        if (open && collided()) report();
        runs++;
        open = 1;
        run_start = cycle;
        refused = 0;
        last_refused = -1;
        last_read = -1;
        run_end = -1;
        busy_fall = -1;
        first_accept = -1;
        first_write = -1;
        write_slice = 0;
      end else if (open) begin
        if (req_valid && req_write && req_addr[13:11] == 3'b001) begin
          if (rsp_valid && rsp_error) begin
            refused++;
            last_refused = cycle;
          end else if (first_accept < 0) begin
            first_accept = cycle;
          end
        end
        if (|pass_reads) last_read = cycle;
        if (run_done && run_end < 0) run_end = cycle + 1;
        if (busy_q && !run_busy && busy_fall < 0) busy_fall = cycle;
        if (|slice_ref_we && first_write < 0) begin
          first_write = cycle;
          for (int s = 3; s >= 0; s--) if (slice_ref_we[s]) write_slice = s;
        end
        if (run_end >= 0 && cycle >= run_end && first_write >= 0) begin
          if (collided()) report();
          open = 0;
        end
      end
      busy_q = run_busy;
    end
  end

  final if (open && collided()) report();
endmodule

bind kluang_caf collide_monitor u_collide_monitor (
  .*,
  .pass_reads ({u_slice3.ref_ren, u_slice2.ref_ren, u_slice1.ref_ren, u_slice0.ref_ren})
);
