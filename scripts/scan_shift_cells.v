// Flip-flop models with clock-to-Q delay

// The kit's flip-flops switch Q in the same time step as the clock edge, so
// a flip-flop behind more clock-tree buffers than its neighbour takes the
// neighbour's new value. These copies keep the kit's own primitives and add
// only the delay on Q. The simulation scripts rename the netlist's
// flip-flops to them.

`timescale 1ns/10ps

module sg13g2_sdfrbpq_1_delayed (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg notifier;
  wire data, reset, state;

  ihp_mux2 (data, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, reset, 1'b0);
  buf #0.2 (Q, state);
endmodule

module sg13g2_dfrbpq_1_delayed (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg notifier;
  wire reset, state;

  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, D, reset, 1'b0);
  buf #0.2 (Q, state);
endmodule
