// SRAM clock gate
module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // Drive the macro clock pin from a strong gate
  // The pin and its wire load the gate with about 27 fF, which a x1 gate would slow to over 300 ps of
  // transition at SS. This cell stays near 40 ps with the gate placed at the pin.
  ICGx8DC_ASAP7_75t_L gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
