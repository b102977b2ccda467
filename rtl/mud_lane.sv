// Complex multiply-accumulate lane with product shift and rounded result.
module mud_lane #(
    parameter int TAG_WIDTH = 8
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        in_valid,
    input  logic                        in_first,
    input  logic                        in_last,
    input  logic                        in_load,
    input  logic                        in_subtract,
    input  logic [5:0]                  in_shift,
    input  logic signed [23:0]          in_a_re,
    input  logic signed [23:0]          in_a_im,
    input  logic signed [23:0]          in_b_re,
    input  logic signed [23:0]          in_b_im,
    input  logic signed [23:0]          in_addend_re,
    input  logic signed [23:0]          in_addend_im,
    input  logic [TAG_WIDTH-1:0]        in_tag,
    output logic                        out_valid,
    output logic signed [39:0]          out_acc_re,
    output logic signed [39:0]          out_acc_im,
    output logic signed [23:0]          out_round_re,
    output logic signed [23:0]          out_round_im,
    output logic                        out_saturated,
    output logic [TAG_WIDTH-1:0]        out_tag
);

  // VALID PIPELINE
  logic operand_valid;
  logic partial_valid;
  logic term_valid;
  logic sum_valid;
  logic sum_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      term_valid <= partial_valid;
      sum_valid <= term_valid;
      out_valid <= sum_valid & sum_last;
    end
  end

  // BOOTH DIGITS
  // B is recoded at the input into radix-4 digits -2 b[2i+1] + b[2i] + b[2i-1],
  // each held as negative, one and two.
  logic [24:0] b_re_extended;
  logic [24:0] b_im_extended;
  logic [11:0] negative_re;
  logic [11:0] one_re;
  logic [11:0] two_re;
  logic [11:0] negative_im;
  logic [11:0] one_im;
  logic [11:0] two_im;

  assign b_re_extended = {in_b_re, 1'b0};
  assign b_im_extended = {in_b_im, 1'b0};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      negative_re[i] = b_re_extended[2*i+2];
      one_re[i] = b_re_extended[2*i+1] ^ b_re_extended[2*i];
      two_re[i] = (b_re_extended[2*i+2] ^ b_re_extended[2*i+1]) & !one_re[i];
      negative_im[i] = b_im_extended[2*i+2];
      one_im[i] = b_im_extended[2*i+1] ^ b_im_extended[2*i];
      two_im[i] = (b_im_extended[2*i+2] ^ b_im_extended[2*i+1]) & !one_im[i];
    end
  end

  // OPERAND STAGE
  // Held while idle, so the stages behind it see no toggles.
  logic signed [23:0] operand_a_re;
  logic signed [23:0] operand_a_im;
  logic [11:0] operand_negative_re;
  logic [11:0] operand_one_re;
  logic [11:0] operand_two_re;
  logic [11:0] operand_negative_im;
  logic [11:0] operand_one_im;
  logic [11:0] operand_two_im;
  logic signed [23:0] operand_addend_re;
  logic signed [23:0] operand_addend_im;
  logic [5:0] operand_shift;
  logic operand_first;
  logic operand_last;
  logic operand_load;
  logic operand_subtract;
  logic [TAG_WIDTH-1:0] operand_tag;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_a_re <= in_a_re;
      operand_a_im <= in_a_im;
      operand_negative_re <= negative_re;
      operand_one_re <= one_re;
      operand_two_re <= two_re;
      operand_negative_im <= negative_im;
      operand_one_im <= one_im;
      operand_two_im <= two_im;
      operand_addend_re <= in_addend_re;
      operand_addend_im <= in_addend_im;
      operand_shift <= in_shift;
      operand_first <= in_first;
      operand_last <= in_last;
      operand_load <= in_load;
      operand_subtract <= in_subtract;
      operand_tag <= in_tag;
    end
  end

  // PARTIAL PRODUCTS
  // A * conj(B) = (Ar Br + Ai Bi) + j (Ai Br - Ar Bi). Each component is the sum
  // of 24 Booth rows, and -Ar Bi uses the digits of Bi negated, which is exact
  // also for Bi = -2^23. A row d A is kept as 25 bits x with d A = x + negative.
  // Its sign bit is inverted, and the 2^24 this adds is taken back by the
  // constant row, which also holds the first product's negative bits.
  localparam int ROWS = 27;
  localparam int WIDTH = 49;
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = -(WIDTH'(24'h555555) << 25);

  function automatic logic [WIDTH-1:0] booth_row(logic [23:0] a, logic negative, logic one, logic two, int position);
    logic [24:0] magnitude;
    logic [24:0] bits;
    magnitude = one ? {a[23], a} : (two ? {a, 1'b0} : 25'b0);
    bits = magnitude ^ {25{negative}};
    return WIDTH'({!bits[24], bits[23:0]}) << (2 * position);
  endfunction

  logic [ROWS*WIDTH-1:0] leaves_re;
  logic [ROWS*WIDTH-1:0] leaves_im;
  logic [WIDTH-1:0] first_negatives;
  logic [WIDTH-1:0] second_negatives_re;
  logic [WIDTH-1:0] second_negatives_im;

  always_comb begin
    leaves_re = '0;
    leaves_im = '0;
    first_negatives = '0;
    second_negatives_re = '0;
    second_negatives_im = '0;
    for (int i = 0; i < 12; i++) begin
      leaves_re[WIDTH*i+:WIDTH] = booth_row(operand_a_re, operand_negative_re[i], operand_one_re[i],
                                            operand_two_re[i], i);
      leaves_re[WIDTH*(12+i)+:WIDTH] = booth_row(operand_a_im, operand_negative_im[i], operand_one_im[i],
                                                 operand_two_im[i], i);
      leaves_im[WIDTH*i+:WIDTH] = booth_row(operand_a_im, operand_negative_re[i], operand_one_re[i],
                                            operand_two_re[i], i);
      leaves_im[WIDTH*(12+i)+:WIDTH] = booth_row(operand_a_re, !operand_negative_im[i], operand_one_im[i],
                                                 operand_two_im[i], i);
      first_negatives[2*i] = operand_negative_re[i];
      second_negatives_re[2*i] = operand_negative_im[i];
      second_negatives_im[2*i] = !operand_negative_im[i];
    end
    leaves_re[WIDTH*24+:WIDTH] = SIGN_CONSTANT | first_negatives;
    leaves_re[WIDTH*25+:WIDTH] = second_negatives_re;
    leaves_im[WIDTH*24+:WIDTH] = SIGN_CONSTANT | first_negatives;
    leaves_im[WIDTH*25+:WIDTH] = second_negatives_im;
  end

  // CARRY-SAVE TREE
  // Seven levels of 3:2 compressors take the 26 rows to a sum and a carry row,
  // which are registered, so the carry-propagate add gets a stage of its own.
  // Every level takes the rows in groups of three in order, so the unused
  // last row stays zero and vanishes in synthesis.
  function automatic logic [2*WIDTH-1:0] carry_save(logic [ROWS*WIDTH-1:0] rows);
    logic [ROWS*WIDTH-1:0] level;
    logic [ROWS*WIDTH-1:0] next;
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    level = rows;
    for (int step = 0; step < 7; step++) begin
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
    return (2 * WIDTH)'(level);
  endfunction

  logic [WIDTH-1:0] tree_sum_re;
  logic [WIDTH-1:0] tree_carry_re;
  logic [WIDTH-1:0] tree_sum_im;
  logic [WIDTH-1:0] tree_carry_im;

  assign {tree_carry_re, tree_sum_re} = carry_save(leaves_re);
  assign {tree_carry_im, tree_sum_im} = carry_save(leaves_im);

  logic [WIDTH-1:0] partial_sum_re;
  logic [WIDTH-1:0] partial_carry_re;
  logic [WIDTH-1:0] partial_sum_im;
  logic [WIDTH-1:0] partial_carry_im;
  logic [5:0] partial_shift;
  logic signed [23:0] partial_addend_re;
  logic signed [23:0] partial_addend_im;
  logic partial_first;
  logic partial_last;
  logic partial_load;
  logic partial_subtract;
  logic [TAG_WIDTH-1:0] partial_tag;

  always_ff @(posedge clk) begin
    partial_sum_re <= tree_sum_re;
    partial_carry_re <= tree_carry_re;
    partial_sum_im <= tree_sum_im;
    partial_carry_im <= tree_carry_im;
    partial_addend_re <= operand_addend_re;
    partial_addend_im <= operand_addend_im;
    partial_shift <= operand_shift;
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_load <= operand_load;
    partial_subtract <= operand_subtract;
    partial_tag <= operand_tag;
  end

  // PRODUCT AND COARSE SHIFT
  // The real part reaches +2^47 when all four operands are -2^23, so the
  // product is kept in 49 bits. The shift is split into a multiple of 8 here
  // and the remainder before the accumulate. A subtracted term is inverted
  // here and completed by the carry-in of the accumulator.
  logic signed [48:0] product_re;
  logic signed [48:0] product_im;

  logic signed [48:0] product_shifted_re;
  logic signed [48:0] product_shifted_im;

  assign product_re = partial_sum_re + partial_carry_re;
  assign product_im = partial_sum_im + partial_carry_im;
  assign product_shifted_re = product_re >>> {partial_shift[5:3], 3'b0};
  assign product_shifted_im = product_im >>> {partial_shift[5:3], 3'b0};

  logic signed [48:0] coarse_re;
  logic signed [48:0] coarse_im;
  logic [2:0] coarse_shift;
  logic signed [23:0] term_addend_re;
  logic signed [23:0] term_addend_im;
  logic term_first;
  logic term_last;
  logic term_load;
  logic term_subtract;
  logic [TAG_WIDTH-1:0] term_tag;

  always_ff @(posedge clk) begin
    coarse_re <= product_shifted_re ^ {49{partial_subtract}};
    coarse_im <= product_shifted_im ^ {49{partial_subtract}};
    coarse_shift <= partial_shift[2:0];
    term_addend_re <= partial_addend_re;
    term_addend_im <= partial_addend_im;
    term_first <= partial_first;
    term_last <= partial_last;
    term_load <= partial_load;
    term_subtract <= partial_subtract;
    term_tag <= partial_tag;
  end

  // FINE SHIFT
  logic signed [39:0] term_re;
  logic signed [39:0] term_im;

  assign term_re = 40'(coarse_re >>> coarse_shift);
  assign term_im = 40'(coarse_im >>> coarse_shift);

  // ACCUMULATE
  logic signed [39:0] acc_re;
  logic signed [39:0] acc_im;
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;
  logic signed [39:0] next_re;
  logic signed [39:0] next_im;
  logic [TAG_WIDTH-1:0] sum_tag;

  always_comb begin
    if (!term_first) begin
      base_re = acc_re;
      base_im = acc_im;
    end else if (term_load) begin
      base_re = {term_addend_re, 16'b0};
      base_im = {term_addend_im, 16'b0};
    end else begin
      base_re = '0;
      base_im = '0;
    end
  end

  // The extra low bit carries term_subtract into a single two-operand adder.
  assign next_re = 40'(({base_re, 1'b1} + {term_re, term_subtract}) >> 1);
  assign next_im = 40'(({base_im, 1'b1} + {term_im, term_subtract}) >> 1);

  always_ff @(posedge clk) begin
    if (term_valid) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= term_last;
    sum_tag <= term_tag;
  end

  // ROUND AND SATURATE
  // Rounding acc / 2^16 half to even can only overflow upwards, from
  // 2^23 - 1 to 2^23.
  logic round_up_re;
  logic round_up_im;
  logic saturated_re;
  logic saturated_im;
  logic signed [23:0] rounded_re;
  logic signed [23:0] rounded_im;

  assign round_up_re = acc_re[15] & (acc_re[16] | (acc_re[14:0] != '0));
  assign round_up_im = acc_im[15] & (acc_im[16] | (acc_im[14:0] != '0));
  assign saturated_re = round_up_re & (acc_re[39:16] == 24'h7fffff);
  assign saturated_im = round_up_im & (acc_im[39:16] == 24'h7fffff);
  assign rounded_re = acc_re[39:16] + 24'(round_up_re & !saturated_re);
  assign rounded_im = acc_im[39:16] + 24'(round_up_im & !saturated_im);

  // OUTPUT
  always_ff @(posedge clk) begin
    if (sum_valid & sum_last) begin
      out_acc_re <= acc_re;
      out_acc_im <= acc_im;
      out_round_re <= rounded_re;
      out_round_im <= rounded_im;
      out_saturated <= saturated_re | saturated_im;
      out_tag <= sum_tag;
    end
  end

endmodule
