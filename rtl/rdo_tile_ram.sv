// Two-port 64x64 tile memory built on one fakeregfile_64x64 macro.
module rdo_tile_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_mask,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        test_enable
);

  // CLOCK GATES
  logic rd_clk;
  logic wr_clk;

  rdo_macro_clock_gate u_rd_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (test_enable),
    .gated_clk   (rd_clk)
  );

  rdo_macro_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (test_enable),
    .gated_clk   (wr_clk)
  );

  fakeregfile_64x64 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_addr),
    .ren_in    (rd_en),
    .rclk      (rd_clk),
    .waddr_in  (wr_addr),
    .wen_in    (wr_en),
    .wmask_in  (wr_mask),
    .wdata_in  (wr_data),
    .wclk      (wr_clk)
  );

endmodule
