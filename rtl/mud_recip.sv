// Reciprocal by table seed and two Newton steps.
module mud_recip #(
    parameter int TAG_WIDTH = 8
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 in_valid,
    input  logic [63:0]          in_x,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [22:0]          out_mant,
    output logic [5:0]           out_exp,
    output logic                 out_zero,
    output logic [TAG_WIDTH-1:0] out_tag
);

  // SEED TABLE
  // Entry i is 2^17 / (257 + 2i) rounded half to even, 257 to 510. Bit 8 is
  // always set and is not stored.
  function automatic logic [1023:0] seed_table();
    logic [1023:0] values;
    for (int index = 0; index < 128; index++) begin
      int denominator;
      int quotient;
      int remainder;
      denominator = 257 + 2 * index;
      quotient = (1 << 17) / denominator;
      remainder = (1 << 17) % denominator;
      if (2 * remainder > denominator || (2 * remainder == denominator && quotient % 2 == 1)) begin
        quotient = quotient + 1;
      end
      values[8*index+:8] = 8'(quotient - 256);
    end
    return values;
  endfunction

  localparam logic [1023:0] SEED_TABLE = seed_table();

  // CARRY-SAVE HELPERS
  // A product is formed as rows of partial products, 46 bits each and packed
  // into one vector, and 3:2 compressors reduce them level by level. Every
  // level takes the rows in groups of three in order, so rows left at zero
  // stay at the end and vanish in synthesis. Each call runs just the levels
  // its row count needs. Rows are taken modulo 2^46.
  localparam int ROWS = 24;
  localparam int WIDTH = 46;

  function automatic logic [ROWS*WIDTH-1:0] compress(logic [ROWS*WIDTH-1:0] rows, int levels);
    logic [ROWS*WIDTH-1:0] level;
    logic [ROWS*WIDTH-1:0] next;
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    level = rows;
    for (int step = 0; step < levels; step++) begin
      next = '0;
      for (int group = 0; group < ROWS / 3; group++) begin
        x = level[WIDTH*(3*group)+:WIDTH];
        y = level[WIDTH*(3*group+1)+:WIDTH];
        z = level[WIDTH*(3*group+2)+:WIDTH];
        next[WIDTH*(2*group)+:WIDTH] = x ^ y ^ z;
        next[WIDTH*(2*group+1)+:WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      level = next;
    end
    return level;
  endfunction

  localparam int PAIR = 2 * WIDTH;
  localparam int QUAD = 4 * WIDTH;

  function automatic logic [PAIR-1:0] carry_save(logic [ROWS*WIDTH-1:0] rows, int levels);
    return PAIR'(compress(rows, levels));
  endfunction

  // A negated row -(m << i) is written as the complement of m in its own bits.
  // The ones of the complement outside those bits and the +1 of each row
  // together come to minus the sum of the row masks.
  function automatic logic [WIDTH-1:0] negation_constant(int count, int width);
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < count; i++) begin
      total = total - ((WIDTH'(1) << (width + i)) - (WIDTH'(1) << i));
    end
    return total;
  endfunction

  // VALID PIPELINE
  logic [7:1] valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[6:1], in_valid};
      out_valid <= valid[7];
    end
  end

  // INPUT
  // Held while idle, so the stages behind it see no toggles.
  logic [63:0] input_x;
  logic [TAG_WIDTH-1:0] input_tag;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_x <= in_x;
      input_tag <= in_tag;
    end
  end

  // NORMALIZE
  // Shifting out leading zero groups gives the leading-zero count bit by bit.
  // Each step keeps only the bits that can still reach the 24-bit mantissa.
  // x = 0 counts 63 and leaves a zero fraction, the same as x = 1.
  logic [5:0] zeros;
  logic [63:9] step5;
  logic [63:25] step4;
  logic [63:33] step3;
  logic [63:37] step2;
  logic [63:39] step1;
  logic [22:0] normalized;

  assign zeros[5] = input_x[63:32] == '0;
  assign step5 = zeros[5] ? {input_x[31:0], 23'b0} : input_x[63:9];
  assign zeros[4] = step5[63:48] == '0;
  assign step4 = zeros[4] ? step5[47:9] : step5[63:25];
  assign zeros[3] = step4[63:56] == '0;
  assign step3 = zeros[3] ? step4[55:25] : step4[63:33];
  assign zeros[2] = step3[63:60] == '0;
  assign step2 = zeros[2] ? step3[59:33] : step3[63:37];
  assign zeros[1] = step2[63:62] == '0;
  assign step1 = zeros[1] ? step2[61:37] : step2[63:39];
  assign zeros[0] = !step1[63];
  assign normalized = zeros[0] ? step1[61:39] : step1[62:40];

  logic [22:0] fraction [2:5];
  logic [5:0] exponent [2:7];
  logic zero [2:7];
  logic [TAG_WIDTH-1:0] tag [2:7];

  always_ff @(posedge clk) begin
    fraction[2] <= normalized;
    exponent[2] <= ~zeros;
    zero[2] <= input_x == '0;
    tag[2] <= input_tag;
    for (int stage = 3; stage <= 5; stage++) begin
      fraction[stage] <= fraction[stage-1];
    end
    for (int stage = 3; stage <= 7; stage++) begin
      exponent[stage] <= exponent[stage-1];
      zero[stage] <= zero[stage-1];
      tag[stage] <= tag[stage-1];
    end
    out_exp <= exponent[7];
    out_zero <= zero[7];
    out_tag <= tag[7];
  end

  // SEED AND FIRST PRODUCT
  // e1 = (2^33 - f y0) >> 16 stays within 2^16 - 299 .. 2^16 + 298 for every
  // fraction f, so only its offset from 2^16 is formed, from -(f y0) modulo
  // 2^26 with the negation folded into the rows.
  localparam logic [WIDTH-1:0] FIRST_CONSTANT = negation_constant(9, 24);

  logic [23:0] mantissa2;
  logic [8:0] seed;
  logic [23:0] first_terms [9];
  logic [ROWS*WIDTH-1:0] first_rows;

  assign mantissa2 = {1'b1, fraction[2]};
  assign seed = {1'b1, SEED_TABLE[8*fraction[2][22:16]+:8]};

  always_comb begin
    first_rows = '0;
    for (int i = 0; i < 9; i++) begin
      first_terms[i] = ~(mantissa2 & {24{seed[i]}});
      first_rows[WIDTH*i+:WIDTH] = WIDTH'(first_terms[i]) << i;
    end
    first_rows[WIDTH*9+:WIDTH] = FIRST_CONSTANT;
  end

  logic [25:0] first_tree_sum;
  logic [25:0] first_tree_carry;
  logic [19:0] first_sum_unused;
  logic [19:0] first_carry_unused;
  logic [25:0] first_sum;
  logic [25:0] first_carry;
  logic [8:0] seed3;

  assign {first_carry_unused, first_tree_carry, first_sum_unused, first_tree_sum} = carry_save(first_rows, 5);

  always_ff @(posedge clk) begin
    first_sum <= first_tree_sum;
    first_carry <= first_tree_carry;
    seed3 <= seed;
  end

  // FIRST STEP ERROR AND ESTIMATE
  // y1 = y0 (2^16 + correction1) is below 2^25 for every fraction, and
  // y1q = y1 >> 5 lies within 2^19 - 8 .. 2^20 - 16. The rows of y1 go
  // through three levels here and the other two in the next stage.
  localparam logic [WIDTH-1:0] ESTIMATE_CONSTANT = negation_constant(1, 9) << 9;

  logic [25:0] first_error;
  logic [9:0] correction1;
  logic [8:0] estimate_term;
  logic [ROWS*WIDTH-1:0] estimate_rows;
  logic [QUAD-1:0] estimate_level;

  assign first_error = first_sum + first_carry;
  assign correction1 = 10'(first_error >> 16);
  assign estimate_term = ~(seed3 & {9{correction1[9]}});

  always_comb begin
    estimate_rows = '0;
    for (int i = 0; i < 9; i++) begin
      estimate_rows[WIDTH*i+:WIDTH] = WIDTH'(seed3 & {9{correction1[i]}}) << i;
    end
    estimate_rows[WIDTH*9+:WIDTH] = WIDTH'(estimate_term) << 9;
    estimate_rows[WIDTH*10+:WIDTH] = WIDTH'(seed3) << 16;
    estimate_rows[WIDTH*11+:WIDTH] = ESTIMATE_CONSTANT;
  end

  assign estimate_level = QUAD'(compress(estimate_rows, 3));

  logic [24:0] estimate_part [4];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      estimate_part[row] <= 25'(estimate_level[WIDTH*row+:WIDTH]);
    end
  end

  logic [ROWS*WIDTH-1:0] estimate_rest;
  logic [24:0] estimate_tree_sum;
  logic [24:0] estimate_tree_carry;
  logic [20:0] estimate_sum_unused;
  logic [20:0] estimate_carry_unused;
  logic [24:0] first_estimate;
  logic [19:0] estimate [5:6];

  always_comb begin
    estimate_rest = '0;
    for (int row = 0; row < 4; row++) begin
      estimate_rest[WIDTH*row+:WIDTH] = WIDTH'(estimate_part[row]);
    end
  end

  assign {estimate_carry_unused, estimate_tree_carry, estimate_sum_unused, estimate_tree_sum} = carry_save(estimate_rest, 2);
  assign first_estimate = estimate_tree_sum + estimate_tree_carry;

  always_ff @(posedge clk) begin
    estimate[5] <= 20'(first_estimate >> 5);
    estimate[6] <= estimate[5];
  end

  // SECOND PRODUCT
  // 2^43 - f y1q lies in 2^11 .. 2^29 for every fraction, so -(f y1q) is
  // needed only modulo 2^29.
  localparam logic [WIDTH-1:0] SECOND_CONSTANT = negation_constant(20, 24);

  logic [23:0] mantissa5;
  logic [23:0] second_terms [20];
  logic [ROWS*WIDTH-1:0] second_rows;

  assign mantissa5 = {1'b1, fraction[5]};

  always_comb begin
    second_rows = '0;
    for (int i = 0; i < 20; i++) begin
      second_terms[i] = ~(mantissa5 & {24{estimate[5][i]}});
      second_rows[WIDTH*i+:WIDTH] = WIDTH'(second_terms[i]) << i;
    end
    second_rows[WIDTH*20+:WIDTH] = SECOND_CONSTANT;
  end

  logic [28:0] second_tree_sum;
  logic [28:0] second_tree_carry;
  logic [16:0] second_sum_unused;
  logic [16:0] second_carry_unused;
  logic [28:0] second_sum;
  logic [28:0] second_carry;

  assign {second_carry_unused, second_tree_carry, second_sum_unused, second_tree_sum} = carry_save(second_rows, 7);

  always_ff @(posedge clk) begin
    second_sum <= second_tree_sum;
    second_carry <= second_tree_carry;
  end

  // SECOND STEP ESTIMATE
  // e2 = (2^44 - f y1q) >> 18 = 2^25 + correction2 with correction2 in
  // 0 .. 1234, so y2 = (y1q << 25) + y1q correction2, and adding 2^22 rounds
  // half up. The rows go through three levels here and the other two in the
  // next stage.
  logic [28:0] second_error;
  logic [10:0] correction2;
  logic [ROWS*WIDTH-1:0] final_rows;
  logic [QUAD-1:0] final_level;

  assign second_error = second_sum + second_carry;
  assign correction2 = 11'(second_error >> 18);

  always_comb begin
    final_rows = '0;
    for (int i = 0; i < 11; i++) begin
      final_rows[WIDTH*i+:WIDTH] = WIDTH'(estimate[6] & {20{correction2[i]}}) << i;
    end
    final_rows[WIDTH*11+:WIDTH] = (WIDTH'(estimate[6]) << 25) | (WIDTH'(1) << 22);
  end

  assign final_level = QUAD'(compress(final_rows, 3));

  logic [QUAD-1:0] final_part;

  always_ff @(posedge clk) begin
    final_part <= final_level;
  end

  // ROUND
  // A tie clears the odd bit that rounding half up gave. The result stays
  // within 2^21 .. 2^22 for every fraction, so the clamp of the reference
  // never acts and is left out.
  logic [ROWS*WIDTH-1:0] final_rest;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;
  logic [WIDTH-1:0] rounded;
  logic tie;

  always_comb begin
    final_rest = '0;
    final_rest[QUAD-1:0] = final_part;
  end

  assign {final_carry, final_sum} = carry_save(final_rest, 2);
  assign rounded = final_sum + final_carry;
  assign tie = rounded[22:0] == '0;

  always_ff @(posedge clk) begin
    out_mant <= {rounded[45:24], rounded[23] & !tie};
  end

endmodule
