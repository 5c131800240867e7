module pd_mul (
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic [31:0]        sum,
  output logic [31:0]        carry
);

  // signed partial products, with the sign terms inverted and their
  // correction (2^16 + 2^31) as one more row
  logic [31:0] row [17];

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      row[j] = '0;
      for (int i = 0; i < 16; i++) begin
        row[j][i + j] = (a[i] & b[j]) ^ ((i == 15) != (j == 15));
      end
    end
    row[16] = 32'h8001_0000;
  end

  // carry-save tree, 17 rows to 2 in six levels
  logic [31:0] level1 [12];
  logic [31:0] level2 [8];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];
  logic [31:0] level5 [3];

  function automatic logic [63:0] compress(logic [31:0] x, logic [31:0] y, logic [31:0] z);
    logic [31:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {x ^ y ^ z, majority << 1};
  endfunction

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      {level1[2 * k], level1[2 * k + 1]} = compress(row[3 * k], row[3 * k + 1], row[3 * k + 2]);
    end
    level1[10] = row[15];
    level1[11] = row[16];

    for (int k = 0; k < 4; k++) begin
      {level2[2 * k], level2[2 * k + 1]} = compress(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end

    for (int k = 0; k < 2; k++) begin
      {level3[2 * k], level3[2 * k + 1]} = compress(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int k = 0; k < 2; k++) begin
      {level4[2 * k], level4[2 * k + 1]} = compress(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
    end

    {level5[0], level5[1]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {sum, carry} = compress(level5[0], level5[1], level5[2]);
  end

endmodule
