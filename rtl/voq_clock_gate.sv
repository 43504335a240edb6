// Clock gate wrapper

module voq_clock_gate #(
  parameter bit RESET_ON = 1'b1
) (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_enable,
  output logic gclk
);

  logic gate_enable;

  // Open the gate during reset so that every gated flop sees its synchronous reset
  assign gate_enable = enable | (RESET_ON & rst);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
