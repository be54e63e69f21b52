// LFNST kernel memory on one fakeram_256x128 macro, with 32-bit part loads.
module rdo_kernel_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,
  input  logic         load_en,
  input  logic [9:0]   load_addr,
  input  logic [31:0]  load_data,
  input  logic         test_enable
);

  logic         merge_valid;  // second cycle of a part load
  logic [7:0]   merge_addr;
  logic [1:0]   merge_part;
  logic [31:0]  merge_data;
  logic [127:0] merged_word;
  logic         macro_en;
  logic         macro_we;
  logic [7:0]   macro_addr;

  // PART LOAD
  // A load reads its word first and writes the merged word in the next
  // cycle. Loads arrive only while the lane is idle, so a read that meets
  // one is dropped and rd_data may change under a load. merge_valid has no
  // reset, so that a part written just after the lane's reset is merged.
  always_ff @(posedge clk) begin
    merge_valid <= load_en;
  end

  always_ff @(posedge clk) begin
    if (load_en) begin
      merge_addr <= load_addr[9:2];
      merge_part <= load_addr[1:0];
      merge_data <= load_data;
    end
  end

  always_comb begin
    merged_word = rd_data;
    // Use a loop of constant selects. The netlist that the mutation check
    // simulates turns a write at a variable base into a select at a negative
    // offset, which a Verilator model reads as zero.
    for (int part = 0; part < 4; part++) begin
      if (merge_part == 2'(part)) begin
        merged_word[32*part +: 32] = merge_data;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  // Start the checks after eight cycles of reset, because a gate-level run
  // of the level above starts every flop at random, the reset synchronizers
  // too, and a shorter low can come from that. The initial value of
  // reset_cycles is applied after that start.
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_on;

  always_ff @(posedge clk) begin
    if (!checks_on) begin
      reset_cycles <= rst_n ? 4'd0 : reset_cycles + 4'd1;
    end
  end

  assign checks_on = reset_cycles == 4'd8;

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(merge_valid && load_en));
    end
  end
`endif

  // MACRO PORT
  assign macro_en   = merge_valid | load_en | rd_en;
  assign macro_we   = merge_valid;
  assign macro_addr = merge_valid ? merge_addr : (load_en ? load_addr[9:2] : rd_addr);

  // CLOCK GATE
  logic macro_clk;

  rdo_macro_clock_gate u_gate (
    .clk         (clk),
    .enable      (macro_en),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rd_data),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (merged_word),
    .clk     (macro_clk),
    .ce_in   (macro_en)
  );

endmodule
