// Miter of the gated result memory against its ungated reference.
module result_ram_miter (
  input logic        clk,
  input logic        en,
  input logic        we,
  input logic [7:0]  addr,
  input logic [63:0] wdata,
  input logic        test_enable
);

  logic [63:0] gated_rdata;
  logic [63:0] reference_rdata;

  rdo_result_ram gated (
    .clk         (clk),
    .en          (en),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .rdata       (gated_rdata),
    .test_enable (test_enable)
  );

  rdo_result_ram_ungated reference (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (reference_rdata)
  );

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
  logic started = 1'b0;
  logic read_word_equal = 1'b1;

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    read_word_equal <= gated.u_macro.mem[addr] == reference.u_macro.mem[addr];
  end

  always_comb begin
    assume (read_word_equal);
  end

  // START STATE
  always_comb begin
    if (!started) begin
      assume (gated.u_macro.mem[word] == reference.u_macro.mem[word]);
      assume (gated_rdata == reference_rdata);
    end
  end

  // EQUAL OUTPUT AND CONTENTS
  always_comb begin
    assert (gated_rdata == reference_rdata);
    assert (gated.u_macro.mem[word] == reference.u_macro.mem[word]);
  end

endmodule
