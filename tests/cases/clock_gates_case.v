// Clock-gate check case
module clock_gates_case(clk, rst_n, test_mode, load, d, valid, phase, held, stored);
  input clk;
  input rst_n;
  input test_mode;
  input load;
  input [1:0] d;
  output valid;
  output phase;
  output [1:0] held;
  output [1:0] stored;
  wire clk_buffered;
  wire clk_inverted;
  wire gated_clk;
  wire phase_next;
  wire [1:0] held_next;

  // Valid bit with reset on the bare clock, listed
  sg13g2_dfrbpq_1 \u_unit.valid$_DFF_PP0_  (
    .Q(valid),
    .CLK(clk),
    .D(load),
    .RESET_B(rst_n)
  );

  // Phase bit on the falling edge, listed
  sg13g2_inv_1 clock_inverter (
    .Y(clk_inverted),
    .A(clk)
  );
  sg13g2_inv_1 phase_inverter (
    .Y(phase_next),
    .A(phase)
  );
  sg13g2_dfrbpq_1 \u_unit.phase$_DFF_NP0_  (
    .Q(phase),
    .CLK(clk_inverted),
    .D(phase_next),
    .RESET_B(rst_n)
  );

  // Data register on the buffered bare clock with hold multiplexers, not listed
  sg13g2_buf_1 clock_buffer (
    .X(clk_buffered),
    .A(clk)
  );
  sg13g2_mux2_1 \u_unit.hold[0]  (
    .X(held_next[0]),
    .A0(held[0]),
    .A1(d[0]),
    .S(load)
  );
  sg13g2_mux2_1 \u_unit.hold[1]  (
    .X(held_next[1]),
    .A0(held[1]),
    .A1(d[1]),
    .S(load)
  );
  sg13g2_dfrbpq_1 \u_unit.held[0]$_DFF_P_  (
    .Q(held[0]),
    .CLK(clk_buffered),
    .D(held_next[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_unit.held[1]$_DFF_P_  (
    .Q(held[1]),
    .CLK(clk_buffered),
    .D(held_next[1]),
    .RESET_B(1'b1)
  );

  // Data register behind a clock gate, listed although gated
  sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (
    .GCLK(gated_clk),
    .CLK(clk),
    .GATE(load),
    .SCE(test_mode)
  );
  sg13g2_dfrbpq_1 \u_unit.stored[0]$_DFF_P_  (
    .Q(stored[0]),
    .CLK(gated_clk),
    .D(d[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_unit.stored[1]$_DFF_P_  (
    .Q(stored[1]),
    .CLK(gated_clk),
    .D(d[1]),
    .RESET_B(1'b1)
  );
endmodule
