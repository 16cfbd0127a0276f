// ============================================================================
// clock_gate_probe.sv        Gated clock pulses against their enables
// ============================================================================

`timescale 1ns/1ps

package clock_gate_probe_pkg;

  string  names   [$];
  longint cycles  [$];
  longint opened  [$];
  longint missed  [$];
  longint extra   [$];
  longint unknown [$];

  function automatic int add_gate(string name);
    names.push_back(name);
    cycles.push_back(0);
    opened.push_back(0);
    missed.push_back(0);
    extra.push_back(0);
    unknown.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

// ----------------------------------------------------------------------------
// One clock gate
// ----------------------------------------------------------------------------

// Bound into every clock_gate. The enable is latched here from the wrapper's
// own ports, so a cell whose SCE or GATE pin is driven otherwise shows as a
// pulse in a closed cycle or a missing one in an open cycle.
module clock_gate_watch (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  import clock_gate_probe_pkg::*;

  int   id;
  logic latched;
  logic open_now;
  int   rises      = 0;
  bit   gated_x    = 1'b0;
  bit   known_once = 1'b0;
  bit   reported   = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    id   = add_gate(path.substr(0, path.len() - 14));
  end

  // Latch, transparent while clk is low
  always @* begin
    if (clk === 1'b0) latched = enable | test_enable;
  end

  always @(posedge clk) open_now = latched;

  // Rising edges in the cycle, a glitch included
  always @(gated_clk) begin
    if (gated_clk === 1'b1) rises++;
    if (gated_clk !== 1'b0 && gated_clk !== 1'b1) gated_x = 1'b1;
  end

  // Judged at the falling edge, when the high phase is over
  always @(negedge clk) begin : judge
    string miss;
    miss = "";
    if (open_now !== 1'b0 && open_now !== 1'b1 || gated_x) begin
      if (known_once) begin
        unknown[id]++;
        miss = gated_x ? $sformatf("gated clock unknown, enable latched as %b", open_now)
                       : $sformatf("enable latched as %b", open_now);
      end
    end else begin
      known_once = 1'b1;
      cycles[id]++;
      if (open_now && rises > 0) opened[id]++;
      if (open_now && rises == 0) begin
        missed[id]++;
        miss = "no pulse with the enable latched high";
      end else if (!open_now && rises > 0) begin
        extra[id]++;
        miss = "a pulse with the enable latched low";
      end else if (rises > 1) begin
        extra[id]++;
        miss = $sformatf("%0d pulses in one cycle", rises);
      end
    end
    if (miss != "" && !reported) begin
      reported = 1'b1;
      $error("clock_gate_probe: %s at %.1f ns: %s", names[id], $realtime, miss);
    end
    rises   = 0;
    gated_x = 1'b0;
  end

endmodule

// ----------------------------------------------------------------------------
// Every clock gate of the design
// ----------------------------------------------------------------------------

module clock_gate_probe;

  bind clock_gate clock_gate_watch u_gate_watch (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  final begin : report
    import clock_gate_probe_pkg::*;
    int     failed;
    int     never;
    longint pulses;
    failed = 0;
    never  = 0;
    pulses = 0;

    foreach (names[i]) begin
      $display("PROBE GATE %s opened %0d of %0d cycles, %0d missed, %0d extra, %0d unknown",
               names[i], opened[i], cycles[i], missed[i], extra[i], unknown[i]);
      if (missed[i] + extra[i] + unknown[i] > 0) failed++;
      if (opened[i] == 0) never++;
      pulses += opened[i];
    end

    if (names.size() == 0) begin
      $display("PROBE FAIL: no clock gate seen");
      $error("clock_gate_probe: no clock gate seen");
    end else if (failed > 0) begin
      $display("PROBE FAIL: clock gates, %0d of %0d differ from their enables", failed, names.size());
      $error("clock_gate_probe: %0d of %0d clock gates differ from their enables", failed, names.size());
    end else begin
      $display("PROBE PASS clock gates, %0d gates, %0d pulses, %0d gates never opened in this run",
               names.size(), pulses, never);
    end
  end

endmodule
