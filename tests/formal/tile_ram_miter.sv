// Miter of the gated tile memory against its ungated reference.
module tile_ram_miter (
  input logic        clk,
  input logic        wr_en,
  input logic [5:0]  wr_addr,
  input logic [63:0] wr_mask,
  input logic [63:0] wr_data,
  input logic        rd_en,
  input logic [5:0]  rd_addr,
  input logic        test_enable
);

  logic [63:0] gated_rd_data;
  logic [63:0] reference_rd_data;

  rdo_tile_ram gated (
    .clk         (clk),
    .wr_en       (wr_en),
    .wr_addr     (wr_addr),
    .wr_mask     (wr_mask),
    .wr_data     (wr_data),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (gated_rd_data),
    .test_enable (test_enable)
  );

  rdo_tile_ram_ungated reference (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_mask (wr_mask),
    .wr_data (wr_data),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (reference_rd_data)
  );

  // CHECKED WORD
  // A register with no reset that only reloads itself, so the solver picks
  // the word once per trace and the proof covers every word.
  logic [5:0] word;

  always_ff @(posedge clk) begin
    word <= word;
  end

  // READ WORD
  // The word that an edge reads was equal before the edge. Every word is
  // asserted equal below, so this repeats that assertion one step back and
  // cannot hide the first difference.
  logic started = 1'b0;
  logic read_word_equal = 1'b1;

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    read_word_equal <= gated.u_macro.mem[rd_addr] == reference.u_macro.mem[rd_addr];
  end

  always_comb begin
    assume (read_word_equal);
  end

  // START STATE
  always_comb begin
    if (!started) begin
      assume (gated.u_macro.mem[word] == reference.u_macro.mem[word]);
      assume (gated_rd_data == reference_rd_data);
    end
  end

  // EQUAL OUTPUT AND CONTENTS
  always_comb begin
    assert (gated_rd_data == reference_rd_data);
    assert (gated.u_macro.mem[word] == reference.u_macro.mem[word]);
  end

endmodule
