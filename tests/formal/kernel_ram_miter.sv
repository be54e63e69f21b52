// Miter of the gated kernel memory against its ungated reference.
module kernel_ram_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        rd_en,
  input logic [7:0]  rd_addr,
  input logic        load_en,
  input logic [9:0]  load_addr,
  input logic [31:0] load_data,
  input logic        test_enable
);

  logic [127:0] gated_rd_data;
  logic [127:0] reference_rd_data;

  rdo_kernel_ram gated (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_data     (gated_rd_data),
    .load_en     (load_en),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .test_enable (test_enable)
  );

  rdo_kernel_ram_ungated reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (reference_rd_data),
    .load_en   (load_en),
    .load_addr (load_addr),
    .load_data (load_data)
  );

  // PART LOAD STATE
  logic merge_equal;

  assign merge_equal = gated.merge_valid == reference.merge_valid
                    && gated.merge_addr == reference.merge_addr
                    && gated.merge_part == reference.merge_part
                    && gated.merge_data == reference.merge_data;

  // CHECKED WORD
  // A register with no reset that only reloads itself, so the solver picks
  // the word once per trace and the proof covers every word.
  logic [7:0] word;

  always_ff @(posedge clk) begin
    word <= word;
  end

  // READ WORD
  // The word that an edge reads was equal before the edge. Every word is
  // asserted equal below, so this repeats that assertion one step back and
  // cannot hide the first difference.
  logic       started = 1'b0;
  logic       read_word_equal = 1'b1;
  logic [7:0] read_addr;

  assign read_addr = reference.macro_addr;

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    read_word_equal <= gated.u_macro.mem[read_addr] == reference.u_macro.mem[read_addr];
  end

  always_comb begin
    assume (read_word_equal);
  end

  // START STATE
  always_comb begin
    if (!started) begin
      assume (gated.u_macro.mem[word] == reference.u_macro.mem[word]);
      assume (gated_rd_data == reference_rd_data);
      assume (merge_equal);
    end
  end

  // EQUAL OUTPUT, PART LOAD AND CONTENTS
  always_comb begin
    assert (gated_rd_data == reference_rd_data);
    assert (merge_equal);
    assert (gated.u_macro.mem[word] == reference.u_macro.mem[word]);
  end

endmodule
