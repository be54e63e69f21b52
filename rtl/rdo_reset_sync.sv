// Reset synchronizer of two plain flops, bypassed in test mode.
module rdo_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // Sample the pin like data, so that the reset asserts and releases at an
  // edge of clk. These two flops have no reset and stay out of the chains.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    sync <= meta;
  end

  assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
