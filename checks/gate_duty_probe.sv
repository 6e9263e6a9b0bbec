// Clock gate duty probe

module gate_duty_probe (
  input clk,
  input enable,
  input test_enable,
  input gated_clk
);

  longint cycles = 0;
  longint enabled_cycles = 0;
  longint gated_edges = 0;
  longint unknown_edges = 0;
  longint startup_edges = 0;
  logic   settled = 1'b0;
  logic   clock_before = 1'bx;
  logic   gated_before = 1'bx;

  // Count the clock's rising edges and the enable at each
  // Only 0 to 1 counts as an edge. The cell's latch closes at the rising
  // edge, so enable is read there, before that edge's register updates reach
  // it, and an unknown enable counts as closed. The gate has settled once its
  // latch closes on a known value, which is set for the next edge only, since
  // this edge's gated event may come after this block.
  always @(clk) begin
    if (clock_before === 1'b0 && clk === 1'b1) begin
      cycles++;
      if (enable === 1'b1)
        enabled_cycles++;
      if ((enable | test_enable) === 1'b0 || (enable | test_enable) === 1'b1)
        settled <= 1'b1;
    end
    clock_before = clk;
  end

  // Count the edges that the gate passes
  // A rise into or out of an unknown value would also clock a register, so it
  // is counted apart and never as a gated edge. Before the gate has settled,
  // while the resets have not yet reached its enable, such rises count as
  // start-up edges.
  always @(gated_clk) begin
    if (gated_before === 1'b0 && gated_clk === 1'b1)
      gated_edges++;
    else if ((gated_before === 1'b0 && gated_clk !== 1'b1) || (gated_before !== 1'b0 && gated_clk === 1'b1)) begin
      if (settled)
        unknown_edges++;
      else
        startup_edges++;
    end
    gated_before = gated_clk;
  end

  // Report the counts as the simulation ends
  final
    $display("GATE_DUTY %m cycles %0d enabled %0d gated %0d unknown %0d startup %0d",
             cycles, enabled_cycles, gated_edges, unknown_edges, startup_edges);

endmodule

bind clock_gate gate_duty_probe duty_probe (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
