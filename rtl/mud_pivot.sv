// Pivot unit: scalar work of the update and detection tasks, with the reciprocal.
module mud_pivot #(
  parameter int LANES = 2,
  parameter int READ_LATENCY = 4
) (
  input  logic                     clk,
  input  logic                     reset,

  // NOISE RECIPROCAL
  input  logic                     sigma_valid,
  input  logic [2:0]               sigma_slot,
  input  logic [15:0]              sigma_mant,
  output logic                     sigma_ready,
  output logic                     sigma_done,
  output logic [2:0]               sigma_done_slot,
  output logic [22:0]              sigma_inverse_mant,
  output logic [5:0]               sigma_inverse_shift,
  output logic                     sigma_zero,

  // TASK START
  output logic                     accept_update,
  output logic                     accept_detect,
  output logic                     next_parity,
  input  logic                     start_valid,
  input  logic                     start_detect,
  input  logic [2:0]               start_slot,
  input  logic signed [9:0]        start_exponent,
  input  logic [7:0]               start_rows,
  input  logic [4:0]               start_read_shift,
  input  logic                     start_read_init,
  input  logic [22:0]              start_noise_mant,
  input  logic signed [7:0]        start_noise_exp,

  // CHANNEL ROW OF THE UPDATE
  input  logic [1:0][127:0]        h_beat,

  // U ACCUMULATORS
  input  logic                     u_valid,
  input  logic [LANES-1:0][2:0]    u_row,
  input  logic [LANES-1:0][39:0]   u_re,
  input  logic [LANES-1:0][39:0]   u_im,

  // P STORE READ DATA
  input  logic [3:0]               port_valid,
  input  logic                     port_column,     // 0: diagonal, 1: entry of the pivot row
  input  logic [3:0][2:0]          port_index,
  input  logic                     port_parity,
  input  logic [3:0][23:0]         port_re,
  input  logic [3:0][23:0]         port_im,

  // PIVOT ROW
  output logic                     pivot_valid,
  output logic [2:0]               pivot_layer,
  input  logic                     row_parity,
  input  logic [2:0]               row_select,
  output logic [23:0]              row_re,
  output logic [23:0]              row_im,

  // RANK-ONE OPERANDS
  output logic                     clean_ready,
  input  logic                     clean_done,
  output logic [2:0]               clean_slot,
  output logic [7:0]               clean_rows,
  output logic [4:0]               clean_read_shift,
  output logic                     clean_read_init,
  output logic [5:0]               clean_shift,
  output logic [7:0][23:0]         clean_a_re,
  output logic [7:0][23:0]         clean_a_im,
  output logic [7:0][23:0]         clean_b_re,
  output logic [7:0][23:0]         clean_b_im,

  // DIAGONAL WRITES
  output logic                     diagonal_write_soon,
  output logic                     diagonal_valid,
  output logic                     diagonal_last,
  output logic                     diagonal_parity,
  output logic [2:0]               diagonal_slot,
  output logic [3:0]               diagonal_enable,
  output logic [3:0][2:0]          diagonal_row,
  output logic [3:0][23:0]         diagonal_value,

  // TASK END
  output logic                     done_valid,
  output logic [2:0]               done_slot,
  output logic [4:0]               done_shift,
  output logic                     done_saturation,
  output logic                     done_zero,

  // SINR
  output logic                     sinr_valid,
  output logic [2:0]               sinr_slot,
  output logic [15:0]              sinr_mant,
  output logic [7:0]               sinr_exp,
  output logic                     sinr_zero
);

  // TIMELINE
  // Ages count cycles from the task's first P store read. The update timeline follows the last u accumulator, which
  // leaves the lanes 8 cycles after the last term is issued. Update loop at LANES = 2 (limit 60):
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
  // The detection stage reads the diagonals at 0 and 1, has the pivot at 8 and r at 16, and writes at 23 and 25.
  localparam int U_LAST = 64 / LANES + READ_LATENCY + 4;
  localparam int U_RECIP = U_LAST + 2;
  localparam int U_ROUND = U_LAST + 2;
  localparam int U_SQUARE = U_LAST + 4;
  localparam int U_RESULT = U_LAST + 10;
  localparam int U_PRODUCT = U_RESULT;
  localparam int U_WRITE = U_PRODUCT + 5;
  localparam int U_DONE = U_WRITE + 2;
  localparam int U_MUL_FIRST = U_SQUARE;
  localparam int U_MUL_LAST = U_PRODUCT + 1;
  localparam int U_LOAD = U_RESULT + 1;

  localparam int D_ARGMIN = READ_LATENCY + 2;
  localparam int D_RECIP = D_ARGMIN + 2;
  localparam int D_SQUARE = D_RECIP + READ_LATENCY + 1;
  localparam int D_RESULT = D_RECIP + 8;
  localparam int D_PRODUCT = (D_RESULT > D_SQUARE + 5) ? D_RESULT : D_SQUARE + 5;
  localparam int D_SINR = D_PRODUCT + 1;
  localparam int D_WRITE = D_PRODUCT + 5;
  localparam int D_DONE = D_WRITE + 3;
  localparam int D_MUL_FIRST = D_SQUARE;
  localparam int D_MUL_LAST = D_PRODUCT + 2;
  localparam int D_LOAD = D_RESULT + 1;
  localparam int D_SINR_OUT = D_SINR + 8;
  localparam int WRITE_AHEAD = READ_LATENCY + 5;

  // TASK CONTEXTS
  // Two tasks may overlap in the pivot, so per-task data sits in one of two contexts chosen by start order.
  logic [1:0]            ctx_active;
  logic [1:0]            ctx_detect;
  logic [1:0][6:0]       ctx_age;
  logic [1:0]            ctx_loaded;
  logic [1:0]            ctx_done;
  logic [1:0][2:0]       ctx_slot;
  logic [1:0][9:0]       ctx_exponent;
  logic [1:0][7:0]       ctx_rows;
  logic [1:0][4:0]       ctx_read_shift;
  logic [1:0]            ctx_read_init;
  logic [1:0][22:0]      ctx_noise_mant;
  logic [1:0][7:0]       ctx_noise_exp;
  logic [1:0][22:0]      ctx_ym;
  logic [1:0]            ctx_zero;
  logic [1:0][4:0]       ctx_su;
  logic [1:0][5:0]       ctx_shift;
  logic [1:0][2:0]       ctx_pivot;
  logic [1:0][23:0]      ctx_pivot_value;
  logic [1:0][7:0][23:0] ctx_diagonal;
  logic [1:0][7:0][23:0] ctx_column_re;   // u mantissas, or the stored pivot row entries
  logic [1:0][7:0][23:0] ctx_column_im;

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
  logic [6:0] other_age;
  logic       other_busy;
  int         other_mul_first;
  int         other_mul_last;
  int         other_recip;

  assign other = ~next_parity;
  assign other_age = ctx_age[other];
  assign other_busy = ctx_active[other];

  always_comb begin
    if (ctx_detect[other]) begin
      other_mul_first = D_MUL_FIRST;
      other_mul_last = D_MUL_LAST;
      other_recip = D_RECIP;
    end else begin
      other_mul_first = U_MUL_FIRST;
      other_mul_last = U_MUL_LAST;
      other_recip = U_RECIP;
    end
  end

  function automatic logic clash(logic busy, logic [6:0] age, int first, int last, int recip,
                                 int new_first, int new_last, int new_recip);
    int now;
    now = int'(age);
    if (!busy) begin
      return 1'b0;
    end
    return (now + new_first <= last && first <= now + new_last) || (recip == now + new_recip);
  endfunction

  assign accept_update = !ctx_active[next_parity]
                         && !clash(other_busy, other_age, other_mul_first, other_mul_last, other_recip,
                                   U_MUL_FIRST, U_MUL_LAST, U_RECIP);
  assign accept_detect = !ctx_active[next_parity]
                         && !clash(other_busy, other_age, other_mul_first, other_mul_last, other_recip,
                                   D_MUL_FIRST, D_MUL_LAST, D_RECIP);

  // CONTEXT CONTROL
  logic [1:0] load_finish;
  logic [1:0] task_finish;
  logic [1:0] recip_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_parity <= 1'b0;
      ctx_active <= '0;
      ctx_age <= '0;
      ctx_loaded <= '0;
      ctx_done <= '0;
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
          if (ctx_active[b] && ctx_age[b] != '1) begin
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
      end
    end
  end

  // CHANNEL ROW
  logic [7:0][15:0] h_re;
  logic [7:0][15:0] h_im;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      h_re[j] = h_beat[j / 4][32 * (j % 4) +: 16];
      h_im[j] = h_beat[j / 4][32 * (j % 4) + 16 +: 16];
    end
  end

  // U COLLECTION
  // u enters whole; its magnitude mask and the partial products of d are formed as each group of rows arrives.
  logic [7:0][39:0] u_acc_re;
  logic [7:0][39:0] u_acc_im;
  logic             u_first;
  logic             u_last;

  assign u_first = u_valid && (u_row[0] == 3'd0);
  assign u_last = u_valid && (u_row[0] == 3'(8 - LANES));

  always_ff @(posedge clk) begin
    if (u_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        u_acc_re[u_row[lane]] <= u_re[lane];
        u_acc_im[u_row[lane]] <= u_im[lane];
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
      arrival_mask = arrival_mask | magnitude40(u_re[lane]) | magnitude40(u_im[lane]);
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

  logic [LANES-1:0][36:0] d_low_re;
  logic [LANES-1:0][35:0] d_high_re;
  logic [LANES-1:0][36:0] d_low_im;
  logic [LANES-1:0][35:0] d_high_im;
  logic                   d_valid;
  logic                   d_first;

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
        d_low_re[lane] <= wide_product(h_re[u_row[lane]], {1'b0, u_re[lane][19:0]});
        d_high_re[lane] <= 36'(wide_product(h_re[u_row[lane]], {u_re[lane][39], u_re[lane][39:20]}));
        d_low_im[lane] <= wide_product(h_im[u_row[lane]], {1'b0, u_im[lane][19:0]});
        d_high_im[lane] <= 36'(wide_product(h_im[u_row[lane]], {u_im[lane][39], u_im[lane][39:20]}));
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
  logic [1:0]  g_valid;
  logic [1:0][5:0] g_shift;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic signed [10:0] g_full;
      recip_update[b] = at_age(event_update[b], ctx_age[b], U_RECIP);
      recip_detect[b] = at_age(event_detect[b], ctx_age[b], D_RECIP);
      g_full = 11'sd46 - 11'($signed(ctx_exponent[b]));
      g_valid[b] = !g_full[10];
      g_shift[b] = (g_full > 11'sd62) ? 6'd62 : g_full[5:0];
    end
  end

  logic [63:0] d_positive;

  assign d_positive = d_acc[60] ? 64'd0 : 64'(d_acc);

  always_comb begin
    recip_in_valid = 1'b0;
    recip_in_x = 64'(sigma_mant);
    recip_in_tag = {2'b00, sigma_slot};
    sigma_ready = 1'b0;
    if (|recip_update) begin
      recip_in_valid = 1'b1;
      recip_in_tag = {2'b01, 2'b00, recip_update[1]};
      recip_in_x = d_positive + (g_valid[recip_update[1]] ? (64'd1 << g_shift[recip_update[1]]) : 64'd0);
    end else if (|recip_detect) begin
      recip_in_valid = 1'b1;
      recip_in_tag = {2'b01, 2'b00, recip_detect[1]};
      recip_in_x = ctx_pivot_value[recip_detect[1]][23] ? 64'd0 : 64'(ctx_pivot_value[recip_detect[1]]);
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

  // Product shift: k - 20 - 2 su for an update, k - 16 for a detection stage, within 0..63.
  logic [1:0][5:0] product_shift;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic signed [6:0] shift_full;
      if (ctx_detect[b]) begin
        shift_full = 7'(recip_out_exp) - 7'sd16;
      end else begin
        shift_full = 7'(recip_out_exp) - 7'sd20 - 7'({ctx_su[b], 1'b0});
      end
      product_shift[b] = shift_full[6] ? 6'd0 : shift_full[5:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (recip_capture[b]) begin
        ctx_ym[b] <= recip_out_mant;
        ctx_zero[b] <= recip_out_zero;
        ctx_shift[b] <= product_shift[b];
      end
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

  logic [1:0] round_pair;
  logic       round_issue;
  logic       round_parity;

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
  end

  logic [3:0][39:0] round_source;
  logic [3:0][23:0] round_floor;
  logic [3:0]       round_up;
  logic [4:0]       round_su;

  assign round_su = ctx_su[round_parity];

  always_comb begin
    round_source[0] = u_acc_re[pair_row(round_pair)];
    round_source[1] = u_acc_im[pair_row(round_pair)];
    round_source[2] = u_acc_re[pair_row(round_pair) + 3'd1];
    round_source[3] = u_acc_im[pair_row(round_pair) + 3'd1];
    for (int c = 0; c < 4; c++) begin
      logic guard;
      logic sticky;
      round_floor[c] = 24'($signed(round_source[c]) >>> round_su);
      guard = (round_su != 0) && round_source[c][6'(round_su) - 6'd1];
      sticky = (round_su > 1) && ((round_source[c] & ((40'd1 << (round_su - 5'd1)) - 40'd1)) != 0);
      round_up[c] = guard && (sticky || round_floor[c][0]);
    end
  end

  logic             rounded_valid;
  logic [1:0]       rounded_pair;
  logic             rounded_parity;
  logic [3:0][23:0] rounded_floor;
  logic [3:0]       rounded_up;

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
      rounded_floor <= round_floor;
      rounded_up <= round_up;
    end
  end

  // PIVOT ROW AND COLUMN
  // Entries of the pivot row k are kept as stored. Row k reads them conjugated for j < k, column k for j > k.
  function automatic logic [23:0] negate_saturate(logic [23:0] value);
    if (value == 24'h800000) begin
      return 24'h7fffff;
    end
    return -value;
  endfunction

  function automatic logic [23:0] column_im(logic detect, logic [23:0] stored, logic [2:0] row, logic [2:0] pivot);
    return (detect && row > pivot) ? negate_saturate(stored) : stored;
  endfunction

  assign row_re = ctx_column_re[row_parity][row_select];
  assign row_im = (row_select < ctx_pivot[row_parity]) ? negate_saturate(ctx_column_im[row_parity][row_select])
                                                        : ctx_column_im[row_parity][row_select];

  // P STORE DATA CAPTURE
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (port_valid[port] && !port_column) begin
        ctx_diagonal[port_parity][port_index[port]] <= port_re[port];
      end
      if (port_valid[port] && port_column) begin
        ctx_column_re[port_parity][port_index[port]] <= port_re[port];
        ctx_column_im[port_parity][port_index[port]] <= port_im[port];
      end
    end
    if (rounded_valid) begin
      ctx_column_re[rounded_parity][pair_row(rounded_pair)] <= rounded_floor[0] + 24'(rounded_up[0]);
      ctx_column_im[rounded_parity][pair_row(rounded_pair)] <= rounded_floor[1] + 24'(rounded_up[1]);
      ctx_column_re[rounded_parity][pair_row(rounded_pair) + 3'd1] <= rounded_floor[2] + 24'(rounded_up[2]);
      ctx_column_im[rounded_parity][pair_row(rounded_pair) + 3'd1] <= rounded_floor[3] + 24'(rounded_up[3]);
    end
  end

  // ARGMIN
  // Smallest diagonal over the remaining layers, ties to the lower index: two levels, then the last.
  typedef struct packed {
    logic        valid;
    logic [2:0]  index;
    logic [23:0] value;
  } candidate_t;

  function automatic candidate_t smaller(candidate_t low, candidate_t high);
    if (!high.valid || (low.valid && $signed(low.value) <= $signed(high.value))) begin
      return low;
    end
    return high;
  endfunction

  logic       argmin_issue;
  logic       argmin_parity;
  candidate_t argmin_half [2];
  candidate_t argmin_stage [2];
  logic       argmin_stage_valid;
  logic       argmin_stage_parity;

  always_comb begin
    candidate_t leaf [8];
    argmin_issue = 1'b0;
    argmin_parity = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (at_age(event_detect[b], ctx_age[b], D_ARGMIN)) begin
        argmin_issue = 1'b1;
        argmin_parity = 1'(b);
      end
    end
    for (int j = 0; j < 8; j++) begin
      leaf[j].valid = ctx_rows[argmin_parity][j];
      leaf[j].index = 3'(j);
      leaf[j].value = ctx_diagonal[argmin_parity][j];
    end
    argmin_half[0] = smaller(smaller(leaf[0], leaf[1]), smaller(leaf[2], leaf[3]));
    argmin_half[1] = smaller(smaller(leaf[4], leaf[5]), smaller(leaf[6], leaf[7]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      argmin_stage_valid <= 1'b0;
    end else begin
      argmin_stage_valid <= argmin_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (argmin_issue) begin
      argmin_stage[0] <= argmin_half[0];
      argmin_stage[1] <= argmin_half[1];
      argmin_stage_parity <= argmin_parity;
    end
  end

  candidate_t argmin_result;

  assign argmin_result = smaller(argmin_stage[0], argmin_stage[1]);

  always_ff @(posedge clk) begin
    if (argmin_stage_valid) begin
      ctx_pivot[argmin_stage_parity] <= argmin_result.index;
      ctx_pivot_value[argmin_stage_parity] <= argmin_result.value;
    end
  end

  always_comb begin
    pivot_valid = 1'b0;
    pivot_layer = ctx_pivot[0];
    for (int b = 0; b < 2; b++) begin
      if (at_age(event_detect[b], ctx_age[b], D_RECIP)) begin
        pivot_valid = 1'b1;
        pivot_layer = ctx_pivot[b];
      end
    end
  end

  // MULTIPLIERS
  // Four 27 x 24 bit signed multipliers, each split at bit 12 of b into two registered halves.
  localparam logic [1:0] OP_SQUARE = 2'd0;
  localparam logic [1:0] OP_PRODUCT = 2'd1;
  localparam logic [1:0] OP_SCALE = 2'd2;
  localparam logic [1:0] OP_SINR = 2'd3;

  logic [7:0][25:0] norm;          // rne(|u_j|^2, 22)

  logic             mul_issue;
  logic [1:0]       mul_op;
  logic [1:0]       mul_index;
  logic             mul_parity;
  logic [3:0][26:0] mul_a;
  logic [3:0][23:0] mul_b;

  // Load of the rank-one operands into the clean buffer
  logic       load_active;
  logic       load_parity;
  logic [2:0] load_count;
  logic       load_issue;

  always_comb begin
    logic [1:0] op;
    logic [1:0] index;
    logic       parity;
    logic       fixed;
    fixed = 1'b0;
    op = OP_SQUARE;
    index = '0;
    parity = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 4; p++) begin
        if (at_age(event_update[b], ctx_age[b], U_SQUARE + p) || at_age(event_detect[b], ctx_age[b], D_SQUARE + p)) begin
          fixed = 1'b1;
          op = OP_SQUARE;
          index = 2'(p);
          parity = 1'(b);
        end
      end
      if (at_age(event_update[b], ctx_age[b], U_PRODUCT) || at_age(event_detect[b], ctx_age[b], D_PRODUCT)) begin
        fixed = 1'b1;
        op = OP_PRODUCT;
        index = 2'd0;
        parity = 1'(b);
      end
      if (at_age(event_update[b], ctx_age[b], U_PRODUCT + 1) || at_age(event_detect[b], ctx_age[b], D_PRODUCT + 2)) begin
        fixed = 1'b1;
        op = OP_PRODUCT;
        index = 2'd1;
        parity = 1'(b);
      end
      if (at_age(event_detect[b], ctx_age[b], D_SINR)) begin
        fixed = 1'b1;
        op = OP_SINR;
        index = 2'd0;
        parity = 1'(b);
      end
    end
    load_issue = load_active && !fixed;
    mul_issue = fixed || load_issue;
    if (fixed) begin
      mul_op = op;
      mul_index = index;
      mul_parity = parity;
    end else begin
      mul_op = OP_SCALE;
      mul_index = load_count[1:0];
      mul_parity = load_parity;
    end
  end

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
      operand_im[r] = column_im(ctx_detect[mul_parity], ctx_column_im[mul_parity][mul_row + 3'(r)],
                                mul_row + 3'(r), ctx_pivot[mul_parity]);
    end
    mul_a = '0;
    mul_b = '0;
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
          mul_b[i] = 24'(mul_ym);
        end
      end
      OP_SCALE: begin
        mul_a[0] = 27'($signed(operand_re[0]));
        mul_a[1] = 27'($signed(operand_im[0]));
        mul_a[2] = 27'($signed(operand_re[1]));
        mul_a[3] = 27'($signed(operand_im[1]));
        for (int i = 0; i < 4; i++) begin
          mul_b[i] = 24'(mul_ym);
        end
      end
      default: begin
        mul_a[0] = 27'(ctx_noise_mant[mul_parity]);
        mul_b[0] = 24'(mul_ym);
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

  logic [3:0][26:0] operand_a;
  logic [3:0][23:0] operand_b;
  logic             operand_valid;
  logic [1:0]       operand_op;
  logic [1:0]       operand_index;
  logic             operand_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= mul_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_issue) begin
      operand_a <= mul_a;
      operand_b <= mul_b;
      operand_op <= mul_op;
      operand_index <= mul_index;
      operand_parity <= mul_parity;
    end
  end

  logic [3:0][38:0] mul_low;
  logic [3:0][38:0] mul_high;
  logic             mul_stage_valid;
  logic [1:0]       mul_stage_op;
  logic [1:0]       mul_stage_index;
  logic             mul_stage_parity;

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

  logic [3:0][50:0] product;
  logic             product_valid;
  logic [1:0]       product_op;
  logic [1:0]       product_index;
  logic             product_parity;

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
  function automatic logic [25:0] round_norm(logic [50:0] sum);
    logic [28:0] floor_value;
    logic        up;
    floor_value = sum[50:22];
    up = sum[21] && ((sum[20:0] != 0) || sum[22]);
    return 26'(floor_value + 29'(up));
  endfunction

  always_ff @(posedge clk) begin
    if (product_valid && product_op == OP_SQUARE) begin
      norm[pair_row(product_index)] <= round_norm(product[0] + product[1]);
      norm[pair_row(product_index) + 3'd1] <= round_norm(product[2] + product[3]);
    end
  end

  // RANK-ONE OPERANDS
  // The clean buffer holds r u_j (A) and u_k (B) of one task until the lanes have taken their last operand.
  function automatic logic [23:0] round_scale(logic [50:0] value);
    logic [28:0] floor_value;
    logic        up;
    floor_value = value[50:22];
    up = value[21] && ((value[20:0] != 0) || value[22]);
    return 24'(floor_value + 29'(up));
  endfunction

  logic load_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_busy <= 1'b0;
      load_parity <= 1'b0;
      load_count <= '0;
      clean_ready <= 1'b0;
    end else begin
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
      if (load_finish[load_parity]) begin
        clean_ready <= 1'b1;
        load_busy <= 1'b0;
        load_parity <= ~load_parity;
      end
      if (clean_done) begin
        clean_ready <= 1'b0;
      end
    end
  end

  // The last scaled pair lands three cycles after its issue.
  logic [2:0] load_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_tail <= '0;
    end else begin
      load_tail <= {load_tail[1:0], load_issue && load_count == 3'd3};
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      load_finish[b] = load_tail[2] && load_parity == 1'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (load_issue) begin
      clean_b_re[mul_row] <= operand_re[0];
      clean_b_im[mul_row] <= operand_im[0];
      clean_b_re[mul_row + 3'd1] <= operand_re[1];
      clean_b_im[mul_row + 3'd1] <= operand_im[1];
      if (load_count == 3'd0) begin
        clean_slot <= ctx_slot[load_parity];
        clean_rows <= ctx_detect[load_parity] ? (ctx_rows[load_parity] & ~(8'd1 << ctx_pivot[load_parity]))
                                              : 8'hff;
        clean_read_shift <= ctx_read_shift[load_parity];
        clean_read_init <= ctx_read_init[load_parity];
        clean_shift <= ctx_shift[load_parity];
      end
    end
    if (product_valid && product_op == OP_SCALE) begin
      clean_a_re[pair_row(product_index)] <= round_scale(product[0]);
      clean_a_im[pair_row(product_index)] <= round_scale(product[1]);
      clean_a_re[pair_row(product_index) + 3'd1] <= round_scale(product[2]);
      clean_a_im[pair_row(product_index) + 3'd1] <= round_scale(product[3]);
    end
  end

  // DIAGONAL UPDATE
  // P_jj - floor(r |u_j|^2 >> sh): shift, subtract, round and saturate, write.

  logic             subtract_valid;
  logic             subtract_group;
  logic             subtract_parity;
  logic [3:0][39:0] subtract_acc;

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
      round_diagonal_up[i] = subtract_acc[i][15] && (subtract_acc[i][16] || subtract_acc[i][14:0] != 0);
      round_diagonal_saturated[i] = round_diagonal_up[i] && subtract_acc[i][39:16] == 24'h7fffff;
    end
  end

  logic       written_saturation;
  logic [22:0] written_mask;
  logic       write_stage_valid;
  logic [3:0] write_stage_saturated;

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
        diagonal_row[i] <= group_row(subtract_group, i);
        diagonal_enable[i] <= ctx_detect[subtract_parity]
                                ? (ctx_rows[subtract_parity][group_row(subtract_group, i)]
                                   && group_row(subtract_group, i) != ctx_pivot[subtract_parity])
                                : 1'b1;
        diagonal_value[i] <= subtract_acc[i][39:16] + 24'(round_diagonal_up[i] && !round_diagonal_saturated[i]);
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
      if (diagonal_enable[i] && !diagonal_value[i][23]) begin
        positive_mask = positive_mask | diagonal_value[i][22:0];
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
    if (length == 0) begin
      return 5'd0;
    end
    return (length >= 5'd22) ? 5'd0 : 5'(5'd22 - length);
  endfunction

  always_comb begin
    done_valid = 1'b0;
    done_slot = ctx_slot[0];
    done_zero = ctx_zero[0];
    for (int b = 0; b < 2; b++) begin
      task_finish[b] = at_age(event_update[b], ctx_age[b], U_DONE) || at_age(event_detect[b], ctx_age[b], D_DONE);
      if (task_finish[b]) begin
        done_valid = 1'b1;
        done_slot = ctx_slot[b];
        done_zero = ctx_zero[b];
      end
    end
  end

  assign done_shift = next_shift(written_mask);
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

  logic signed [11:0] sinr_z;
  logic               sinr_special;
  logic signed [63:0] sinr_difference;

  assign sinr_z = -12'(sinr_scale);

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

  always_comb begin
    sinr_special = sinr_z > 12'sd62;
    if (!sinr_z[11] && !sinr_special) begin
      sinr_difference = 64'(product[0][44:0]) - (64'd1 << sinr_z[5:0]);
    end else begin
      sinr_difference = 64'(product[0][44:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_op == OP_SINR) begin
      difference <= sinr_difference;
      difference_special <= sinr_special;
    end
  end

  logic        magnitude_valid;
  logic [62:0] magnitude;
  logic signed [63:0] magnitude_difference;
  logic        magnitude_special;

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

  logic        normalize_valid;
  logic [5:0]  normalize_shift;
  logic signed [63:0] normalize_difference;
  logic        normalize_special;
  logic [5:0]  magnitude_length;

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

  logic signed [17:0] sinr_floor;
  logic               sinr_up;

  always_comb begin
    sinr_floor = 18'(normalize_difference >>> normalize_shift);
    sinr_up = (normalize_shift != 0) && normalize_difference[normalize_shift - 6'd1]
              && (sinr_floor[0] || ((normalize_difference & ((64'd1 << (normalize_shift - 6'd1)) - 64'd1)) != 0));
  end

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
        if (rounded_sinr > 18'sd32767) begin
          sinr_mant <= 16'h7fff;
        end else if (rounded_sinr < -18'sd32768) begin
          sinr_mant <= 16'h8000;
        end else begin
          sinr_mant <= rounded_sinr[15:0];
        end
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
      assert (!(|recip_update && |recip_detect))
        else $error("pivot: two reciprocal requests in one cycle");
      if (argmin_stage_valid) begin
        assert (argmin_result.valid)
          else $error("pivot: detection stage without a remaining layer");
      end
    end
  end

endmodule
