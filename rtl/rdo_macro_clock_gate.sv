// Clock gate of one SRAM clock pin, on the kit's integrated clock gating cell.
module rdo_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The SRAM keeps the same enable on its own pin, so it is accessed at
  // the same edges as without the gate. The x4 cell drives its 25 fF pin.
  ICGx4_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
