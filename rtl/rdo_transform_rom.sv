// Coefficients of the 4- and 8-point DCT-II, DST-VII and DCT-VIII.
module rdo_transform_rom (
  input  logic              size8,   // 8 points when set, else 4
  input  logic [1:0]        kind,    // 0 DCT-II, 1 DST-VII, 2 DCT-VIII
  input  logic [2:0]        row,     // basis function k
  input  logic [2:0]        col,     // sample n
  output logic signed [7:0] coeff
);

  // TABLES
  localparam logic signed [7:0] DCT2_4 [16] = '{
    8'sd64,  8'sd64,  8'sd64,  8'sd64,
    8'sd83,  8'sd36, -8'sd36, -8'sd83,
    8'sd64, -8'sd64, -8'sd64,  8'sd64,
    8'sd36, -8'sd83,  8'sd83, -8'sd36
  };

  localparam logic signed [7:0] DCT2_8 [64] = '{
    8'sd64,  8'sd64,  8'sd64,  8'sd64,  8'sd64,  8'sd64,  8'sd64,  8'sd64,
    8'sd89,  8'sd75,  8'sd50,  8'sd18, -8'sd18, -8'sd50, -8'sd75, -8'sd89,
    8'sd83,  8'sd36, -8'sd36, -8'sd83, -8'sd83, -8'sd36,  8'sd36,  8'sd83,
    8'sd75, -8'sd18, -8'sd89, -8'sd50,  8'sd50,  8'sd89,  8'sd18, -8'sd75,
    8'sd64, -8'sd64, -8'sd64,  8'sd64,  8'sd64, -8'sd64, -8'sd64,  8'sd64,
    8'sd50, -8'sd89,  8'sd18,  8'sd75, -8'sd75, -8'sd18,  8'sd89, -8'sd50,
    8'sd36, -8'sd83,  8'sd83, -8'sd36, -8'sd36,  8'sd83, -8'sd83,  8'sd36,
    8'sd18, -8'sd50,  8'sd75, -8'sd89,  8'sd89, -8'sd75,  8'sd50, -8'sd18
  };

  localparam logic signed [7:0] DST7_4 [16] = '{
    8'sd29,  8'sd55,  8'sd74,  8'sd84,
    8'sd74,  8'sd74,  8'sd0,  -8'sd74,
    8'sd84, -8'sd29, -8'sd74,  8'sd55,
    8'sd55, -8'sd84,  8'sd74, -8'sd29
  };

  localparam logic signed [7:0] DST7_8 [64] = '{
    8'sd17,  8'sd32,  8'sd46,  8'sd60,  8'sd71,  8'sd78,  8'sd85,  8'sd86,
    8'sd46,  8'sd78,  8'sd86,  8'sd71,  8'sd32, -8'sd17, -8'sd60, -8'sd85,
    8'sd71,  8'sd85,  8'sd32, -8'sd46, -8'sd86, -8'sd60,  8'sd17,  8'sd78,
    8'sd85,  8'sd46, -8'sd60, -8'sd78,  8'sd17,  8'sd86,  8'sd32, -8'sd71,
    8'sd86, -8'sd17, -8'sd85,  8'sd32,  8'sd78, -8'sd46, -8'sd71,  8'sd60,
    8'sd78, -8'sd71, -8'sd17,  8'sd85, -8'sd60, -8'sd32,  8'sd86, -8'sd46,
    8'sd60, -8'sd86,  8'sd71, -8'sd17, -8'sd46,  8'sd85, -8'sd78,  8'sd32,
    8'sd32, -8'sd60,  8'sd78, -8'sd86,  8'sd85, -8'sd71,  8'sd46, -8'sd17
  };

  // LOOKUP
  // DCT-VIII is DST-VII with the samples reversed and odd rows negated.
  logic [2:0]        dst_col;
  logic signed [7:0] dst_coeff;
  logic signed [7:0] dct2_coeff;

  always_comb begin
    dst_col = col;
    if (kind == 2'd2) begin
      dst_col = size8 ? 3'd7 - col : 3'd3 - col;
    end
  end

  always_comb begin
    if (size8) begin
      dct2_coeff = DCT2_8[{row, col}];
      dst_coeff  = DST7_8[{row, dst_col}];
    end else begin
      dct2_coeff = DCT2_4[{row[1:0], col[1:0]}];
      dst_coeff  = DST7_4[{row[1:0], dst_col[1:0]}];
    end
  end

  always_comb begin
    if (kind == 2'd0) begin
      coeff = dct2_coeff;
    end else if (kind == 2'd2 && row[0]) begin
      coeff = -dst_coeff;
    end else begin
      coeff = dst_coeff;
    end
  end

endmodule
