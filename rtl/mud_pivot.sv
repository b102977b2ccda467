// Pivot unit: scalar work of the update and detection tasks on two shared multipliers, with the reciprocal.
module mud_pivot #(
  parameter int LANES = 2,
  parameter int READ_LATENCY = 3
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

  // CHANNEL ROW OF THE UPDATE
  input  logic [255:0]          h_beat,           // layer j at [32j+31:32j], I in the low half

  // U ACCUMULATORS
  input  logic                  u_valid,
  input  logic                  u_sum,            // both lanes hold halves of row u_row
  input  logic [2:0]            u_row,            // row of lane 0
  input  logic [LANES*40-1:0]   u_re,
  input  logic [LANES*40-1:0]   u_im,

  // P STORE READ DATA
  input  logic [LANES-1:0]      capture_diagonal,
  input  logic [LANES-1:0]      capture_column,
  input  logic [LANES-1:0]      capture_pivot,
  input  logic [LANES*3-1:0]    capture_row,
  input  logic [LANES*24-1:0]   port_re,
  input  logic [LANES*24-1:0]   port_im,

  // RANK-ONE OPERANDS
  output logic                  clean_ready,
  input  logic                  clean_start,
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
  output logic [1:0]            diagonal_enable,
  output logic [5:0]            diagonal_row,     // even row in [2:0], odd row in [5:3]
  output logic [47:0]           diagonal_value,

  // TASK END
  output logic                  done_valid,
  output logic [2:0]            done_slot,
  output logic [4:0]            done_shift,
  output logic                  done_saturation,
  output logic                  done_zero,
  output logic [2:0]            done_pivot,       // smallest new diagonal as the next task reads it

  // SINR
  output logic                  sinr_valid,
  output logic [2:0]            sinr_slot,
  output logic [15:0]           sinr_mant,
  output logic [7:0]            sinr_exp,
  output logic                  sinr_zero
);

  // TIMELINE
  // Ages count cycles from the task's first P store read. An update pushes its u rows into the row store as the
  // lanes finish them and multiplies each by its channel entries for d at once. At LANES = 2 the last two rows
  // are split over both lanes, so row 7 arrives alone. Update loop at LANES = 2 (limit 60):
  //
  //   step                                   age
  //   last u row                              39
  //   its d products, 2 cycles                40
  //   d in the accumulator                    43   reciprocal request
  //   r                                       51   first of four pairs of T = r Nt
  //   first diagonal write pair               55
  //   last diagonal write pair                58
  //
  // A detection stage reads the diagonals at 0 to 3 and its pivot column at 4 to 7, so P_kk reaches the
  // reciprocal at 11 and the writes end at 27.
  localparam int A_STEPS = 64 / LANES;
  localparam int DEPTH = 8 / LANES;
  localparam int LANE_DELAY = 5;

  localparam int U_PUSH_FIRST = 7 + READ_LATENCY + LANE_DELAY;
  localparam int U_PUSH_LAST = A_STEPS - 1 + READ_LATENCY + LANE_DELAY;
  localparam int U_PRODUCT_LAST = (LANES == 2) ? U_PUSH_LAST + 1 : U_PUSH_LAST + 2 * LANES;
  localparam int U_RECIP = U_PRODUCT_LAST + 3;
  localparam int U_ROUND = (U_PUSH_LAST + 2 > U_PRODUCT_LAST) ? U_PUSH_LAST + 2 : U_PRODUCT_LAST;
  localparam int U_T = (U_RECIP + 8 > U_ROUND + 9) ? U_RECIP + 8 : U_ROUND + 9;
  localparam int U_FIRST = U_PUSH_FIRST + 1;

  localparam int D_COLUMN = 4 + READ_LATENCY;
  localparam int D_RECIP = 8 + READ_LATENCY;
  localparam int D_ROUND = D_RECIP;
  localparam int D_T = (D_RECIP + 8 > D_ROUND + 9) ? D_RECIP + 8 : D_ROUND + 9;
  localparam int D_X = D_T + 4;
  localparam int D_FIRST = D_ROUND;

  localparam int WRITE_AHEAD = READ_LATENCY + LANE_DELAY;

  // Age of the update's d product of a row half (0 low, 1 high).
  function automatic int product_age(int row, int half);
    if (LANES == 2 && row == 6) begin
      return U_PUSH_LAST - 3 + half;
    end
    if (LANES == 2 && row == 7) begin
      return U_PUSH_LAST + half;
    end
    return U_PUSH_FIRST + 8 * (row / LANES) + 1 + 2 * (row % LANES) + half;
  endfunction

  // Age at which an update captures the diagonal of a row from the lane reads.
  function automatic int update_capture_age(int row);
    if (LANES == 2 && row == 6) begin
      return 26 + READ_LATENCY;
    end
    if (LANES == 2 && row == 7) begin
      return 31 + READ_LATENCY;
    end
    return 8 * (row / LANES) + (row - LANES + 8) % 8 + READ_LATENCY;
  endfunction

  // A new task may capture diagonals only after the task holding the store has read its last one.
  function automatic int diagonal_gap(int holder_t, int new_detect);
    int gap;
    int capture;
    gap = -128;
    for (int row = 0; row < 8; row++) begin
      capture = (new_detect != 0) ? READ_LATENCY + row / 2 : update_capture_age(row);
      if (holder_t + 3 + row / 2 - capture > gap) begin
        gap = holder_t + 3 + row / 2 - capture;
      end
    end
    return gap;
  endfunction

  localparam int GAP_UU = diagonal_gap(U_T, 0);
  localparam int GAP_UD = diagonal_gap(U_T, 1);
  localparam int GAP_DU = diagonal_gap(D_T, 0);
  localparam int GAP_DD = diagonal_gap(D_T, 1);

  // Row store position of a row when its norm is written, after the shifts of its FIFO since the row re-entered.
  function automatic int norm_position(int round_first, int t_first, int row);
    int fifo;
    int shifts;
    fifo = row % LANES;
    shifts = 0;
    for (int cycle = round_first + row + 1; cycle <= round_first + row + 4; cycle++) begin
      for (int other = 0; other < 8; other++) begin
        if (other % LANES == fifo && cycle == round_first + other) begin
          shifts++;
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (cycle == t_first + pair && ((2 * pair) % LANES == fifo || (2 * pair + 1) % LANES == fifo)) begin
          shifts++;
        end
      end
    end
    return DEPTH - 1 - shifts;
  endfunction

  function automatic logic [15:0] norm_positions(int round_first, int t_first);
    logic [15:0] positions;
    for (int row = 0; row < 8; row++) begin
      positions[2 * row +: 2] = 2'(norm_position(round_first, t_first, row));
    end
    return positions;
  endfunction

  localparam logic [15:0] U_NORM_POSITION = norm_positions(U_ROUND, U_T);
  localparam logic [15:0] D_NORM_POSITION = norm_positions(D_ROUND, D_T);

  // TASK CONTEXTS
  logic [1:0]        ctx_active;
  logic [1:0]        ctx_detect;
  logic [1:0]        ctx_finished;
  logic [1:0]        ctx_copied;
  logic [6:0]        ctx_age [2];
  logic [2:0]        ctx_slot [2];
  logic signed [9:0] ctx_exponent [2];
  logic [7:0]        ctx_rows [2];
  logic [4:0]        ctx_read_shift [2];
  logic [1:0]        ctx_read_init;
  logic [22:0]       ctx_noise_mant [2];
  logic signed [7:0] ctx_noise_exp [2];
  logic [2:0]        ctx_pivot [2];
  logic [22:0]       ctx_ym [2];
  logic [1:0]        ctx_zero;
  logic [5:0]        ctx_shift [2];
  logic [1:0]        ctx_one_valid;
  logic [5:0]        ctx_one_shift [2];

  function automatic logic at_age(logic active, logic [6:0] age, int target);
    return active && (int'(age) == target);
  endfunction

  logic [1:0] event_update;
  logic [1:0] event_detect;

  assign event_update = ctx_active & ~ctx_detect;
  assign event_detect = ctx_active & ctx_detect;

  // START CHECKS
  // The new task's fixed multiplier cycles and reciprocal slot must miss those of the task still in the pivot,
  // its diagonal captures must follow that task's last diagonal read, and the row store must be copied out
  // before its first push.
  logic       other;
  logic       other_busy;
  logic [7:0] other_age;
  logic [7:0] other_first;
  logic [7:0] other_last;
  logic [7:0] other_recip;
  logic [7:0] other_t;
  logic [7:0] gap_update;
  logic [7:0] gap_detect;
  logic [1:0] clean_state;

  localparam logic [1:0] CLEAN_EMPTY = 2'd0;
  localparam logic [1:0] CLEAN_FILLING = 2'd1;
  localparam logic [1:0] CLEAN_READY = 2'd2;
  localparam logic [1:0] CLEAN_TAKEN = 2'd3;

  assign other = ~next_parity;
  assign other_busy = ctx_active[other];
  assign other_age = {1'b0, ctx_age[other]};
  assign other_first = ctx_detect[other] ? 8'(D_FIRST) : 8'(U_FIRST);
  assign other_last = ctx_detect[other] ? 8'(D_X) : 8'(U_T + 3);
  assign other_recip = ctx_detect[other] ? 8'(D_RECIP) : 8'(U_RECIP);
  assign other_t = ctx_detect[other] ? 8'(D_T) : 8'(U_T);
  assign gap_update = ctx_detect[other] ? 8'(GAP_DU) : 8'(GAP_UU);
  assign gap_detect = ctx_detect[other] ? 8'(GAP_DD) : 8'(GAP_UD);

  logic other_copied;
  logic clean_empty;
  logic clean_taken;

  assign other_copied = ctx_copied[other];
  assign clean_empty = clean_state == CLEAN_EMPTY;
  assign clean_taken = clean_state == CLEAN_TAKEN;

  // The clean buffer empties within READ_LATENCY cycles of the lanes taking it, and the copy follows a cycle later.
  function automatic logic start_clear(logic busy, logic [7:0] age, logic [7:0] first, logic [7:0] last,
                                       logic [7:0] recip, logic [7:0] t, logic copied, logic empty, logic taken,
                                       logic [7:0] gap, logic [7:0] new_first, logic [7:0] new_last,
                                       logic [7:0] new_recip, logic [7:0] new_push);
    logic pool_free;
    logic recip_free;
    logic store_free;
    logic rows_free;
    logic clean_free;
    pool_free = age + new_first > last || first > age + new_last;
    recip_free = recip != age + new_recip;
    store_free = age > gap;
    clean_free = empty || (taken && 8'(READ_LATENCY + 1) <= new_push);
    rows_free = copied || (t + 8'd4 <= age + new_push && clean_free);
    return !busy || (pool_free && recip_free && store_free && rows_free);
  endfunction

  assign accept_update = !ctx_active[next_parity]
                         && start_clear(other_busy, other_age, other_first, other_last, other_recip, other_t,
                                        other_copied, clean_empty, clean_taken, gap_update,
                                        8'(U_FIRST), 8'(U_T + 3), 8'(U_RECIP), 8'(U_PUSH_FIRST));
  assign accept_detect = !ctx_active[next_parity]
                         && start_clear(other_busy, other_age, other_first, other_last, other_recip, other_t,
                                        other_copied, clean_empty, clean_taken, gap_detect,
                                        8'(D_FIRST), 8'(D_X), 8'(D_RECIP), 8'(D_COLUMN));

  // CONTEXT CONTROL
  // One in the units of d is 2^g with g = min(46 - E', 62), left out when g < 0.
  logic signed [10:0] start_g;
  logic [1:0]         task_finish;
  logic [1:0]         copy_event;

  assign start_g = 11'sd46 - 11'(start_exponent);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_parity <= 1'b0;
      ctx_active <= '0;
      ctx_finished <= '0;
      ctx_copied <= '0;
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
          ctx_finished[b] <= 1'b0;
          ctx_copied[b] <= 1'b0;
        end else begin
          if (ctx_active[b] && ctx_age[b] != 7'h7f) begin
            ctx_age[b] <= ctx_age[b] + 7'd1;
          end
          if (task_finish[b]) begin
            ctx_finished[b] <= 1'b1;
          end
          if (copy_event[b]) begin
            ctx_copied[b] <= 1'b1;
          end
          if ((ctx_finished[b] || task_finish[b]) && (ctx_copied[b] || copy_event[b])) begin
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
        ctx_one_valid[b] <= !start_g[10];
        ctx_one_shift[b] <= (start_g > 11'sd62) ? 6'd62 : start_g[5:0];
      end
    end
  end

  // MULTIPLIER STEPS
  // Fixed steps by age: d products (update), rounding and squares, T pairs and the SINR product (detection).
  // The r u products of the clean buffer fill the free cycles.
  localparam logic [2:0] OP_PRODUCT = 3'd1;
  localparam logic [2:0] OP_SQUARE = 3'd2;
  localparam logic [2:0] OP_T = 3'd3;
  localparam logic [2:0] OP_SINR = 3'd4;
  localparam logic [2:0] OP_SCALE = 3'd5;

  logic       fixed_valid;
  logic [2:0] fixed_op;
  logic [2:0] fixed_row;
  logic       fixed_half;
  logic       fixed_direct;
  logic       fixed_parity;
  logic       round_valid;
  logic [2:0] round_row;
  logic       round_parity;

  always_comb begin
    fixed_valid = 1'b0;
    fixed_op = OP_PRODUCT;
    fixed_row = '0;
    fixed_half = 1'b0;
    fixed_direct = 1'b0;
    fixed_parity = 1'b0;
    round_valid = 1'b0;
    round_row = '0;
    round_parity = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int row = 0; row < 8; row++) begin
        for (int half = 0; half < 2; half++) begin
          if (at_age(event_update[b], ctx_age[b], product_age(row, half))) begin
            fixed_valid = 1'b1;
            fixed_op = OP_PRODUCT;
            fixed_row = 3'(row);
            fixed_half = 1'(half);
            fixed_direct = LANES == 2 && row == 7 && half == 0;
            fixed_parity = 1'(b);
          end
        end
        if (at_age(event_update[b], ctx_age[b], U_ROUND + row) || at_age(event_detect[b], ctx_age[b], D_ROUND + row)) begin
          round_valid = 1'b1;
          round_row = 3'(row);
          round_parity = 1'(b);
        end
        if (at_age(event_update[b], ctx_age[b], U_ROUND + 1 + row)
            || at_age(event_detect[b], ctx_age[b], D_ROUND + 1 + row)) begin
          fixed_valid = 1'b1;
          fixed_op = OP_SQUARE;
          fixed_row = 3'(row);
          fixed_parity = 1'(b);
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (at_age(event_update[b], ctx_age[b], U_T + pair) || at_age(event_detect[b], ctx_age[b], D_T + pair)) begin
          fixed_valid = 1'b1;
          fixed_op = OP_T;
          fixed_row = 3'(2 * pair);
          fixed_parity = 1'(b);
        end
      end
      if (at_age(event_detect[b], ctx_age[b], D_X)) begin
        fixed_valid = 1'b1;
        fixed_op = OP_SINR;
        fixed_parity = 1'(b);
      end
    end
  end

  // U COLLECTION
  // Row FIFO l takes rows l, l + LANES, ... in order; its tail is the row just pushed, its head the next to go.
  logic [79:0] row_entry [LANES][DEPTH];     // u: re [39:0], im [79:40]; after rounding um [47:0], Nt [73:48]
  logic [39:0] lane_re [LANES];
  logic [39:0] lane_im [LANES];
  logic [39:0] sum_re;
  logic [39:0] sum_im;
  logic [79:0] push_value [LANES];
  logic [LANES-1:0] push_u;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_re[lane] = u_re[40 * lane +: 40];
      lane_im[lane] = u_im[40 * lane +: 40];
    end
  end

  // Halves of a split row never reach 2^37, so their sum is exact in 40 bits.
  assign sum_re = lane_re[0] + lane_re[1];
  assign sum_im = lane_im[0] + lane_im[1];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_sum) begin
        push_u[lane] = u_valid && 32'(u_row) % LANES == lane;
        push_value[lane] = {sum_im, sum_re};
      end else begin
        push_u[lane] = u_valid;
        push_value[lane] = {lane_im[lane], lane_re[lane]};
      end
    end
  end

  // Magnitude mask of the task's u components, for su = max(0, bitlen(max |u|) - 22).
  function automatic logic [39:0] magnitude40(logic [39:0] value);
    return value[39] ? -value : value;
  endfunction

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

  logic [39:0] arrival_mask;
  logic [39:0] magnitude_mask;
  logic [5:0]  mask_length;
  logic [4:0]  u_shift;

  always_comb begin
    arrival_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (push_u[lane]) begin
        arrival_mask = arrival_mask | magnitude40(push_value[lane][39:0]) | magnitude40(push_value[lane][79:40]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (u_valid) begin
      magnitude_mask <= (u_row == 3'd0) ? arrival_mask : (magnitude_mask | arrival_mask);
    end
  end

  assign mask_length = bit_length40(magnitude_mask);

  always_ff @(posedge clk) begin
    u_shift <= (mask_length > 6'd22) ? 5'(mask_length - 6'd22) : 5'd0;
  end

  // ROUNDING
  // um = rne(u, su), one row a cycle from the head of its FIFO; a detection's column is already 24 bits (su = 0).
  function automatic logic [23:0] round_shift(logic [39:0] value, logic [4:0] shift);
    logic [23:0] floor_value;
    logic        guard;
    logic        sticky;
    floor_value = 24'($signed(value) >>> shift);
    guard = (shift != 5'd0) && value[6'(shift) - 6'd1];
    sticky = (shift > 5'd1) && ((value & ((40'd1 << (shift - 5'd1)) - 40'd1)) != 40'd0);
    return floor_value + 24'(guard && (sticky || floor_value[0]));
  endfunction

  logic [79:0] round_head;
  logic [4:0]  round_amount;
  logic [23:0] rounded_re;
  logic [23:0] rounded_im;
  logic [23:0] square_re;
  logic [23:0] square_im;

  always_comb begin
    round_head = row_entry[0][0];
    for (int fifo = 0; fifo < LANES; fifo++) begin
      if (32'(round_row) % LANES == fifo) begin
        round_head = row_entry[fifo][0];
      end
    end
  end

  assign round_amount = ctx_detect[round_parity] ? 5'd0 : u_shift;
  assign rounded_re = round_shift(round_head[39:0], round_amount);
  assign rounded_im = round_shift(round_head[79:40], round_amount);

  always_ff @(posedge clk) begin
    if (round_valid) begin
      square_re <= rounded_re;
      square_im <= rounded_im;
    end
  end

  // ROW STORE
  // Each FIFO shifts when a row enters: a lane result, a pivot column entry, a rounded row, or a row going round
  // for its T step. Norms are written into the row where the shifts have taken it.
  logic [LANES-1:0] shift_round;
  logic [LANES-1:0] shift_t;
  logic [LANES-1:0] shift_fifo;
  logic [79:0]      fifo_input [LANES];
  logic             norm_write;
  logic [2:0]       norm_row;
  logic [1:0]       norm_position_now;
  logic [25:0]      norm_value;

  always_comb begin
    for (int fifo = 0; fifo < LANES; fifo++) begin
      shift_round[fifo] = round_valid && 32'(round_row) % LANES == fifo;
      shift_t[fifo] = fixed_valid && fixed_op == OP_T
                      && (32'(fixed_row) % LANES == fifo || (32'(fixed_row) + 1) % LANES == fifo);
      shift_fifo[fifo] = push_u[fifo] || capture_column[fifo] || shift_round[fifo] || shift_t[fifo];
      if (push_u[fifo]) begin
        fifo_input[fifo] = push_value[fifo];
      end else if (capture_column[fifo]) begin
        fifo_input[fifo] = {40'($signed(port_im[24 * fifo +: 24])), 40'($signed(port_re[24 * fifo +: 24]))};
      end else if (shift_round[fifo]) begin
        fifo_input[fifo] = {row_entry[fifo][0][79:48], rounded_im, rounded_re};
      end else begin
        fifo_input[fifo] = row_entry[fifo][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int fifo = 0; fifo < LANES; fifo++) begin
      for (int position = 0; position < DEPTH; position++) begin
        if (shift_fifo[fifo]) begin
          if (position == DEPTH - 1) begin
            row_entry[fifo][position] <= fifo_input[fifo];
          end else begin
            row_entry[fifo][position] <= row_entry[fifo][position + 1];
          end
        end
        if (norm_write && 32'(norm_row) % LANES == fifo && 32'(norm_position_now) == position) begin
          row_entry[fifo][position][73:48] <= norm_value;
        end
      end
    end
  end

  // OPERANDS
  // a is 27 bits and b 24 bits, both signed. A d product splits u at bit 26; the im product takes -Him.
  logic [26:0] issue_a [2];
  logic [23:0] issue_b [2];
  logic        issue_valid;
  logic [2:0]  issue_op;
  logic [2:0]  issue_row;
  logic        issue_half;
  logic        issue_parity;
  logic        issue_first;

  logic        scale_issue;
  logic [3:0]  scale_count;
  logic [23:0] clean_um_re [8];
  logic [23:0] clean_um_im [8];
  logic [22:0] clean_ym;

  logic [39:0] product_re;
  logic [39:0] product_im;
  logic [15:0] channel_re;
  logic [15:0] channel_im;
  logic [22:0] ym_now;
  logic [25:0] norm_even;
  logic [25:0] norm_odd;
  logic [1:0]  recip_capture;
  logic [22:0] recip_out_mant;

  always_comb begin
    product_re = row_entry[0][DEPTH - 1][39:0];
    product_im = row_entry[0][DEPTH - 1][79:40];
    for (int fifo = 0; fifo < LANES; fifo++) begin
      if (32'(fixed_row) % LANES == fifo) begin
        product_re = row_entry[fifo][DEPTH - 1][39:0];
        product_im = row_entry[fifo][DEPTH - 1][79:40];
      end
    end
    if (fixed_direct) begin
      product_re = sum_re;
      product_im = sum_im;
    end
    channel_re = h_beat[32 * fixed_row +: 16];
    channel_im = h_beat[32 * fixed_row + 16 +: 16];
    norm_even = row_entry[0][0][73:48];
    norm_odd = row_entry[0][0][73:48];
    for (int fifo = 0; fifo < LANES; fifo++) begin
      if (32'(fixed_row) % LANES == fifo) begin
        norm_even = row_entry[fifo][0][73:48];
      end
      if ((32'(fixed_row) + 1) % LANES == fifo) begin
        norm_odd = row_entry[fifo][0][73:48];
      end
    end
    ym_now = recip_capture[fixed_parity] ? recip_out_mant : ctx_ym[fixed_parity];
  end

  assign scale_issue = !fixed_valid && clean_state == CLEAN_FILLING && scale_count != 4'd8;
  assign issue_valid = fixed_valid || scale_issue;
  assign issue_op = fixed_valid ? fixed_op : OP_SCALE;
  assign issue_row = fixed_valid ? fixed_row : scale_count[2:0];
  assign issue_half = fixed_half;
  assign issue_parity = fixed_parity;
  assign issue_first = fixed_row == 3'd0 && !fixed_half;

  always_comb begin
    issue_a[0] = '0;
    issue_a[1] = '0;
    issue_b[0] = '0;
    issue_b[1] = '0;
    case (issue_op)
      OP_PRODUCT: begin
        issue_a[0] = fixed_half ? 27'($signed(product_re[39:26])) : {1'b0, product_re[25:0]};
        issue_a[1] = fixed_half ? 27'($signed(product_im[39:26])) : {1'b0, product_im[25:0]};
        issue_b[0] = 24'($signed(channel_re));
        issue_b[1] = 24'sd0 - 24'($signed(channel_im));
      end
      OP_SQUARE: begin
        issue_a[0] = 27'($signed(square_re));
        issue_a[1] = 27'($signed(square_im));
        issue_b[0] = square_re;
        issue_b[1] = square_im;
      end
      OP_T: begin
        issue_a[0] = {1'b0, norm_even};
        issue_a[1] = {1'b0, norm_odd};
        issue_b[0] = {1'b0, ym_now};
        issue_b[1] = {1'b0, ym_now};
      end
      OP_SINR: begin
        issue_a[0] = {4'b0, ctx_noise_mant[fixed_parity]};
        issue_b[0] = {1'b0, ym_now};
      end
      default: begin
        issue_a[0] = 27'($signed(clean_um_re[scale_count[2:0]]));
        issue_a[1] = 27'($signed(clean_um_im[scale_count[2:0]]));
        issue_b[0] = {1'b0, clean_ym};
        issue_b[1] = {1'b0, clean_ym};
      end
    endcase
  end

  // MULTIPLIERS
  // Two 27 x 24 bit signed multipliers behind an operand register, each split at bit 12 of b into two halves
  // that are added in the next stage.
  function automatic logic signed [38:0] half_product(logic [26:0] a, logic [12:0] b);
    logic signed [38:0] a_wide;
    logic signed [38:0] b_wide;
    a_wide = 39'($signed(a));
    b_wide = 39'($signed(b));
    return a_wide * b_wide;
  endfunction

  logic [26:0] operand_a [2];
  logic [23:0] operand_b [2];
  logic        operand_valid;
  logic [2:0]  operand_op;
  logic [2:0]  operand_row;
  logic        operand_half;
  logic        operand_parity;
  logic        operand_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      operand_op <= issue_op;
      operand_row <= issue_row;
      operand_half <= issue_half;
      operand_parity <= issue_parity;
      operand_first <= issue_first;
      for (int unit = 0; unit < 2; unit++) begin
        operand_a[unit] <= issue_a[unit];
        operand_b[unit] <= issue_b[unit];
      end
    end
  end

  logic signed [38:0] mul_low [2];
  logic signed [38:0] mul_high [2];
  logic               mul_valid;
  logic [2:0]         mul_op;
  logic [2:0]         mul_row;
  logic               mul_half;
  logic               mul_parity;
  logic               mul_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      mul_op <= operand_op;
      mul_row <= operand_row;
      mul_half <= operand_half;
      mul_parity <= operand_parity;
      mul_first <= operand_first;
      for (int unit = 0; unit < 2; unit++) begin
        mul_low[unit] <= half_product(operand_a[unit], {1'b0, operand_b[unit][11:0]});
        mul_high[unit] <= half_product(operand_a[unit], {operand_b[unit][23], operand_b[unit][23:12]});
      end
    end
  end

  // d ACCUMULATOR
  // Holds dm + one; both products of a step go in at once, shifted by 26 for the high halves of u.
  logic signed [63:0] d_acc;
  logic signed [63:0] d_base;
  logic signed [63:0] d_term [4];

  always_comb begin
    d_base = d_acc;
    if (mul_first) begin
      d_base = ctx_one_valid[mul_parity] ? (64'sd1 <<< ctx_one_shift[mul_parity]) : 64'sd0;
    end
    for (int unit = 0; unit < 2; unit++) begin
      d_term[2 * unit] = 64'(mul_low[unit]);
      d_term[2 * unit + 1] = 64'(mul_high[unit]) <<< 12;
      if (mul_half) begin
        d_term[2 * unit] = 64'(mul_low[unit]) <<< 26;
        d_term[2 * unit + 1] = 64'(mul_high[unit]) <<< 38;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mul_valid && mul_op == OP_PRODUCT) begin
      d_acc <= d_base + d_term[0] + d_term[1] + d_term[2] + d_term[3];
    end
  end

  // PRODUCTS
  logic signed [50:0] product [2];
  logic               product_valid;
  logic [2:0]         product_op;
  logic [2:0]         product_row;
  logic               product_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= mul_valid && mul_op != OP_PRODUCT;
    end
  end

  always_ff @(posedge clk) begin
    if (mul_valid && mul_op != OP_PRODUCT) begin
      product_op <= mul_op;
      product_row <= mul_row;
      product_parity <= mul_parity;
      for (int unit = 0; unit < 2; unit++) begin
        product[unit] <= (51'(mul_high[unit]) <<< 12) + 51'(mul_low[unit]);
      end
    end
  end

  // NORMS
  // Nt = rne(re^2 + im^2, 22) as floor((N + 2^21 - 1 + bit 22 of N) / 2^22).
  logic [47:0] norm_sum;

  assign norm_sum = 48'(product[0]) + 48'(product[1]);
  assign norm_write = product_valid && product_op == OP_SQUARE;
  assign norm_row = product_row;
  assign norm_value = 26'((49'(norm_sum) + 49'h1fffff + 49'(norm_sum[22])) >> 22);
  assign norm_position_now = ctx_detect[product_parity] ? D_NORM_POSITION[2 * product_row +: 2]
                                                         : U_NORM_POSITION[2 * product_row +: 2];

  // RECIPROCAL REQUESTS
  // Fixed slots: the update at U_RECIP, the detection stage at D_RECIP. The noise reciprocal takes a free cycle.
  localparam int RECIP_TAG = 5;

  logic                 recip_in_valid;
  logic [63:0]          recip_in_x;
  logic [RECIP_TAG-1:0] recip_in_tag;
  logic                 recip_out_valid;
  logic [5:0]           recip_out_exp;
  logic                 recip_out_zero;
  logic [RECIP_TAG-1:0] recip_out_tag;

  logic [1:0]  recip_update;
  logic [1:0]  recip_detect;
  logic        recip_parity;
  logic [63:0] one;
  logic [63:0] one_mask;
  logic        below_one;
  logic [23:0] pivot_value;

  // The request cycles are decoded a cycle ahead.
  always_ff @(posedge clk) begin
    if (reset) begin
      recip_update <= '0;
      recip_detect <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        recip_update[b] <= at_age(event_update[b], ctx_age[b], U_RECIP - 1);
        recip_detect[b] <= at_age(event_detect[b], ctx_age[b], D_RECIP - 1);
      end
    end
  end

  // P_kk of a detection stage arrives with its column.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (capture_pivot[lane]) begin
        pivot_value <= port_re[24 * lane +: 24];
      end
    end
  end

  // x = max(dm, 0) + one = (d_acc < one) ? one : d_acc, with one = 2^g or 0.
  assign recip_parity = recip_update[1] || recip_detect[1];
  assign one = ctx_one_valid[recip_parity] ? (64'd1 << ctx_one_shift[recip_parity]) : 64'd0;
  assign one_mask = ctx_one_valid[recip_parity] ? ~((64'd1 << ctx_one_shift[recip_parity]) - 64'd1) : '1;
  assign below_one = d_acc[63] || (d_acc & one_mask) == 64'd0;

  always_comb begin
    recip_in_valid = 1'b0;
    recip_in_x = 64'(sigma_mant);
    recip_in_tag = {2'b00, sigma_slot};
    sigma_ready = 1'b0;
    if (recip_update != 2'b00) begin
      recip_in_valid = 1'b1;
      recip_in_tag = {4'b0100, recip_parity};
      recip_in_x = below_one ? one : d_acc;
    end else if (recip_detect != 2'b00) begin
      recip_in_valid = 1'b1;
      recip_in_tag = {4'b0100, recip_parity};
      recip_in_x = pivot_value[23] ? 64'd0 : 64'(pivot_value);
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
  assign shift_full = ctx_detect[result_parity] ? ($signed({1'b0, recip_out_exp}) - 7'sd16)
                                                : ($signed({1'b0, recip_out_exp}) - 7'sd20
                                                   - $signed({1'b0, u_shift, 1'b0}));
  assign product_shift = shift_full[6] ? 6'd0 : shift_full[5:0];

  always_ff @(posedge clk) begin
    if (recip_capture != 2'b00) begin
      ctx_ym[result_parity] <= recip_out_mant;
      ctx_zero[result_parity] <= recip_out_zero;
      ctx_shift[result_parity] <= product_shift;
    end
  end

  // DIAGONAL STORE
  // Row j is captured from port j mod LANES, while the lanes read it (update) or at steps 0 to 3 (detection).
  logic [23:0] diagonal_store [8];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 8; row++) begin
      if (capture_diagonal[row % LANES] && capture_row[3 * (row % LANES) +: 3] == 3'(row)) begin
        diagonal_store[row] <= port_re[24 * (row % LANES) +: 24];
      end
    end
  end

  // DIAGONAL UPDATE
  // P_jj - floor(T >> sh) in 40 bits, then rounded half to even, saturated and written, a row pair a cycle.
  logic [7:0]  write_rows;
  logic [39:0] subtract_acc [2];
  logic [1:0]  round_up;
  logic [1:0]  saturate;
  logic        pair_write;

  assign pair_write = product_valid && product_op == OP_T;
  assign write_rows = ctx_detect[product_parity]
                      ? (ctx_rows[product_parity] & ~(8'd1 << ctx_pivot[product_parity])) : 8'hff;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      subtract_acc[q] = {diagonal_store[product_row + 3'(q)], 16'b0}
                        - 40'($unsigned(product[q][49:0]) >> ctx_shift[product_parity]);
      round_up[q] = subtract_acc[q][15] && (subtract_acc[q][16] || subtract_acc[q][14:0] != 15'd0);
      saturate[q] = round_up[q] && subtract_acc[q][39:16] == 24'h7fffff;
    end
  end

  logic [1:0] write_saturated;

  always_ff @(posedge clk) begin
    if (reset) begin
      diagonal_valid <= 1'b0;
    end else begin
      diagonal_valid <= pair_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write) begin
      diagonal_last <= product_row == 3'd6;
      diagonal_parity <= product_parity;
      diagonal_slot <= ctx_slot[product_parity];
      for (int q = 0; q < 2; q++) begin
        diagonal_row[3 * q +: 3] <= product_row + 3'(q);
        diagonal_enable[q] <= write_rows[product_row + 3'(q)];
        diagonal_value[24 * q +: 24] <= subtract_acc[q][39:16] + 24'(round_up[q] && !saturate[q]);
        write_saturated[q] <= saturate[q];
      end
    end
  end

  // NEXT PIVOT AND SHIFT
  // n = clamp(22 - bitlen(largest positive diagonal), 0, 31). The next pivot is the argmin of sat(P << n),
  // which saturates exactly the values at or below -2^(23 - n); those tie, and the lowest of their rows wins.
  // Each negative diagonal keeps bitlen(-P), so the test waits for n without holding the values.
  function automatic logic [4:0] bit_length24(logic [23:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 24; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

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

  logic [22:0] positive_mask;
  logic        tracked_saturation;
  logic [7:0]  tracked_enable;
  logic [4:0]  negative_length [8];
  logic        best_valid;
  logic [2:0]  best_row;
  logic [23:0] best_value;
  logic [22:0] pair_mask;
  logic        pair_saturation;
  logic        candidate_valid;
  logic [2:0]  candidate_row;
  logic [23:0] candidate_value;

  always_comb begin
    pair_mask = '0;
    pair_saturation = 1'b0;
    candidate_valid = best_valid && diagonal_row[2:0] != 3'd0;
    candidate_row = best_row;
    candidate_value = best_value;
    for (int q = 0; q < 2; q++) begin
      if (diagonal_enable[q] && !diagonal_value[24 * q + 23]) begin
        pair_mask = pair_mask | diagonal_value[24 * q +: 23];
      end
      pair_saturation = pair_saturation || (diagonal_enable[q] && write_saturated[q]);
      if (diagonal_enable[q] && (!candidate_valid
                                 || $signed(diagonal_value[24 * q +: 24]) < $signed(candidate_value))) begin
        candidate_valid = 1'b1;
        candidate_row = diagonal_row[3 * q +: 3];
        candidate_value = diagonal_value[24 * q +: 24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diagonal_valid) begin
      positive_mask <= (diagonal_row[2:0] == 3'd0) ? pair_mask : (positive_mask | pair_mask);
      tracked_saturation <= (diagonal_row[2:0] == 3'd0) ? pair_saturation : (tracked_saturation || pair_saturation);
      best_valid <= candidate_valid;
      best_row <= candidate_row;
      best_value <= candidate_value;
      for (int row = 0; row < 8; row++) begin
        for (int q = 0; q < 2; q++) begin
          if (diagonal_row[3 * q +: 3] == 3'(row)) begin
            tracked_enable[row] <= diagonal_enable[q];
            negative_length[row] <= diagonal_value[24 * q + 23]
                                    ? bit_length24(24'd0 - diagonal_value[24 * q +: 24]) : 5'd0;
          end
        end
      end
    end
  end

  logic [4:0] end_shift;
  logic [5:0] clamp_length;
  logic       clamp_any;
  logic [2:0] clamp_row;

  assign end_shift = next_shift(positive_mask);
  assign clamp_length = 6'd24 - 6'(end_shift);

  always_comb begin
    clamp_any = 1'b0;
    clamp_row = '0;
    for (int row = 7; row >= 0; row--) begin
      if (tracked_enable[row] && 6'(negative_length[row]) >= clamp_length) begin
        clamp_any = 1'b1;
        clamp_row = 3'(row);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      task_finish[b] = at_age(event_update[b], ctx_age[b], U_T + 8) || at_age(event_detect[b], ctx_age[b], D_T + 8);
    end
  end

  assign done_valid = task_finish != 2'b00;
  assign done_slot = ctx_slot[task_finish[1]];
  assign done_zero = ctx_zero[task_finish[1]];
  assign done_shift = end_shift;
  assign done_saturation = tracked_saturation;
  assign done_pivot = clamp_any ? clamp_row : best_row;

  always_comb begin
    diagonal_write_soon = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int pair = 0; pair < 4; pair++) begin
        if (at_age(event_update[b], ctx_age[b], U_T + 4 + pair - WRITE_AHEAD)
            || at_age(event_detect[b], ctx_age[b], D_T + 4 + pair - WRITE_AHEAD)) begin
          diagonal_write_soon = 1'b1;
        end
      end
    end
  end

  // CLEAN BUFFER
  // A task's um rows move here in one cycle once its T steps are done and the lanes have taken the previous
  // task's operands; r u is then formed in free multiplier cycles.
  logic [23:0] clean_rum_re [8];
  logic [23:0] clean_rum_im [8];
  logic        copy_parity;
  logic        copy_now;

  always_comb begin
    copy_now = 1'b0;
    copy_parity = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (ctx_active[b] && !ctx_copied[b] && clean_state == CLEAN_EMPTY
          && int'(ctx_age[b]) >= (ctx_detect[b] ? D_T + 4 : U_T + 4)) begin
        copy_now = 1'b1;
        copy_parity = 1'(b);
      end
    end
    copy_event = copy_now ? (2'b01 << copy_parity) : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clean_state <= CLEAN_EMPTY;
      scale_count <= '0;
    end else begin
      if (copy_now) begin
        clean_state <= CLEAN_FILLING;
        scale_count <= '0;
      end
      if (scale_issue) begin
        scale_count <= scale_count + 4'd1;
      end
      if (product_valid && product_op == OP_SCALE && product_row == 3'd7) begin
        clean_state <= CLEAN_READY;
      end
      if (clean_start) begin
        clean_state <= CLEAN_TAKEN;
      end
      if (clean_done) begin
        clean_state <= CLEAN_EMPTY;
      end
    end
  end

  assign clean_ready = clean_state == CLEAN_READY;

  always_ff @(posedge clk) begin
    if (copy_now) begin
      clean_slot <= ctx_slot[copy_parity];
      clean_rows <= ctx_detect[copy_parity] ? (ctx_rows[copy_parity] & ~(8'd1 << ctx_pivot[copy_parity])) : 8'hff;
      clean_read_shift <= ctx_read_shift[copy_parity];
      clean_read_init <= ctx_read_init[copy_parity];
      clean_shift <= ctx_shift[copy_parity];
      clean_ym <= ctx_ym[copy_parity];
      for (int row = 0; row < 8; row++) begin
        clean_um_re[row] <= row_entry[row % LANES][row / LANES][23:0];
        clean_um_im[row] <= row_entry[row % LANES][row / LANES][47:24];
      end
    end
    for (int row = 0; row < 8; row++) begin
      if (product_valid && product_op == OP_SCALE && product_row == 3'(row)) begin
        clean_rum_re[row] <= 24'((product[0] + 51'h1fffff + 51'(product[0][22])) >>> 22);
        clean_rum_im[row] <= 24'((product[1] + 51'h1fffff + 51'(product[1][22])) >>> 22);
      end
    end
  end

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      clean_a_re[24 * row +: 24] = clean_rum_re[row];
      clean_a_im[24 * row +: 24] = clean_rum_im[row];
      clean_b_re[24 * row +: 24] = clean_um_re[row];
      clean_b_im[24 * row +: 24] = clean_um_im[row];
    end
  end

  // SINR
  // sigma^-2 / P_kk - 1 with value m 2^(e - 15), scale = ce + r_exp, r_exp = -2 - kk - E'. The product p lies in
  // [2^42, 2^44]. For 0 <= z = -scale <= 45 the difference p - 2^z fits 47 bits; for 46 <= z <= 62 it is
  // negative with bitlen z, so m = rne(p, z - 15) - 2^15 and e = 0; z > 62 gives a fixed result.
  logic signed [10:0] sinr_scale;
  logic [2:0]         sinr_stage_slot;
  logic               sinr_stage_zero;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (recip_capture[b] && ctx_detect[b]) begin
        sinr_scale <= 11'(ctx_noise_exp[b]) - 11'sd2 - $signed({5'b0, recip_out_exp}) - 11'(ctx_exponent[b]);
        sinr_stage_slot <= ctx_slot[b];
        sinr_stage_zero <= recip_out_zero;
      end
    end
  end

  logic signed [11:0] sinr_z;
  logic               z_special;
  logic               z_large;
  logic               z_small;

  assign sinr_z = 12'sd0 - 12'(sinr_scale);
  assign z_special = sinr_z > 12'sd62;
  assign z_large = sinr_z > 12'sd45 && !z_special;
  assign z_small = sinr_z >= 12'sd0 && sinr_z <= 12'sd45;

  logic               difference_valid;
  logic signed [46:0] difference;
  logic               difference_large;
  logic               difference_special;
  logic [5:0]         difference_z;

  always_ff @(posedge clk) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= product_valid && product_op == OP_SINR;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_op == OP_SINR) begin
      difference <= z_small ? (47'(product[0]) - (47'sd1 <<< sinr_z[5:0])) : 47'(product[0]);
      difference_large <= z_large;
      difference_special <= z_special;
      difference_z <= sinr_z[5:0];
    end
  end

  function automatic logic [5:0] bit_length47(logic [46:0] value);
    logic [5:0] length;
    length = '0;
    for (int i = 0; i < 47; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  logic               normalize_valid;
  logic [5:0]         normalize_shift;
  logic signed [46:0] normalize_difference;
  logic               normalize_large;
  logic               normalize_special;
  logic [5:0]         magnitude_length;

  assign magnitude_length = bit_length47(difference[46] ? (47'sd0 - difference) : difference);

  always_ff @(posedge clk) begin
    if (reset) begin
      normalize_valid <= 1'b0;
    end else begin
      normalize_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      if (difference_large) begin
        normalize_shift <= difference_z - 6'd15;
      end else begin
        normalize_shift <= (magnitude_length > 6'd15) ? magnitude_length - 6'd15 : 6'd0;
      end
      normalize_difference <= difference;
      normalize_large <= difference_large;
      normalize_special <= difference_special;
    end
  end

  // |diff| < 2^(15 + shift), so the rounded mantissa lies in -2^15 .. 2^15 and only 2^15 saturates.
  logic signed [17:0] sinr_floor;
  logic               sinr_up;

  assign sinr_floor = 18'(normalize_difference >>> normalize_shift);
  assign sinr_up = (normalize_shift != 6'd0) && normalize_difference[normalize_shift - 6'd1]
                   && (sinr_floor[0]
                       || ((normalize_difference & ((47'sd1 <<< (normalize_shift - 6'd1)) - 47'sd1)) != 47'sd0));

  logic               rounded_sinr_valid;
  logic signed [17:0] rounded_sinr;
  logic [5:0]         rounded_sinr_shift;
  logic               rounded_sinr_large;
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
      rounded_sinr_large <= normalize_large;
      rounded_sinr_special <= normalize_special;
    end
  end

  logic signed [12:0] sinr_exponent_full;

  assign sinr_exponent_full = $signed({7'b0, rounded_sinr_shift}) + 13'(sinr_scale) + 13'sd15;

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
      end else if (rounded_sinr_large) begin
        sinr_mant <= 16'(rounded_sinr - 18'sd32768);
        sinr_exp <= 8'd0;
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
        if (at_age(event_update[b], ctx_age[b], U_PUSH_LAST)) begin
          assert (u_valid)
            else $error("pivot: last u row missing at its fixed cycle");
        end
        if (at_age(event_update[b], ctx_age[b], U_RECIP + 8) || at_age(event_detect[b], ctx_age[b], D_RECIP + 8)) begin
          assert (recip_capture[b])
            else $error("pivot: reciprocal result missing at its fixed cycle");
        end
      end
      assert (!(recip_update != 2'b00 && recip_detect != 2'b00))
        else $error("pivot: two reciprocal requests in one cycle");
      assert (!(task_finish == 2'b11))
        else $error("pivot: two tasks end in one cycle");
      assert (!(scale_issue && fixed_valid))
        else $error("pivot: scale step in a fixed multiplier cycle");
      if (start_valid && start_detect) begin
        assert (start_rows[start_pivot])
          else $error("pivot: detection stage pivot %0d is not a remaining layer", start_pivot);
      end
      if (done_valid && tracked_enable != 8'd0) begin
        assert (best_valid)
          else $error("pivot: no next pivot among the written diagonals");
      end
    end
  end

endmodule
