// ============================================================================
// read_register_probe.sv        SRAM read register loads against reads
// ============================================================================

`timescale 1ns/1ps

package read_register_probe_pkg;

  string  names   [$];
  longint reads   [$];
  longint loads   [$];
  longint differ  [$];
  longint cut     [$];
  bit     pending [$];

  function automatic int add_wrapper(string name);
    names.push_back(name);
    reads.push_back(0);
    loads.push_back(0);
    differ.push_back(0);
    cut.push_back(0);
    pending.push_back(1'b0);
    return names.size() - 1;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// One SRAM wrapper
// ----------------------------------------------------------------------------

// The read register must load in exactly the cycles that follow a read of
// the array. Both are taken at the clock edge, before the edge's updates.
module read_register_watch (
  input logic clk,
  input logic rst_n,
  input logic read,
  input logic load
);

  import read_register_probe_pkg::*;

  int id;
  bit reported = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    id   = add_wrapper(path.substr(0, path.len() - 14));
  end

  // A reset clears the read register, so a read just before it loads nothing
  function automatic void clear();
    if (pending[id]) cut[id]++;
    pending[id] = 1'b0;
  endfunction

  always @(negedge rst_n) clear();

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      clear();
    end else begin
      if (load === 1'b1) loads[id]++;
      if (load !== pending[id]) begin
        differ[id]++;
        if (!reported) begin
          reported = 1'b1;
          $error("read_register_probe: %s at %.1f ns: read register load %b, read one cycle earlier %b",
                 names[id], $realtime, load, pending[id]);
        end
      end
      pending[id] = read === 1'b1;
      if (read === 1'b1) reads[id]++;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Every SRAM wrapper of the design
// ----------------------------------------------------------------------------

module read_register_probe;

  bind capture_ram read_register_watch u_read_watch (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (pb_en & ~test_mode),
    .load  (read_q)
  );

  bind bin_bank read_register_watch u_read_watch (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (en & ~test_mode & ~we),
    .load  (read_q)
  );

  // A read in the last cycle of the run has no load yet, nor one that a
  // reset cut
  final begin : report
    import read_register_probe_pkg::*;
    int     failed;
    longint total;
    failed = 0;
    total  = 0;

    foreach (names[i]) begin
      $display("PROBE READS %s reads %0d loads %0d, %0d reads cut by reset, %0d cycles differ",
               names[i], reads[i], loads[i], cut[i], differ[i]);
      if (loads[i] != reads[i] - cut[i] - longint'(pending[i]) || differ[i] > 0) failed++;
      total += reads[i];
    end

    if (names.size() == 0) begin
      $display("PROBE FAIL: no SRAM wrapper seen");
      $error("read_register_probe: no SRAM wrapper seen");
    end else if (failed > 0) begin
      $display("PROBE FAIL: read registers, %0d of %0d wrappers load in other cycles than after a read",
               failed, names.size());
      $error("read_register_probe: %0d of %0d read registers load in other cycles than after a read",
             failed, names.size());
    end else begin
      $display("PROBE PASS read registers, %0d wrappers, %0d reads", names.size(), total);
    end
  end

endmodule
