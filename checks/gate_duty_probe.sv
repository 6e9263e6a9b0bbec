// Clock gate duty probe

module gate_duty_probe (
  input clk,
  input enable
);

  longint cycles = 0;
  longint enabled_cycles = 0;

  // Count every edge and the edges that the gate passes
  // The cell's latch closes at the rising edge, so enable is read there,
  // before that edge's register updates reach it. An unknown enable counts
  // as closed.
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1)
      enabled_cycles <= enabled_cycles + 1;
  end

  // Report the counts as the simulation ends
  final
    $display("GATE_DUTY %m cycles %0d enabled %0d", cycles, enabled_cycles);

endmodule

bind clock_gate gate_duty_probe duty_probe (
  .clk    (clk),
  .enable (enable)
);
