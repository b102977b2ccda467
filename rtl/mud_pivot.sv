// Pivot unit: scalar work of the update and detection tasks, with the reciprocal.
module mud_pivot #(
  parameter int LANES = 2,
  parameter int READ_LATENCY = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  // NOISE RECIPROCAL
  input  logic                  sigma_valid,
  input  logic [2:0]            sigma_slot,
  input  logic [15:0]           sigma_mant,
  output logic                  sigma_ready,
  output logic                  sigma_done,
  output logic [2:0]            sigma_done_slot,
  output logic [22:0]           sigma_inverse_mant,
  output logic [5:0]            sigma_inverse_shift,
  output logic                  sigma_zero,

  // TASK START
  output logic                  accept_update,
  output logic                  accept_detect,
  output logic                  next_parity,
  input  logic                  start_valid,
  input  logic                  start_detect,
  input  logic [2:0]            start_slot,
  input  logic signed [9:0]     start_exponent,
  input  logic [7:0]            start_rows,
  input  logic [4:0]            start_read_shift,
  input  logic                  start_read_init,
  input  logic [22:0]           start_noise_mant,
  input  logic signed [7:0]     start_noise_exp,
  input  logic [2:0]            start_pivot,
  input  logic [23:0]           start_pivot_value,

  // CHANNEL ROW OF THE UPDATE
  input  logic [255:0]          h_beat,           // layers 0..3 in [127:0], 4..7 in [255:128]

  // U ACCUMULATORS
  input  logic                  u_valid,
  input  logic [LANES*3-1:0]    u_row,
  input  logic [LANES*40-1:0]   u_re,
  input  logic [LANES*40-1:0]   u_im,

  // P STORE READ DATA
  input  logic [3:0]            port_valid,
  input  logic                  port_column,      // 0: diagonal, 1: entry of the pivot row
  input  logic [11:0]           port_index,
  input  logic                  port_parity,
  input  logic [95:0]           port_re,
  input  logic [95:0]           port_im,

  // PIVOT ROW
  input  logic                  row_parity,
  input  logic [2:0]            row_select,
  output logic [23:0]           row_re,
  output logic [23:0]           row_im,

  // RANK-ONE OPERANDS
  output logic                  clean_ready,
  input  logic                  clean_done,
  output logic [2:0]            clean_slot,
  output logic [7:0]            clean_rows,
  output logic [4:0]            clean_read_shift,
  output logic                  clean_read_init,
  output logic [5:0]            clean_shift,
  output logic [191:0]          clean_a_re,       // row j at [24j+23:24j]
  output logic [191:0]          clean_a_im,
  output logic [191:0]          clean_b_re,
  output logic [191:0]          clean_b_im,

  // DIAGONAL WRITES
  output logic                  diagonal_write_soon,
  output logic                  diagonal_valid,
  output logic                  diagonal_last,
  output logic                  diagonal_parity,
  output logic [2:0]            diagonal_slot,
  output logic [3:0]            diagonal_enable,
  output logic [11:0]           diagonal_row,
  output logic [95:0]           diagonal_value,

  // TASK END
  output logic                  done_valid,
  output logic [2:0]            done_slot,
  output logic [4:0]            done_shift,
  output logic                  done_saturation,
  output logic                  done_zero,
  output logic [2:0]            done_pivot,       // the next detection stage's pivot and P_kk (0 if not positive)
  output logic [23:0]           done_pivot_value,

  // SINR
  output logic                  sinr_valid,
  output logic [2:0]            sinr_slot,
  output logic [15:0]           sinr_mant,
  output logic [7:0]            sinr_exp,
  output logic                  sinr_zero
);

  // TIMELINE
  // Ages count cycles from the task's first P store read. The update timeline follows the last u accumulator, which
  // leaves the lanes READ_LATENCY + 5 cycles after the last term is issued. Update loop at LANES = 2 (limit 60):
  //
  //   step                                        cycles   age
  //   P read: request, bank and read-shift registers   4     4
  //   u = P h, 32 terms a lane                        31    35
  //   lane pipeline                                    5    40
  //   d products and sum                               2    42
  //   reciprocal of 1 + d                              8    50
  //   r |u_j|^2, operand and two product stages        3    53
  //   subtract, round and saturate                     2    55   first diagonal write group
  //   second diagonal write group                      1    56
  //
  // A detection stage knows its pivot at the start (found at the end of the PRB's previous task), reads the pivot
  // row at 0 and 1 and the diagonals at 2 and 3, has r at 9 and writes at 15 and 17.
  localparam int U_LAST = 64 / LANES + READ_LATENCY + 4;
  localparam int U_RECIP = U_LAST + 2;
  localparam int U_ROUND = U_LAST + 2;
  localparam int U_SQUARE = U_LAST + 4;
  localparam int U_RESULT = U_LAST + 10;
  localparam int U_PRODUCT = U_RESULT;
  localparam int U_WRITE = U_PRODUCT + 5;
  localparam int U_END = U_WRITE + 2;
  localparam int U_DONE = U_END + 4;
  localparam int U_MUL_FIRST = U_SQUARE;
  localparam int U_MUL_LAST = U_PRODUCT + 1;
  localparam int U_LOAD = U_RESULT + 1;

  localparam int D_RECIP = 1;
  localparam int D_SQUARE = READ_LATENCY + 1;
  localparam int D_RESULT = D_RECIP + 8;
  localparam int D_PRODUCT = (D_RESULT > D_SQUARE + 5) ? D_RESULT : D_SQUARE + 5;
  localparam int D_SINR = D_PRODUCT + 1;
  localparam int D_WRITE = D_PRODUCT + 5;
  localparam int D_END = D_WRITE + 3;
  localparam int D_DONE = D_END + 4;
  localparam int D_MUL_FIRST = D_SQUARE;
  localparam int D_MUL_LAST = D_PRODUCT + 2;
  localparam int D_LOAD = D_RESULT + 1;
  localparam int D_SINR_OUT = D_SINR + 8;
  localparam int WRITE_AHEAD = READ_LATENCY + 5;

  // TASK CONTEXTS
  // Two tasks may overlap in the pivot, so per-task data sits in one of two contexts chosen by start order.
  logic [1:0]  ctx_active;
  logic [1:0]  ctx_detect;
  logic [1:0]  ctx_loaded;
  logic [1:0]  ctx_done;
  logic [1:0]  ctx_read_init;
  logic [1:0]  ctx_zero;
  logic [6:0]  ctx_age [2];
  logic [2:0]  ctx_slot [2];
  logic [9:0]  ctx_exponent [2];
  logic [7:0]  ctx_rows [2];
  logic [4:0]  ctx_read_shift [2];
  logic [22:0] ctx_noise_mant [2];
  logic [7:0]  ctx_noise_exp [2];
  logic [22:0] ctx_ym [2];
  logic [4:0]  ctx_su [2];
  logic [5:0]  ctx_shift [2];
  logic [2:0]  ctx_pivot [2];
  logic [23:0] ctx_pivot_value [2];
  logic [23:0] ctx_diagonal [2][8];
  logic [23:0] ctx_column_re [2][8];     // u mantissas, or the pivot column P(j, k)
  logic [23:0] ctx_column_im [2][8];
  logic [23:0] ctx_row_im [2][8];        // imaginary part of the pivot row P(k, j)
  logic        ctx_one_valid [2];
  logic [5:0]  ctx_one_shift [2];

  // AGE EVENTS
  function automatic logic at_age(logic active, logic [6:0] age, int target);
    return active && (int'(age) == target);
  endfunction

  logic [1:0] event_update;
  logic [1:0] event_detect;

  assign event_update = ctx_active & ~ctx_detect;
  assign event_detect = ctx_active & ctx_detect;

  // START CHECKS
  // A new task may not share a multiplier or reciprocal cycle with the task already in the pivot.
  logic       other;
  logic [7:0] other_age;
  logic [7:0] other_mul_first;
  logic [7:0] other_mul_last;
  logic [7:0] other_recip;

  assign other = ~next_parity;
  assign other_age = {1'b0, ctx_age[other]};
  assign other_mul_first = ctx_detect[other] ? 8'(D_MUL_FIRST) : 8'(U_MUL_FIRST);
  assign other_mul_last = ctx_detect[other] ? 8'(D_MUL_LAST) : 8'(U_MUL_LAST);
  assign other_recip = ctx_detect[other] ? 8'(D_RECIP) : 8'(U_RECIP);

  function automatic logic clash(logic [7:0] age, logic [7:0] first, logic [7:0] last, logic [7:0] recip,
                                 logic [7:0] new_first, logic [7:0] new_last, logic [7:0] new_recip);
    return (age + new_first <= last && first <= age + new_last) || (recip == age + new_recip);
  endfunction

  assign accept_update = !ctx_active[next_parity]
                         && !(ctx_active[other] && clash(other_age, other_mul_first, other_mul_last, other_recip,
                                                         8'(U_MUL_FIRST), 8'(U_MUL_LAST), 8'(U_RECIP)));
  assign accept_detect = !ctx_active[next_parity]
                         && !(ctx_active[other] && clash(other_age, other_mul_first, other_mul_last, other_recip,
                                                         8'(D_MUL_FIRST), 8'(D_MUL_LAST), 8'(D_RECIP)));

  // CONTEXT CONTROL
  // One in the units of d is 2^g with g = min(46 - E', 62), left out when g < 0.
  logic signed [10:0] start_g;

  assign start_g = 11'sd46 - 11'(start_exponent);

  logic [1:0] load_finish;
  logic [1:0] task_finish;
  logic [1:0] recip_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_parity <= 1'b0;
      ctx_active <= '0;
      ctx_loaded <= '0;
      ctx_done <= '0;
      ctx_age[0] <= '0;
      ctx_age[1] <= '0;
    end else begin
      if (start_valid) begin
        next_parity <= ~next_parity;
      end
      for (int b = 0; b < 2; b++) begin
        if (start_valid && next_parity == 1'(b)) begin
          ctx_active[b] <= 1'b1;
          ctx_age[b] <= 7'd1;
          ctx_loaded[b] <= 1'b0;
          ctx_done[b] <= 1'b0;
        end else begin
          if (ctx_active[b] && ctx_age[b] != 7'h7f) begin
            ctx_age[b] <= ctx_age[b] + 7'd1;
          end
          if (load_finish[b]) begin
            ctx_loaded[b] <= 1'b1;
          end
          if (task_finish[b]) begin
            ctx_done[b] <= 1'b1;
          end
          if ((ctx_loaded[b] || load_finish[b]) && (ctx_done[b] || task_finish[b])) begin
            ctx_active[b] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (start_valid && next_parity == 1'(b)) begin
        ctx_detect[b] <= start_detect;
        ctx_slot[b] <= start_slot;
        ctx_exponent[b] <= start_exponent;
        ctx_rows[b] <= start_rows;
        ctx_read_shift[b] <= start_read_shift;
        ctx_read_init[b] <= start_read_init;
        ctx_noise_mant[b] <= start_noise_mant;
        ctx_noise_exp[b] <= start_noise_exp;
        ctx_pivot[b] <= start_pivot;
        ctx_pivot_value[b] <= start_pivot_value;
        ctx_one_valid[b] <= !start_g[10];
        ctx_one_shift[b] <= (start_g > 11'sd62) ? 6'd62 : start_g[5:0];
      end
    end
  end

  // U COLLECTION
  // u enters whole; its magnitude mask and the partial products of d are formed as each group of rows arrives.
  logic [39:0] u_acc_re [8];
  logic [39:0] u_acc_im [8];
  logic [2:0]  u_row_of [LANES];
  logic [39:0] u_re_of [LANES];
  logic [39:0] u_im_of [LANES];
  logic [15:0] h_re_of [LANES];
  logic [15:0] h_im_of [LANES];
  logic        u_first;
  logic        u_last;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      u_row_of[lane] = u_row[3 * lane +: 3];
      u_re_of[lane] = u_re[40 * lane +: 40];
      u_im_of[lane] = u_im[40 * lane +: 40];
    end
  end

  // The channel entries of the rows about to arrive are selected a cycle ahead (group q leaves the lanes at age
  // 8 q + READ_LATENCY + 12).
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 8 / LANES; q++) begin
        if (at_age(event_update[b], ctx_age[b], 8 * q + READ_LATENCY + 11)) begin
          for (int lane = 0; lane < LANES; lane++) begin
            h_re_of[lane] <= h_beat[32 * (LANES * q + lane) +: 16];
            h_im_of[lane] <= h_beat[32 * (LANES * q + lane) + 16 +: 16];
          end
        end
      end
    end
  end

  assign u_first = u_valid && (u_row[2:0] == 3'd0);
  assign u_last = u_valid && (u_row[2:0] == 3'(8 - LANES));

  always_ff @(posedge clk) begin
    if (u_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        u_acc_re[u_row_of[lane]] <= u_re_of[lane];
        u_acc_im[u_row_of[lane]] <= u_im_of[lane];
      end
    end
  end

  function automatic logic [39:0] magnitude40(logic [39:0] value);
    return value[39] ? -value : value;
  endfunction

  logic [39:0] arrival_mask;
  logic [39:0] magnitude_mask;

  always_comb begin
    arrival_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrival_mask = arrival_mask | magnitude40(u_re_of[lane]) | magnitude40(u_im_of[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (u_valid) begin
      magnitude_mask <= u_first ? arrival_mask : (magnitude_mask | arrival_mask);
    end
  end

  // d PRODUCTS
  // H (16 bit) times u (40 bit) is split at bit 20 of u; the halves are added in the next cycle.
  function automatic logic [36:0] wide_product(logic [15:0] h, logic [20:0] u);
    logic signed [36:0] h_wide;
    logic signed [36:0] u_wide;
    h_wide = 37'($signed(h));
    u_wide = 37'($signed(u));
    return h_wide * u_wide;
  endfunction

  logic [36:0] d_low_re [LANES];
  logic [36:0] d_high_re [LANES];
  logic [36:0] d_low_im [LANES];
  logic [36:0] d_high_im [LANES];
  logic        d_valid;
  logic        d_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (u_valid) begin
      d_first <= u_first;
      for (int lane = 0; lane < LANES; lane++) begin
        d_low_re[lane] <= wide_product(h_re_of[lane], {1'b0, u_re_of[lane][19:0]});
        d_high_re[lane] <= wide_product(h_re_of[lane], {u_re_of[lane][39], u_re_of[lane][39:20]});
        d_low_im[lane] <= wide_product(h_im_of[lane], {1'b0, u_im_of[lane][19:0]});
        d_high_im[lane] <= wide_product(h_im_of[lane], {u_im_of[lane][39], u_im_of[lane][39:20]});
      end
    end
  end

  logic signed [60:0] d_sum;
  logic signed [60:0] d_acc;

  always_comb begin
    d_sum = d_first ? '0 : d_acc;
    for (int lane = 0; lane < LANES; lane++) begin
      d_sum = d_sum + (61'($signed(d_high_re[lane])) <<< 20) + 61'($signed(d_low_re[lane]))
                    - (61'($signed(d_high_im[lane])) <<< 20) - 61'($signed(d_low_im[lane]));
    end
  end

  always_ff @(posedge clk) begin
    if (d_valid) begin
      d_acc <= d_sum;
    end
  end

  // u EXPONENT
  function automatic logic [5:0] bit_length40(logic [39:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  logic [5:0] mask_length;
  logic [4:0] u_shift;

  assign mask_length = bit_length40(magnitude_mask);
  assign u_shift = (mask_length > 6'd22) ? 5'(mask_length - 6'd22) : 5'd0;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (at_age(event_update[b], ctx_age[b], U_LAST + 1)) begin
        ctx_su[b] <= u_shift;
      end
    end
  end

  // RECIPROCAL REQUESTS
  // Fixed slots: the update at U_RECIP, the detection stage at D_RECIP. The noise reciprocal takes a free cycle.
  localparam int RECIP_TAG = 5;

  logic                 recip_in_valid;
  logic [63:0]          recip_in_x;
  logic [RECIP_TAG-1:0] recip_in_tag;
  logic                 recip_out_valid;
  logic [22:0]          recip_out_mant;
  logic [5:0]           recip_out_exp;
  logic                 recip_out_zero;
  logic [RECIP_TAG-1:0] recip_out_tag;

  logic [1:0]  recip_update;
  logic [1:0]  recip_detect;
  logic        recip_parity;
  logic [63:0] one_plus;
  logic [63:0] d_positive;

  // The request cycles are decoded a cycle ahead.
  always_ff @(posedge clk) begin
    if (reset) begin
      recip_update <= '0;
      recip_detect <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        recip_update[b] <= at_age(event_update[b], ctx_age[b], U_RECIP - 1);
        recip_detect[b] <= start_valid && start_detect && next_parity == 1'(b);
      end
    end
  end

  assign recip_parity = recip_update[1] || recip_detect[1];
  assign one_plus = ctx_one_valid[recip_parity] ? (64'd1 << ctx_one_shift[recip_parity]) : 64'd0;
  assign d_positive = d_acc[60] ? 64'd0 : 64'(d_acc);

  always_comb begin
    recip_in_valid = 1'b0;
    recip_in_x = 64'(sigma_mant);
    recip_in_tag = {2'b00, sigma_slot};
    sigma_ready = 1'b0;
    if (recip_update != 2'b00) begin
      recip_in_valid = 1'b1;
      recip_in_tag = {4'b0100, recip_parity};
      recip_in_x = d_positive + one_plus;
    end else if (recip_detect != 2'b00) begin
      recip_in_valid = 1'b1;
      recip_in_tag = {4'b0100, recip_parity};
      recip_in_x = 64'(ctx_pivot_value[recip_parity]);
    end else if (sigma_valid) begin
      recip_in_valid = 1'b1;
      sigma_ready = 1'b1;
    end
  end

  mud_recip #(
    .TAG_WIDTH (RECIP_TAG)
  ) u_recip (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (recip_in_valid),
    .in_x      (recip_in_x),
    .in_tag    (recip_in_tag),
    .out_valid (recip_out_valid),
    .out_mant  (recip_out_mant),
    .out_exp   (recip_out_exp),
    .out_zero  (recip_out_zero),
    .out_tag   (recip_out_tag)
  );

  assign sigma_done = recip_out_valid && (recip_out_tag[4:3] == 2'b00);
  assign sigma_done_slot = recip_out_tag[2:0];
  assign sigma_inverse_mant = recip_out_mant;
  assign sigma_inverse_shift = recip_out_exp;
  assign sigma_zero = recip_out_zero;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      recip_capture[b] = recip_out_valid && recip_out_tag[4:3] == 2'b01 && recip_out_tag[0] == 1'(b);
    end
  end

  // Product shift: k - 20 - 2 su for an update, k - 16 for a detection stage, at least 0.
  logic              result_parity;
  logic signed [6:0] shift_full;
  logic [5:0]        product_shift;

  assign result_parity = recip_out_tag[0];
  assign shift_full = ctx_detect[result_parity] ? (7'(recip_out_exp) - 7'sd16)
                                                : (7'(recip_out_exp) - 7'sd20 - 7'({ctx_su[result_parity], 1'b0}));
  assign product_shift = shift_full[6] ? 6'd0 : shift_full[5:0];

  always_ff @(posedge clk) begin
    if (recip_capture != 2'b00) begin
      ctx_ym[result_parity] <= recip_out_mant;
      ctx_zero[result_parity] <= recip_out_zero;
      ctx_shift[result_parity] <= product_shift;
    end
  end

  // u MANTISSAS
  // Rounded to nearest even by su, two rows a cycle in the order of the diagonal write groups.
  function automatic logic [2:0] pair_row(logic [1:0] pair);
    return {pair[0], pair[1], 1'b0};
  endfunction

  // Write group 0 holds rows 0, 1, 4, 5 and group 1 rows 2, 3, 6, 7, one row in each bank.
  function automatic logic [2:0] group_row(logic group, int lane);
    return {1'(lane / 2), group, 1'(lane % 2)};
  endfunction

  function automatic logic [24:0] round_shift(logic [39:0] value, logic [4:0] shift);
    logic [23:0] floor_value;
    logic        guard;
    logic        sticky;
    floor_value = 24'($signed(value) >>> shift);
    guard = (shift != 5'd0) && value[6'(shift) - 6'd1];
    sticky = (shift > 5'd1) && ((value & ((40'd1 << (shift - 5'd1)) - 40'd1)) != 40'd0);
    return {guard && (sticky || floor_value[0]), floor_value};
  endfunction

  logic [1:0]  round_pair;
  logic        round_issue;
  logic        round_parity;
  logic [24:0] round_result [4];

  always_comb begin
    round_issue = 1'b0;
    round_pair = '0;
    round_parity = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (at_age(event_update[b], ctx_age[b], U_ROUND + p)) begin
          round_issue = 1'b1;
          round_pair = 2'(p);
          round_parity = 1'(b);
        end
      end
    end
    round_result[0] = round_shift(u_acc_re[pair_row(round_pair)], ctx_su[round_parity]);
    round_result[1] = round_shift(u_acc_im[pair_row(round_pair)], ctx_su[round_parity]);
    round_result[2] = round_shift(u_acc_re[pair_row(round_pair) + 3'd1], ctx_su[round_parity]);
    round_result[3] = round_shift(u_acc_im[pair_row(round_pair) + 3'd1], ctx_su[round_parity]);
  end

  logic        rounded_valid;
  logic [1:0]  rounded_pair;
  logic        rounded_parity;
  logic [24:0] rounded [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= round_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (round_issue) begin
      rounded_pair <= round_pair;
      rounded_parity <= round_parity;
      for (int c = 0; c < 4; c++) begin
        rounded[c] <= round_result[c];
      end
    end
  end

  // PIVOT ROW AND COLUMN
  // The entries of row k arrive as stored. Column k takes them conjugated for j > k, row k for j < k.
  function automatic logic [23:0] negate_saturate(logic [23:0] value);
    if (value == 24'h800000) begin
      return 24'h7fffff;
    end
    return -value;
  endfunction

  assign row_re = ctx_column_re[row_parity][row_select];
  assign row_im = ctx_row_im[row_parity][row_select];

  // P STORE DATA CAPTURE
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (port_valid[port] && !port_column) begin
        ctx_diagonal[port_parity][port_index[3 * port +: 3]] <= port_re[24 * port +: 24];
      end
      if (port_valid[port] && port_column) begin
        ctx_column_re[port_parity][port_index[3 * port +: 3]] <= port_re[24 * port +: 24];
        if (port_index[3 * port +: 3] > ctx_pivot[port_parity]) begin
          ctx_column_im[port_parity][port_index[3 * port +: 3]] <= negate_saturate(port_im[24 * port +: 24]);
          ctx_row_im[port_parity][port_index[3 * port +: 3]] <= port_im[24 * port +: 24];
        end else begin
          ctx_column_im[port_parity][port_index[3 * port +: 3]] <= port_im[24 * port +: 24];
          ctx_row_im[port_parity][port_index[3 * port +: 3]] <= (port_index[3 * port +: 3] < ctx_pivot[port_parity])
                                                                ? negate_saturate(port_im[24 * port +: 24])
                                                                : port_im[24 * port +: 24];
        end
      end
    end
    if (rounded_valid) begin
      ctx_column_re[rounded_parity][pair_row(rounded_pair)] <= rounded[0][23:0] + 24'(rounded[0][24]);
      ctx_column_im[rounded_parity][pair_row(rounded_pair)] <= rounded[1][23:0] + 24'(rounded[1][24]);
      ctx_column_re[rounded_parity][pair_row(rounded_pair) + 3'd1] <= rounded[2][23:0] + 24'(rounded[2][24]);
      ctx_column_im[rounded_parity][pair_row(rounded_pair) + 3'd1] <= rounded[3][23:0] + 24'(rounded[3][24]);
    end
  end

  // MULTIPLIERS
  // Four 27 x 24 bit signed multipliers behind an operand register, each split at bit 12 of b into two halves.
  localparam logic [1:0] OP_SQUARE = 2'd0;
  localparam logic [1:0] OP_PRODUCT = 2'd1;
  localparam logic [1:0] OP_SCALE = 2'd2;
  localparam logic [1:0] OP_SINR = 2'd3;

  logic [25:0] norm [8];                  // rne(|u_j|^2, 22)

  logic        mul_issue;
  logic        mul_fixed;
  logic [1:0]  mul_op;
  logic [1:0]  mul_index;
  logic        mul_parity;
  logic [1:0]  fixed_op;
  logic [1:0]  fixed_index;
  logic        fixed_parity;
  logic [26:0] mul_a [4];
  logic [23:0] mul_b [4];

  // Load of the rank-one operands into the clean buffer
  logic        load_active;
  logic        load_busy;
  logic        load_parity;
  logic [2:0]  load_count;
  logic        load_issue;

  // The fixed steps are decoded a cycle ahead.
  logic       fixed_next;
  logic [1:0] op_next;
  logic [1:0] index_next;
  logic       parity_next;

  always_comb begin
    fixed_next = 1'b0;
    op_next = OP_SQUARE;
    index_next = '0;
    parity_next = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (at_age(event_update[b], ctx_age[b], U_SQUARE + p - 1) || at_age(event_detect[b], ctx_age[b], D_SQUARE + p - 1)) begin
          fixed_next = 1'b1;
          op_next = OP_SQUARE;
          index_next = 2'(p);
          parity_next = 1'(b);
        end
      end
      if (at_age(event_update[b], ctx_age[b], U_PRODUCT - 1) || at_age(event_detect[b], ctx_age[b], D_PRODUCT - 1)) begin
        fixed_next = 1'b1;
        op_next = OP_PRODUCT;
        index_next = 2'd0;
        parity_next = 1'(b);
      end
      if (at_age(event_update[b], ctx_age[b], U_PRODUCT) || at_age(event_detect[b], ctx_age[b], D_PRODUCT + 1)) begin
        fixed_next = 1'b1;
        op_next = OP_PRODUCT;
        index_next = 2'd1;
        parity_next = 1'(b);
      end
      if (at_age(event_detect[b], ctx_age[b], D_SINR - 1)) begin
        fixed_next = 1'b1;
        op_next = OP_SINR;
        index_next = 2'd0;
        parity_next = 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mul_fixed <= 1'b0;
    end else begin
      mul_fixed <= fixed_next;
    end
  end

  always_ff @(posedge clk) begin
    fixed_op <= op_next;
    fixed_index <= index_next;
    fixed_parity <= parity_next;
  end

  assign load_issue = load_active && !mul_fixed;
  assign mul_issue = mul_fixed || load_issue;
  assign mul_op = mul_fixed ? fixed_op : OP_SCALE;
  assign mul_index = mul_fixed ? fixed_index : load_count[1:0];
  assign mul_parity = mul_fixed ? fixed_parity : load_parity;

  // Operands. The product and scale steps take ym from the reciprocal in the cycle it arrives.
  logic [22:0] mul_ym;
  logic [2:0]  mul_row;
  logic [23:0] operand_re [2];
  logic [23:0] operand_im [2];

  assign mul_ym = recip_capture[mul_parity] ? recip_out_mant : ctx_ym[mul_parity];
  assign mul_row = pair_row(mul_index);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      operand_re[r] = ctx_column_re[mul_parity][mul_row + 3'(r)];
      operand_im[r] = ctx_column_im[mul_parity][mul_row + 3'(r)];
    end
    for (int i = 0; i < 4; i++) begin
      mul_a[i] = '0;
      mul_b[i] = 24'(mul_ym);
    end
    case (mul_op)
      OP_SQUARE: begin
        mul_a[0] = 27'($signed(operand_re[0]));
        mul_b[0] = operand_re[0];
        mul_a[1] = 27'($signed(operand_im[0]));
        mul_b[1] = operand_im[0];
        mul_a[2] = 27'($signed(operand_re[1]));
        mul_b[2] = operand_re[1];
        mul_a[3] = 27'($signed(operand_im[1]));
        mul_b[3] = operand_im[1];
      end
      OP_PRODUCT: begin
        for (int i = 0; i < 4; i++) begin
          mul_a[i] = 27'(norm[group_row(mul_index[0], i)]);
        end
      end
      OP_SCALE: begin
        mul_a[0] = 27'($signed(operand_re[0]));
        mul_a[1] = 27'($signed(operand_im[0]));
        mul_a[2] = 27'($signed(operand_re[1]));
        mul_a[3] = 27'($signed(operand_im[1]));
      end
      default: begin
        mul_a[0] = 27'(ctx_noise_mant[mul_parity]);
      end
    endcase
  end

  function automatic logic [38:0] half_product(logic [26:0] a, logic [12:0] b);
    logic signed [38:0] a_wide;
    logic signed [38:0] b_wide;
    a_wide = 39'($signed(a));
    b_wide = 39'($signed(b));
    return a_wide * b_wide;
  endfunction

  logic [26:0] operand_a [4];
  logic [23:0] operand_b [4];
  logic        operand_valid;
  logic [1:0]  operand_op;
  logic [1:0]  operand_index;
  logic        operand_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= mul_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_issue) begin
      operand_op <= mul_op;
      operand_index <= mul_index;
      operand_parity <= mul_parity;
      for (int i = 0; i < 4; i++) begin
        operand_a[i] <= mul_a[i];
        operand_b[i] <= mul_b[i];
      end
    end
  end

  logic [38:0] mul_low [4];
  logic [38:0] mul_high [4];
  logic        mul_stage_valid;
  logic [1:0]  mul_stage_op;
  logic [1:0]  mul_stage_index;
  logic        mul_stage_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      mul_stage_valid <= 1'b0;
    end else begin
      mul_stage_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      mul_stage_op <= operand_op;
      mul_stage_index <= operand_index;
      mul_stage_parity <= operand_parity;
      for (int i = 0; i < 4; i++) begin
        mul_low[i] <= half_product(operand_a[i], {1'b0, operand_b[i][11:0]});
        mul_high[i] <= half_product(operand_a[i], {operand_b[i][23], operand_b[i][23:12]});
      end
    end
  end

  logic [50:0] product [4];
  logic        product_valid;
  logic [1:0]  product_op;
  logic [1:0]  product_index;
  logic        product_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= mul_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_stage_valid) begin
      product_op <= mul_stage_op;
      product_index <= mul_stage_index;
      product_parity <= mul_stage_parity;
      for (int i = 0; i < 4; i++) begin
        product[i] <= (51'($signed(mul_high[i])) <<< 12) + 51'($signed(mul_low[i]));
      end
    end
  end

  // NORMS
  // rne(a + b, 22) as floor((a + b + 2^21 - 1 + bit 22 of a + b) / 2^22), one carry chain and a short one beside it.
  function automatic logic [25:0] round_norm(logic [50:0] a, logic [50:0] b);
    logic odd;
    odd = a[22] ^ b[22] ^ (({1'b0, a[21:0]} + {1'b0, b[21:0]}) >= 23'h400000);
    return 26'((a + b + 51'h1fffff + 51'(odd)) >> 22);
  endfunction

  always_ff @(posedge clk) begin
    if (product_valid && product_op == OP_SQUARE) begin
      norm[pair_row(product_index)] <= round_norm(product[0], product[1]);
      norm[pair_row(product_index) + 3'd1] <= round_norm(product[2], product[3]);
    end
  end

  // RANK-ONE OPERANDS
  // The clean buffer holds r u_j (A) and u_k (B) of one task until the lanes have taken their last operand.
  function automatic logic [23:0] round_scale(logic [50:0] value);
    return 24'((value + 51'h1fffff + 51'(value[22])) >>> 22);
  endfunction

  logic [2:0] load_tail;                   // the last scaled pair lands three cycles after its issue

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_busy <= 1'b0;
      load_parity <= 1'b0;
      load_count <= '0;
      load_tail <= '0;
      clean_ready <= 1'b0;
    end else begin
      load_tail <= {load_tail[1:0], load_issue && load_count == 3'd3};
      if (!load_busy && !clean_ready && ctx_active[load_parity] && !ctx_loaded[load_parity]
          && ctx_age[load_parity] >= (ctx_detect[load_parity] ? 7'(D_LOAD) : 7'(U_LOAD))) begin
        load_active <= 1'b1;
        load_busy <= 1'b1;
        load_count <= '0;
      end
      if (load_issue) begin
        load_count <= load_count + 3'd1;
        if (load_count == 3'd3) begin
          load_active <= 1'b0;
        end
      end
      if (load_tail[2]) begin
        clean_ready <= 1'b1;
        load_busy <= 1'b0;
        load_parity <= ~load_parity;
      end
      if (clean_done) begin
        clean_ready <= 1'b0;
      end
    end
  end

  assign load_finish = load_tail[2] ? (2'b01 << load_parity) : 2'b00;

  always_ff @(posedge clk) begin
    // Row pairs are written at fixed positions. Yosys writes a part-select at a run-time position back out as a
    // read with a negative offset, which Verilator takes as a right shift.
    for (int pair = 0; pair < 4; pair++) begin
      if (load_issue && mul_row[2:1] == 2'(pair)) begin
        clean_b_re[48 * pair +: 24] <= operand_re[0];
        clean_b_im[48 * pair +: 24] <= operand_im[0];
        clean_b_re[48 * pair + 24 +: 24] <= operand_re[1];
        clean_b_im[48 * pair + 24 +: 24] <= operand_im[1];
      end
      if (product_valid && product_op == OP_SCALE && pair_row(product_index) == 3'(2 * pair)) begin
        clean_a_re[48 * pair +: 24] <= round_scale(product[0]);
        clean_a_im[48 * pair +: 24] <= round_scale(product[1]);
        clean_a_re[48 * pair + 24 +: 24] <= round_scale(product[2]);
        clean_a_im[48 * pair + 24 +: 24] <= round_scale(product[3]);
      end
    end
    if (load_issue) begin
      if (load_count == 3'd0) begin
        clean_slot <= ctx_slot[load_parity];
        clean_rows <= ctx_detect[load_parity] ? (ctx_rows[load_parity] & ~(8'd1 << ctx_pivot[load_parity]))
                                              : 8'hff;
        clean_read_shift <= ctx_read_shift[load_parity];
        clean_read_init <= ctx_read_init[load_parity];
        clean_shift <= ctx_shift[load_parity];
      end
    end
  end

  // DIAGONAL UPDATE
  // P_jj - floor(r |u_j|^2 >> sh), then round, saturate and write.
  logic        subtract_valid;
  logic        subtract_group;
  logic        subtract_parity;
  logic [39:0] subtract_acc [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      subtract_valid <= 1'b0;
    end else begin
      subtract_valid <= product_valid && product_op == OP_PRODUCT;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_op == OP_PRODUCT) begin
      subtract_group <= product_index[0];
      subtract_parity <= product_parity;
      for (int i = 0; i < 4; i++) begin
        subtract_acc[i] <= {ctx_diagonal[product_parity][group_row(product_index[0], i)], 16'b0}
                           - 40'(product[i][47:0] >> ctx_shift[product_parity]);
      end
    end
  end

  logic [3:0] round_diagonal_up;
  logic [3:0] round_diagonal_saturated;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      round_diagonal_up[i] = subtract_acc[i][15] && (subtract_acc[i][16] || subtract_acc[i][14:0] != 15'd0);
      round_diagonal_saturated[i] = round_diagonal_up[i] && subtract_acc[i][39:16] == 24'h7fffff;
    end
  end

  logic        write_stage_valid;
  logic [3:0]  write_stage_saturated;
  logic [22:0] written_mask;
  logic        written_saturation;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_stage_valid <= 1'b0;
    end else begin
      write_stage_valid <= subtract_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (subtract_valid) begin
      diagonal_last <= subtract_group;
      diagonal_parity <= subtract_parity;
      diagonal_slot <= ctx_slot[subtract_parity];
      for (int i = 0; i < 4; i++) begin
        diagonal_row[3 * i +: 3] <= group_row(subtract_group, i);
        diagonal_enable[i] <= !ctx_detect[subtract_parity]
                              || (ctx_rows[subtract_parity][group_row(subtract_group, i)]
                                  && group_row(subtract_group, i) != ctx_pivot[subtract_parity]);
        diagonal_value[24 * i +: 24] <= subtract_acc[i][39:16]
                                        + 24'(round_diagonal_up[i] && !round_diagonal_saturated[i]);
        write_stage_saturated[i] <= round_diagonal_saturated[i];
      end
    end
  end

  assign diagonal_valid = write_stage_valid;

  // Next pending shift from the largest new diagonal.
  logic [22:0] positive_mask;
  logic        saturation_seen;

  always_comb begin
    positive_mask = '0;
    saturation_seen = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (diagonal_enable[i] && !diagonal_value[24 * i + 23]) begin
        positive_mask = positive_mask | diagonal_value[24 * i +: 23];
      end
      saturation_seen = saturation_seen || (diagonal_enable[i] && write_stage_saturated[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (write_stage_valid) begin
      written_mask <= diagonal_last ? (written_mask | positive_mask) : positive_mask;
      written_saturation <= diagonal_last ? (written_saturation || saturation_seen) : saturation_seen;
    end
  end

  function automatic logic [4:0] next_shift(logic [22:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 23; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    if (length == 5'd0 || length >= 5'd22) begin
      return 5'd0;
    end
    return 5'd22 - length;
  endfunction

  // A candidate is {valid, index[2:0], value[23:0]}; ties go to the lower index.
  function automatic logic [27:0] smaller(logic [27:0] low, logic [27:0] high);
    if (!high[27] || (low[27] && $signed(low[23:0]) <= $signed(high[23:0]))) begin
      return low;
    end
    return high;
  endfunction

  // NEXT PIVOT
  // The next detection stage's pivot is the smallest diagonal as the next task reads it, sat(P << n). Because the
  // shift is monotonic, the argmin is taken over max(P, -2^(23 - n)), where every saturating value ties.
  logic [23:0] written_value [8];
  logic [7:0]  written_enable;

  always_ff @(posedge clk) begin
    if (write_stage_valid) begin
      for (int i = 0; i < 4; i++) begin
        written_value[group_row(diagonal_last, i)] <= diagonal_value[24 * i +: 24];
        written_enable[group_row(diagonal_last, i)] <= diagonal_enable[i];
      end
    end
  end

  logic [1:0]  end_event;
  logic [4:0]  end_shift;
  logic [23:0] end_floor;
  logic        key_valid;
  logic [27:0] key [8];
  logic [27:0] key_half [2];
  logic        key_half_valid;
  logic [27:0] key_half_stage [2];
  logic [27:0] key_result;
  logic        result_valid;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      end_event[b] = at_age(event_update[b], ctx_age[b], U_END) || at_age(event_detect[b], ctx_age[b], D_END);
      task_finish[b] = at_age(event_update[b], ctx_age[b], U_DONE) || at_age(event_detect[b], ctx_age[b], D_DONE);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      key_half_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      key_valid <= end_event != 2'b00;
      key_half_valid <= key_valid;
      result_valid <= key_half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (end_event != 2'b00) begin
      end_shift <= next_shift(written_mask);
      end_floor <= 24'hffffff << (5'd23 - next_shift(written_mask));
    end
    if (key_valid) begin
      for (int j = 0; j < 8; j++) begin
        key[j] <= {written_enable[j], 3'(j),
                   ($signed(written_value[j]) < $signed(end_floor)) ? end_floor : written_value[j]};
      end
    end
    if (key_half_valid) begin
      key_half_stage[0] <= key_half[0];
      key_half_stage[1] <= key_half[1];
    end
    if (result_valid) begin
      done_pivot <= key_result[26:24];
      done_pivot_value <= ($signed(key_result[23:0]) > 0) ? (key_result[23:0] << end_shift) : 24'd0;
    end
  end

  assign key_half[0] = smaller(smaller(key[0], key[1]), smaller(key[2], key[3]));
  assign key_half[1] = smaller(smaller(key[4], key[5]), smaller(key[6], key[7]));
  assign key_result = smaller(key_half_stage[0], key_half_stage[1]);

  assign done_valid = task_finish != 2'b00;
  assign done_slot = ctx_slot[task_finish[1]];
  assign done_zero = ctx_zero[task_finish[1]];
  assign done_shift = end_shift;
  assign done_saturation = written_saturation;

  always_comb begin
    diagonal_write_soon = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (at_age(event_update[b], ctx_age[b], U_WRITE - WRITE_AHEAD)
          || at_age(event_update[b], ctx_age[b], U_WRITE + 1 - WRITE_AHEAD)
          || at_age(event_detect[b], ctx_age[b], D_WRITE - WRITE_AHEAD)
          || at_age(event_detect[b], ctx_age[b], D_WRITE + 2 - WRITE_AHEAD)) begin
        diagonal_write_soon = 1'b1;
      end
    end
  end

  // SINR
  // sigma^-2 / P_kk - 1 with value m 2^(e - 15). scale = ce + r_exp, r_exp = -2 - kk - E'.
  logic signed [10:0] sinr_scale;
  logic [2:0]         sinr_stage_slot;
  logic               sinr_stage_zero;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (at_age(event_detect[b], ctx_age[b], D_RESULT)) begin
        sinr_scale <= 11'($signed(ctx_noise_exp[b])) - 11'sd2 - 11'(recip_out_exp) - 11'($signed(ctx_exponent[b]));
        sinr_stage_slot <= ctx_slot[b];
        sinr_stage_zero <= recip_out_zero;
      end
    end
  end

  // diff = product - 2^z for 0 <= z <= 62, the product itself for z < 0; z > 62 gives a fixed result.
  logic signed [11:0] sinr_z;
  logic               sinr_special;
  logic signed [63:0] sinr_difference;

  assign sinr_z = -12'(sinr_scale);
  assign sinr_special = sinr_z > 12'sd62;
  assign sinr_difference = (!sinr_z[11] && !sinr_special) ? (64'(product[0][44:0]) - (64'd1 << sinr_z[5:0]))
                                                           : 64'(product[0][44:0]);

  logic               difference_valid;
  logic signed [63:0] difference;
  logic               difference_special;

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= product_valid && product_op == OP_SINR;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_op == OP_SINR) begin
      difference <= sinr_difference;
      difference_special <= sinr_special;
    end
  end

  logic               magnitude_valid;
  logic [62:0]        magnitude;
  logic signed [63:0] magnitude_difference;
  logic               magnitude_special;

  always_ff @(posedge clk) begin
    if (reset) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      magnitude <= 63'(difference[63] ? -difference : difference);
      magnitude_difference <= difference;
      magnitude_special <= difference_special;
    end
  end

  function automatic logic [5:0] bit_length63(logic [62:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 63; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  logic               normalize_valid;
  logic [5:0]         normalize_shift;
  logic signed [63:0] normalize_difference;
  logic               normalize_special;
  logic [5:0]         magnitude_length;

  assign magnitude_length = bit_length63(magnitude);

  always_ff @(posedge clk) begin
    if (reset) begin
      normalize_valid <= 1'b0;
    end else begin
      normalize_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      normalize_shift <= (magnitude_length > 6'd15) ? magnitude_length - 6'd15 : 6'd0;
      normalize_difference <= magnitude_difference;
      normalize_special <= magnitude_special;
    end
  end

  // |diff| < 2^(15 + shift), so the rounded mantissa lies in -2^15 .. 2^15 and only 2^15 saturates.
  logic signed [17:0] sinr_floor;
  logic               sinr_up;

  assign sinr_floor = 18'(normalize_difference >>> normalize_shift);
  assign sinr_up = (normalize_shift != 6'd0) && normalize_difference[normalize_shift - 6'd1]
                   && (sinr_floor[0] || ((normalize_difference & ((64'd1 << (normalize_shift - 6'd1)) - 64'd1)) != 64'd0));

  logic               rounded_sinr_valid;
  logic signed [17:0] rounded_sinr;
  logic [5:0]         rounded_sinr_shift;
  logic               rounded_sinr_special;

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_sinr_valid <= 1'b0;
    end else begin
      rounded_sinr_valid <= normalize_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (normalize_valid) begin
      rounded_sinr <= sinr_floor + 18'(sinr_up);
      rounded_sinr_shift <= normalize_shift;
      rounded_sinr_special <= normalize_special;
    end
  end

  logic signed [12:0] sinr_exponent_full;

  assign sinr_exponent_full = 13'(rounded_sinr_shift) + 13'(sinr_scale) + 13'sd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      sinr_valid <= 1'b0;
    end else begin
      sinr_valid <= rounded_sinr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_sinr_valid) begin
      sinr_slot <= sinr_stage_slot;
      sinr_zero <= sinr_stage_zero;
      if (rounded_sinr_special) begin
        sinr_mant <= 16'hc000;
        sinr_exp <= 8'd1;
      end else begin
        sinr_mant <= (rounded_sinr == 18'sd32768) ? 16'h7fff : rounded_sinr[15:0];
        if (sinr_exponent_full > 13'sd127) begin
          sinr_exp <= 8'h7f;
        end else if (sinr_exponent_full < -13'sd128) begin
          sinr_exp <= 8'h80;
        end else begin
          sinr_exp <= sinr_exponent_full[7:0];
        end
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 2; b++) begin
        if (at_age(event_update[b], ctx_age[b], U_LAST)) begin
          assert (u_last)
            else $error("pivot: last u accumulator missing at its fixed cycle");
        end
        if (at_age(event_update[b], ctx_age[b], U_RESULT) || at_age(event_detect[b], ctx_age[b], D_RESULT)) begin
          assert (recip_capture[b])
            else $error("pivot: reciprocal result missing at its fixed cycle");
        end
        if (at_age(event_detect[b], ctx_age[b], D_SINR_OUT)) begin
          assert (sinr_valid)
            else $error("pivot: SINR missing at its fixed cycle");
        end
      end
      assert (!(recip_update != 2'b00 && recip_detect != 2'b00))
        else $error("pivot: two reciprocal requests in one cycle");
      assert (!(task_finish == 2'b11))
        else $error("pivot: two tasks end in one cycle");
      if (start_valid && start_detect) begin
        assert (start_rows[start_pivot])
          else $error("pivot: detection stage pivot %0d is not a remaining layer", start_pivot);
      end
      if (result_valid && written_enable != 8'd0) begin
        assert (key_result[27])
          else $error("pivot: no next pivot among the written diagonals");
      end
    end
  end

endmodule
