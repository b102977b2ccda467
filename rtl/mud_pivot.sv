// Pivot unit: scalar work of the update and detection tasks on two shared multipliers, with the reciprocal.
module mud_pivot #(
  parameter int LANES = 2,
  parameter int READ_LATENCY = 3
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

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
  //   su, from the magnitudes of the rows     42   rounding of rows 0 to 7 at 42 to 49, squares at 44 to 51
  //   r                                       51
  //   T = r Nt, four row pairs                52
  //   first diagonal write pair               56
  //   last diagonal write pair                59
  //
  // A detection stage reads the diagonals at 0 to 3 and its pivot column at 4 to 7, so P_kk reaches the
  // reciprocal at 11 and the writes end at 28.
  localparam int A_STEPS = 64 / LANES;
  localparam int DEPTH = 8 / LANES;
  localparam int LANE_DELAY = 5;

  localparam int U_PUSH_FIRST = 7 + READ_LATENCY + LANE_DELAY;
  localparam int U_PUSH_LAST = A_STEPS - 1 + READ_LATENCY + LANE_DELAY;
  localparam int U_PRODUCT_LAST = (LANES == 2) ? U_PUSH_LAST + 1 : U_PUSH_LAST + 2 * LANES;
  localparam int U_RECIP = U_PRODUCT_LAST + 3;
  localparam int U_ROUND = (U_PUSH_LAST + 3 > U_PRODUCT_LAST) ? U_PUSH_LAST + 3 : U_PRODUCT_LAST;
  localparam int U_T = (U_RECIP + 8 > U_ROUND + 10) ? U_RECIP + 8 : U_ROUND + 10;
  localparam int U_FIRST = U_PUSH_FIRST + 1;

  localparam int D_COLUMN = 4 + READ_LATENCY;
  localparam int D_RECIP = 8 + READ_LATENCY;
  localparam int D_ROUND = D_RECIP;
  localparam int D_T = (D_RECIP + 8 > D_ROUND + 10) ? D_RECIP + 8 : D_ROUND + 10;
  localparam int D_X = D_T + 4;
  localparam int D_FIRST = D_ROUND;

  localparam int WRITE_AHEAD = READ_LATENCY + LANE_DELAY;

  // Age of the update's d product of a row, re part (0) or im part (1).
  function automatic int product_age(int row, int part);
    if (LANES == 2 && row == 6) begin
      return U_PUSH_LAST - 3 + part;
    end
    if (LANES == 2 && row == 7) begin
      return U_PUSH_LAST + part;
    end
    return U_PUSH_FIRST + 8 * (row / LANES) + 1 + 2 * (row % LANES) + part;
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
      if (holder_t + 2 + row / 2 - capture > gap) begin
        gap = holder_t + 2 + row / 2 - capture;
      end
    end
    return gap;
  endfunction

  localparam int GAP_UU = diagonal_gap(U_T, 0);
  localparam int GAP_UD = diagonal_gap(U_T, 1);
  localparam int GAP_DU = diagonal_gap(D_T, 0);
  localparam int GAP_DD = diagonal_gap(D_T, 1);

  // Row store position of a row when its norm is written, after the shifts of its FIFO since the row re-entered.
  // A row re-enters at the end of cycle round_first + 1 + row and its norm is written at the end of
  // round_first + 5 + row.
  function automatic int norm_position(int round_first, int t_first, int row);
    int fifo;
    int shifts;
    fifo = row % LANES;
    shifts = 0;
    for (int cycle = round_first + row + 2; cycle <= round_first + row + 5; cycle++) begin
      for (int other = 0; other < 8; other++) begin
        if (other % LANES == fifo && cycle == round_first + 1 + other) begin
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

  for (genvar b = 0; b < 2; b++) begin : g_context
    logic              load_clk;
    logic              detect;
    logic [2:0]        slot;
    logic signed [9:0] exponent;
    logic [7:0]        rows;
    logic [4:0]        read_shift;
    logic              read_init;
    logic [22:0]       noise_mant;
    logic signed [7:0] noise_exp;
    logic [2:0]        pivot;
    logic              one_valid;
    logic [5:0]        one_shift;

    mud_clock_gate u_load_gate (
      .clk       (clk),
      .enable    (start_valid && next_parity == 1'(b)),
      .scan_en   (scan_en),
      .gated_clk (load_clk)
    );

    always_ff @(posedge load_clk) begin
      detect <= start_detect;
      slot <= start_slot;
      exponent <= start_exponent;
      rows <= start_rows;
      read_shift <= start_read_shift;
      read_init <= start_read_init;
      noise_mant <= start_noise_mant;
      noise_exp <= start_noise_exp;
      pivot <= start_pivot;
      one_valid <= !start_g[10];
      one_shift <= (start_g > 11'sd62) ? 6'd62 : start_g[5:0];
    end

    assign ctx_detect[b] = detect;
    assign ctx_slot[b] = slot;
    assign ctx_exponent[b] = exponent;
    assign ctx_rows[b] = rows;
    assign ctx_read_shift[b] = read_shift;
    assign ctx_read_init[b] = read_init;
    assign ctx_noise_mant[b] = noise_mant;
    assign ctx_noise_exp[b] = noise_exp;
    assign ctx_pivot[b] = pivot;
    assign ctx_one_valid[b] = one_valid;
    assign ctx_one_shift[b] = one_shift;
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
  logic       fixed_part;
  logic       fixed_direct;
  logic       fixed_parity;
  logic       round_valid;
  logic [2:0] round_row;
  logic       round_parity;

  // The steps are decoded a cycle ahead, so the operand selects come from flops.
  logic       next_fixed;
  logic [2:0] next_op;
  logic [2:0] next_row;
  logic       next_part;
  logic       next_direct;
  logic       next_parity_of_step;
  logic       next_round;
  logic [2:0] next_round_row;
  logic       next_round_parity;

  always_comb begin
    next_fixed = 1'b0;
    next_op = OP_PRODUCT;
    next_row = '0;
    next_part = 1'b0;
    next_direct = 1'b0;
    next_parity_of_step = 1'b0;
    next_round = 1'b0;
    next_round_row = '0;
    next_round_parity = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int row = 0; row < 8; row++) begin
        for (int part = 0; part < 2; part++) begin
          if (at_age(event_update[b], ctx_age[b], product_age(row, part) - 1)) begin
            next_fixed = 1'b1;
            next_op = OP_PRODUCT;
            next_row = 3'(row);
            next_part = 1'(part);
            next_direct = LANES == 2 && row == 7 && part == 0;
            next_parity_of_step = 1'(b);
          end
        end
        if (at_age(event_update[b], ctx_age[b], U_ROUND + row - 1)
            || at_age(event_detect[b], ctx_age[b], D_ROUND + row - 1)) begin
          next_round = 1'b1;
          next_round_row = 3'(row);
          next_round_parity = 1'(b);
        end
        if (at_age(event_update[b], ctx_age[b], U_ROUND + 1 + row)
            || at_age(event_detect[b], ctx_age[b], D_ROUND + 1 + row)) begin
          next_fixed = 1'b1;
          next_op = OP_SQUARE;
          next_row = 3'(row);
          next_parity_of_step = 1'(b);
        end
      end
      for (int pair = 0; pair < 4; pair++) begin
        if (at_age(event_update[b], ctx_age[b], U_T + pair - 1)
            || at_age(event_detect[b], ctx_age[b], D_T + pair - 1)) begin
          next_fixed = 1'b1;
          next_op = OP_T;
          next_row = 3'(2 * pair);
          next_parity_of_step = 1'(b);
        end
      end
      if (at_age(event_detect[b], ctx_age[b], D_X - 1)) begin
        next_fixed = 1'b1;
        next_op = OP_SINR;
        next_parity_of_step = 1'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fixed_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      fixed_valid <= next_fixed;
      round_valid <= next_round;
    end
  end

  always_ff @(posedge clk) begin
    fixed_op <= next_op;
    fixed_row <= next_row;
    fixed_part <= next_part;
    fixed_direct <= next_direct;
    fixed_parity <= next_parity_of_step;
    round_row <= next_round_row;
    round_parity <= next_round_parity;
  end

  // U COLLECTION
  // Row FIFO l takes rows l, l + LANES, ... in order; its tail is the row just pushed, its head the next to go.
  logic [79:0] row_entry [LANES][DEPTH];     // u: re [39:0], im [79:40]; after rounding um [47:0], Nt [73:48]
  logic [53:0] row_low [LANES][DEPTH];       // entry bits [79:74] and [47:0]
  logic [25:0] row_norm [LANES][DEPTH];      // entry bits [73:48]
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

  // Magnitude mask of the task's u components, for su = max(0, bitlen(max |u|) - 22). A value with bitlen(|x|)
  // is formed without a negation: ~x for x < 0 has the same bit length unless x = -2^k, where ~x is a run of
  // ones and the next bit up is added.
  function automatic logic [39:0] magnitude40(logic [39:0] value);
    logic [39:0] flipped;
    logic        power;
    flipped = value ^ {40{value[39]}};
    power = value[39] && ((flipped >> 1) & value) == 40'd0;
    return flipped | (power ? ({flipped[38:0], 1'b1} & ~flipped) : 40'd0);
  endfunction

  function automatic logic [4:0] bit_length18(logic [17:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 18; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  // The mask is taken from the rows just pushed, a cycle after they enter the FIFOs.
  logic [LANES-1:0] pushed;
  logic             pushed_first;
  logic [39:0]      arrival_mask;
  logic [39:0]      magnitude_mask;
  logic [4:0]       mask_length;
  logic [4:0]       u_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      pushed <= '0;
    end else begin
      pushed <= push_u;
    end
  end

  always_ff @(posedge clk) begin
    pushed_first <= u_valid && u_row == 3'd0;
  end

  always_comb begin
    arrival_mask = '0;
    for (int fifo = 0; fifo < LANES; fifo++) begin
      if (pushed[fifo]) begin
        arrival_mask = arrival_mask | magnitude40(row_entry[fifo][DEPTH - 1][39:0])
                       | magnitude40(row_entry[fifo][DEPTH - 1][79:40]);
      end
    end
  end

  logic mask_clk;

  mud_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (pushed != '0),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    magnitude_mask <= pushed_first ? arrival_mask : (magnitude_mask | arrival_mask);
  end

  assign mask_length = bit_length18(magnitude_mask[39:22]);

  // max(0, bitlen(mask) - 22) is the bit length of mask >> 22.
  always_ff @(posedge clk) begin
    u_shift <= mask_length;
  end

  // ROUNDING
  // um = rne(u, su), one row a cycle from the head of its FIFO; a detection's column is already 24 bits (su = 0).
  // The first stage shifts {u, 0} by su, which gives the floor and the guard bit together, and forms the sticky
  // bit; the second adds the rounding bit and puts the row back at the tail of its FIFO.
  function automatic logic [24:0] round_first_stage(logic [39:0] value, logic [4:0] shift);
    logic [40:0] extended;
    logic [24:0] shifted;
    logic        sticky;
    extended = {value, 1'b0};
    shifted = 25'($signed(extended) >>> shift);
    sticky = 1'b0;
    for (int i = 0; i < 39; i++) begin
      if (i + 1 < int'(shift) && value[i]) begin
        sticky = 1'b1;
      end
    end
    return {shifted[0] && (sticky || shifted[1]), shifted[24:1]};
  endfunction

  function automatic logic [23:0] round_second_stage(logic [24:0] staged);
    return staged[23:0] + 24'(staged[24]);
  endfunction

  logic [79:0] round_head;
  logic [4:0]  round_amount;
  logic        staged_valid;
  logic [2:0]  staged_row;
  logic [24:0] staged_re;
  logic [24:0] staged_im;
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

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= round_valid;
    end
  end

  logic staged_clk;

  mud_clock_gate u_staged_gate (
    .clk       (clk),
    .enable    (round_valid),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged_row <= round_row;
    staged_re <= round_first_stage(round_head[39:0], round_amount);
    staged_im <= round_first_stage(round_head[79:40], round_amount);
  end

  assign rounded_re = round_second_stage(staged_re);
  assign rounded_im = round_second_stage(staged_im);

  logic square_clk;

  mud_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (staged_valid),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_re <= rounded_re;
    square_im <= rounded_im;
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
      shift_round[fifo] = staged_valid && 32'(staged_row) % LANES == fifo;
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

  always_comb begin
    for (int fifo = 0; fifo < LANES; fifo++) begin
      for (int position = 0; position < DEPTH; position++) begin
        row_entry[fifo][position] = {row_low[fifo][position][53:48], row_norm[fifo][position],
                                     row_low[fifo][position][47:0]};
      end
    end
  end

  for (genvar fifo = 0; fifo < LANES; fifo++) begin : g_fifo
    logic        shift_clk;
    logic [79:0] shifted [DEPTH];
    logic [53:0] low [DEPTH];

    always_comb begin
      for (int position = 0; position < DEPTH - 1; position++) begin
        shifted[position] = row_entry[fifo][position + 1];
      end
      shifted[DEPTH - 1] = fifo_input[fifo];
    end

    mud_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (shift_fifo[fifo]),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      for (int position = 0; position < DEPTH; position++) begin
        low[position] <= {shifted[position][79:74], shifted[position][47:0]};
      end
    end

    for (genvar position = 0; position < DEPTH; position++) begin : g_low
      assign row_low[fifo][position] = low[position];
    end

    for (genvar position = 0; position < DEPTH; position++) begin : g_norm
      logic        norm_clk;
      logic        norm_here;
      logic [25:0] norm;

      assign norm_here = norm_write && 32'(norm_row) % LANES == fifo && 32'(norm_position_now) == position;

      mud_clock_gate u_norm_gate (
        .clk       (clk),
        .enable    (shift_fifo[fifo] || norm_here),
        .scan_en   (scan_en),
        .gated_clk (norm_clk)
      );

      always_ff @(posedge norm_clk) begin
        norm <= norm_here ? norm_value : shifted[position][73:48];
      end

      assign row_norm[fifo][position] = norm;
    end
  end

  // OPERANDS
  // a is 27 bits and b 24 bits, both signed. A d product splits u at bit 26; the im product takes -Him.
  logic [26:0] issue_a [2];
  logic [23:0] issue_b [2];
  logic [1:0]  issue_negate;
  logic        issue_valid;
  logic [2:0]  issue_op;
  logic [2:0]  issue_row;
  logic        issue_parity;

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
  assign issue_parity = fixed_parity;

  always_comb begin
    issue_a[0] = '0;
    issue_a[1] = '0;
    issue_b[0] = '0;
    issue_b[1] = '0;
    issue_negate = 2'b00;
    case (issue_op)
      OP_PRODUCT: begin
        issue_a[0] = fixed_part ? {1'b0, product_im[25:0]} : {1'b0, product_re[25:0]};
        issue_a[1] = fixed_part ? 27'($signed(product_im[39:26])) : 27'($signed(product_re[39:26]));
        issue_b[0] = fixed_part ? 24'($signed(channel_im)) : 24'($signed(channel_re));
        issue_b[1] = issue_b[0];
        issue_negate = {2{fixed_part}};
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
  // Two 27 x 24 bit signed multipliers. b is recoded into twelve radix-4 Booth digits before the operand
  // register; the partial products are reduced to a sum and a carry row, which are registered. The rows are kept
  // 64 bits wide so that sum + carry is the product sign-extended, and the accumulator takes them as they are.
  localparam int ROWS = 13;
  localparam int WIDTH = 64;

  // A row d a is kept as 28 bits x with d a = x + negative. Its sign bit is inverted, and the 2^27 this adds is
  // taken back by the constant row, which also holds the negative bits.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = -(WIDTH'(24'h555555) << 27);

  // Digit i of b is -2 b[2i+1] + b[2i] + b[2i-1], held as {negative, two, one}. Flipping every negative bit
  // gives the digits of -b (a zero digit stays zero either way).
  function automatic logic [35:0] booth_digits(logic [23:0] b, logic negate);
    logic [24:0] extended;
    logic [2:0]  bits;
    logic [35:0] digits;
    extended = {b, 1'b0};
    for (int i = 0; i < 12; i++) begin
      bits = extended[2 * i +: 3];
      digits[3 * i] = bits[1] ^ bits[0];
      digits[3 * i + 1] = (bits[2] ^ bits[1]) && !(bits[1] ^ bits[0]);
      digits[3 * i + 2] = bits[2] ^ negate;
    end
    return digits;
  endfunction

  function automatic logic [WIDTH-1:0] booth_row(logic [26:0] a, logic [2:0] digit, int position);
    logic [27:0] magnitude;
    logic [27:0] bits;
    magnitude = digit[0] ? {a[26], a} : (digit[1] ? {a, 1'b0} : 28'b0);
    bits = magnitude ^ {28{digit[2]}};
    return WIDTH'({!bits[27], bits[26:0]}) << (2 * position);
  endfunction

  // Levels of 3:2 compressors take the rows in groups of three in order and pass the rest on, until the first
  // two rows hold the sum and the carry.
  function automatic logic [2*WIDTH-1:0] carry_save(logic [ROWS*WIDTH-1:0] rows);
    logic [ROWS*WIDTH-1:0] level;
    logic [ROWS*WIDTH-1:0] next;
    logic [WIDTH-1:0]      x;
    logic [WIDTH-1:0]      y;
    logic [WIDTH-1:0]      z;
    level = rows;
    for (int step = 0; step < 5; step++) begin
      next = '0;
      for (int group = 0; group < ROWS / 3; group++) begin
        x = level[WIDTH * (3 * group) +: WIDTH];
        y = level[WIDTH * (3 * group + 1) +: WIDTH];
        z = level[WIDTH * (3 * group + 2) +: WIDTH];
        next[WIDTH * (2 * group) +: WIDTH] = x ^ y ^ z;
        next[WIDTH * (2 * group + 1) +: WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (int row = 3 * (ROWS / 3); row < ROWS; row++) begin
        next[WIDTH * (2 * (ROWS / 3) + row - 3 * (ROWS / 3)) +: WIDTH] = level[WIDTH * row +: WIDTH];
      end
      level = next;
    end
    return (2 * WIDTH)'(level);
  endfunction

  logic [26:0] operand_a [2];
  logic [35:0] operand_digits [2];
  logic        operand_valid;
  logic [2:0]  operand_op;
  logic [2:0]  operand_row;
  logic        operand_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
    end
  end

  logic operand_clk;

  mud_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_op <= issue_op;
    operand_row <= issue_row;
    operand_parity <= issue_parity;
    for (int unit = 0; unit < 2; unit++) begin
      operand_a[unit] <= issue_a[unit];
      operand_digits[unit] <= booth_digits(issue_b[unit], issue_negate[unit]);
    end
  end

  logic [ROWS*WIDTH-1:0] leaves [2];
  logic [WIDTH-1:0]      tree_sum [2];
  logic [WIDTH-1:0]      tree_carry [2];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      leaves[unit] = '0;
      leaves[unit][WIDTH * 12 +: WIDTH] = SIGN_CONSTANT;
      for (int i = 0; i < 12; i++) begin
        leaves[unit][WIDTH * i +: WIDTH] = booth_row(operand_a[unit], operand_digits[unit][3 * i +: 3], i);
        leaves[unit][WIDTH * 12 + 2 * i] = operand_digits[unit][3 * i + 2];
      end
      {tree_carry[unit], tree_sum[unit]} = carry_save(leaves[unit]);
    end
  end

  logic [WIDTH-1:0] mul_sum [2];
  logic [WIDTH-1:0] mul_carry [2];
  logic             mul_valid;
  logic [2:0]       mul_op;
  logic             mul_product;           // decoded a stage early for the accumulator's selects
  logic             mul_sinr;
  logic [2:0]       mul_row;
  logic             mul_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= operand_valid;
    end
  end

  logic tree_clk;

  mud_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    mul_op <= operand_op;
    mul_product <= operand_op == OP_PRODUCT;
    mul_sinr <= operand_op == OP_SINR;
    mul_row <= operand_row;
    mul_parity <= operand_parity;
    for (int unit = 0; unit < 2; unit++) begin
      mul_sum[unit] <= tree_sum[unit];
      mul_carry[unit] <= tree_carry[unit];
    end
  end

  // ACCUMULATOR
  // Adds the sum and carry rows of both multipliers to a base: dm + one over the d steps (the second multiplier
  // takes the high part of u, shifted by 26), re^2 + im^2 for a square, and p - 2^z for the SINR.
  logic signed [63:0] d_acc;
  logic signed [63:0] d_base;
  logic [63:0]        d_term [4];
  logic signed [63:0] sinr_base;

  // One (2^g or 0) is loaded at the start of the update's window, before its first d step arrives here.
  logic               load_one;
  logic               load_parity;
  logic signed [63:0] one_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_one <= 1'b0;
    end else begin
      load_one <= (event_update[0] && int'(ctx_age[0]) == U_FIRST - 1)
                  || (event_update[1] && int'(ctx_age[1]) == U_FIRST - 1);
    end
  end

  always_ff @(posedge clk) begin
    load_parity <= event_update[1] && int'(ctx_age[1]) == U_FIRST - 1;
  end

  always_comb begin
    one_value = '0;
    for (int i = 0; i < 63; i++) begin
      if (ctx_one_valid[load_parity] && ctx_one_shift[load_parity] == 6'(i)) begin
        one_value[i] = 1'b1;
      end
    end
  end

  always_comb begin
    d_base = 64'sd0;
    if (mul_product) begin
      d_base = d_acc;
    end
    if (mul_sinr) begin
      d_base = sinr_base;
    end
    d_term[0] = mul_sum[0];
    d_term[1] = mul_carry[0];
    d_term[2] = mul_product ? (mul_sum[1] << 26) : mul_sum[1];
    d_term[3] = mul_product ? (mul_carry[1] << 26) : mul_carry[1];
  end

  logic accumulate_clk;

  mud_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (load_one || (mul_valid && (mul_op == OP_PRODUCT || mul_op == OP_SQUARE || mul_op == OP_SINR))),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    d_acc <= load_one ? one_value : (d_base + $signed(d_term[0] + d_term[1] + d_term[2] + d_term[3]));
  end

  // PRODUCTS
  // An r u product has its rounding bit taken here, so the next stage is a short increment.
  function automatic logic round_up22(logic [22:0] value);
    return value[21] && (value[22] || value[20:0] != 21'd0);
  endfunction

  logic [23:0]        diagonal_store [8];
  logic signed [50:0] product_next [2];
  logic signed [50:0] product [2];
  logic [1:0]         product_up;
  logic [23:0]        product_diagonal [2];
  logic [5:0]         product_shift_amount;
  logic               product_valid;
  logic [2:0]         product_op;
  logic [2:0]         product_row;
  logic               product_parity;

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      product_next[unit] = mul_sum[unit][50:0] + mul_carry[unit][50:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= mul_valid && mul_op != OP_PRODUCT;
    end
  end

  logic product_clk;

  mud_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (mul_valid && mul_op != OP_PRODUCT),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_op <= mul_op;
    product_row <= mul_row;
    product_parity <= mul_parity;
    product_shift_amount <= ctx_shift[mul_parity];
    for (int unit = 0; unit < 2; unit++) begin
      product[unit] <= product_next[unit];
      product_up[unit] <= round_up22(product_next[unit][22:0]);
      product_diagonal[unit] <= diagonal_store[mul_row + 3'(unit)];
    end
  end

  // NORMS
  // Nt = rne(re^2 + im^2, 22).
  assign norm_write = product_valid && product_op == OP_SQUARE;
  assign norm_row = product_row;
  assign norm_value = d_acc[47:22] + 26'(round_up22(d_acc[22:0]));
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
  logic [5:0]  acc_length;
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
  logic [23:0] pivot_port;
  logic        pivot_clk;

  always_comb begin
    pivot_port = port_re[23:0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (capture_pivot[lane]) begin
        pivot_port = port_re[24 * lane +: 24];
      end
    end
  end

  mud_clock_gate u_pivot_gate (
    .clk       (clk),
    .enable    (capture_pivot != '0),
    .scan_en   (scan_en),
    .gated_clk (pivot_clk)
  );

  always_ff @(posedge pivot_clk) begin
    pivot_value <= pivot_port;
  end

  // x = max(dm, 0) + one = (d_acc < one) ? one : d_acc, with one = 2^g or 0.
  assign recip_parity = recip_update[1] || recip_detect[1];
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

  assign one = ctx_one_valid[recip_parity] ? (64'd1 << ctx_one_shift[recip_parity]) : 64'd0;
  assign acc_length = bit_length63(d_acc[62:0]);
  assign below_one = d_acc[63] || acc_length <= (ctx_one_valid[recip_parity] ? ctx_one_shift[recip_parity] : 6'd0);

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

  for (genvar b = 0; b < 2; b++) begin : g_result
    logic        result_clk;
    logic [22:0] ym;
    logic        zero;
    logic [5:0]  shift;

    mud_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (recip_capture[b]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      ym <= recip_out_mant;
      zero <= recip_out_zero;
      shift <= product_shift;
    end

    assign ctx_ym[b] = ym;
    assign ctx_zero[b] = zero;
    assign ctx_shift[b] = shift;
  end

  // DIAGONAL STORE
  // Row j is captured from port j mod LANES, while the lanes read it (update) or at steps 0 to 3 (detection).

  for (genvar row = 0; row < 8; row++) begin : g_diagonal
    logic        capture_clk;
    logic [23:0] value;

    mud_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_diagonal[row % LANES] && capture_row[3 * (row % LANES) +: 3] == 3'(row)),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      value <= port_re[24 * (row % LANES) +: 24];
    end

    assign diagonal_store[row] = value;
  end

  // DIAGONAL UPDATE
  // sat(rne(wrap((P_jj << 16) - Y, 40), 16), 24) with Y = floor(T >> sh). The low 16 bits of (P << 16) are zero,
  // so the difference's low half is -Y mod 2^16, its high half is P - Y[39:16] - (Y[15:0] != 0), and the rounding
  // bit depends only on Y[16:0] and bit 0 of P. The result is one 24-bit add with a carry-in, and 2^23 (from
  // 2^23 - 1 rounded up) is the only value that saturates; whether the add gives 2^23 is found beside it, bit by
  // bit from the carries that the sum 2^23 would need.
  function automatic logic sum_is(logic [23:0] a, logic [23:0] b, logic carry_in, logic [23:0] target);
    logic [23:0] needed;
    needed = {(a[22:0] & b[22:0]) | ((a[22:0] | b[22:0]) & ~target[22:0]), carry_in};
    return (a ^ b ^ target) == needed;
  endfunction

  logic [7:0]  write_rows;
  logic [39:0] shifted_t [2];
  logic [1:0]  borrow;
  logic [1:0]  low_half;
  logic [1:0]  round_up;
  logic [23:0] sum [2];
  logic [1:0]  carry_in;
  logic [1:0]  saturate;
  logic        pair_write;

  assign pair_write = product_valid && product_op == OP_T;
  assign write_rows = ctx_detect[product_parity]
                      ? (ctx_rows[product_parity] & ~(8'd1 << ctx_pivot[product_parity])) : 8'hff;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      shifted_t[q] = 40'($unsigned(product[q][49:0]) >> product_shift_amount);
      borrow[q] = shifted_t[q][15:0] != 16'd0;
      low_half[q] = borrow[q] && (!shifted_t[q][15] || shifted_t[q][14:0] == 15'd0);
      round_up[q] = low_half[q] && (shifted_t[q][14:0] != 15'd0
                                    || (product_diagonal[q][0] ^ shifted_t[q][16] ^ borrow[q]));
      carry_in[q] = !borrow[q] || round_up[q];
      sum[q] = product_diagonal[q] + ~shifted_t[q][39:16] + 24'(carry_in[q]);
      saturate[q] = round_up[q] && sum_is(product_diagonal[q], ~shifted_t[q][39:16], carry_in[q], 24'h800000);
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

  logic write_clk;

  mud_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (pair_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    diagonal_last <= product_row == 3'd6;
    diagonal_parity <= product_parity;
    diagonal_slot <= ctx_slot[product_parity];
    for (int q = 0; q < 2; q++) begin
      diagonal_row[3 * q +: 3] <= product_row + 3'(q);
      diagonal_enable[q] <= write_rows[product_row + 3'(q)];
      diagonal_value[24 * q +: 24] <= saturate[q] ? 24'h7fffff : sum[q];
      write_saturated[q] <= saturate[q];
    end
  end

  // a < b for signed values, through a subtraction so that it maps to a prefix adder.
  function automatic logic signed_less(logic [23:0] a, logic [23:0] b);
    logic        less;
    logic [23:0] difference_unused;
    {less, difference_unused} = {a[23], a} - {b[23], b};
    return less;
  endfunction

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

  // bitlen(-value) for a negative value, from ~value as for the u magnitudes.
  function automatic logic [4:0] negative_bit_length(logic [23:0] value);
    return bit_length24(~value) + 5'(((~value >> 1) & value) == 24'd0);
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
  logic        pair_valid;
  logic [2:0]  pair_row;
  logic [23:0] pair_value;
  logic        candidate_valid;
  logic [2:0]  candidate_row;
  logic [23:0] candidate_value;

  // The smaller of the pair is taken as it is written and compared with the running minimum a cycle later.
  always_comb begin
    pair_mask = '0;
    pair_saturation = 1'b0;
    pair_valid = 1'b0;
    pair_row = diagonal_row[2:0];
    pair_value = diagonal_value[23:0];
    for (int q = 0; q < 2; q++) begin
      if (diagonal_enable[q] && !diagonal_value[24 * q + 23]) begin
        pair_mask = pair_mask | diagonal_value[24 * q +: 23];
      end
      pair_saturation = pair_saturation || (diagonal_enable[q] && write_saturated[q]);
    end
    if (diagonal_enable[1] && (!diagonal_enable[0] || signed_less(diagonal_value[47:24], diagonal_value[23:0]))) begin
      pair_row = diagonal_row[5:3];
      pair_value = diagonal_value[47:24];
    end
    pair_valid = diagonal_enable != 2'b00;
  end

  logic        staged_pair_valid;
  logic        staged_pair_first;
  logic        staged_pair_present;
  logic [2:0]  staged_pair_row;
  logic [23:0] staged_pair_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_pair_valid <= 1'b0;
    end else begin
      staged_pair_valid <= diagonal_valid;
    end
  end

  always_comb begin
    candidate_valid = best_valid && !staged_pair_first;
    candidate_row = best_row;
    candidate_value = best_value;
    if (staged_pair_present && (!candidate_valid || signed_less(staged_pair_value, candidate_value))) begin
      candidate_valid = 1'b1;
      candidate_row = staged_pair_row;
      candidate_value = staged_pair_value;
    end
  end

  logic track_clk;

  mud_clock_gate u_track_gate (
    .clk       (clk),
    .enable    (diagonal_valid),
    .scan_en   (scan_en),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    positive_mask <= (diagonal_row[2:0] == 3'd0) ? pair_mask : (positive_mask | pair_mask);
    tracked_saturation <= (diagonal_row[2:0] == 3'd0) ? pair_saturation : (tracked_saturation || pair_saturation);
    staged_pair_first <= diagonal_row[2:0] == 3'd0;
    staged_pair_present <= pair_valid;
    staged_pair_row <= pair_row;
    staged_pair_value <= pair_value;
  end

  logic best_clk;

  mud_clock_gate u_best_gate (
    .clk       (clk),
    .enable    (staged_pair_valid),
    .scan_en   (scan_en),
    .gated_clk (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_valid <= candidate_valid;
    best_row <= candidate_row;
    best_value <= candidate_value;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_track
    logic       pair_clk;
    logic [1:0] enable;
    logic [4:0] length [2];

    mud_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (diagonal_valid && diagonal_row[2:0] == 3'(2 * pair)),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      for (int q = 0; q < 2; q++) begin
        enable[q] <= diagonal_enable[q];
        length[q] <= diagonal_value[24 * q + 23] ? negative_bit_length(diagonal_value[24 * q +: 24]) : 5'd0;
      end
    end

    assign tracked_enable[2 * pair +: 2] = enable;
    assign negative_length[2 * pair] = length[0];
    assign negative_length[2 * pair + 1] = length[1];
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
      task_finish[b] = at_age(event_update[b], ctx_age[b], U_T + 9) || at_age(event_detect[b], ctx_age[b], D_T + 9);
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

  logic copy_clk;

  mud_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_now),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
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

  for (genvar row = 0; row < 8; row++) begin : g_scale
    logic        scale_clk;
    logic [23:0] rum_re;
    logic [23:0] rum_im;

    mud_clock_gate u_scale_gate (
      .clk       (clk),
      .enable    (product_valid && product_op == OP_SCALE && product_row == 3'(row)),
      .scan_en   (scan_en),
      .gated_clk (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      rum_re <= product[0][45:22] + 24'(product_up[0]);
      rum_im <= product[1][45:22] + 24'(product_up[1]);
    end

    assign clean_rum_re[row] = rum_re;
    assign clean_rum_im[row] = rum_im;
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

  logic scale_factor_clk;

  mud_clock_gate u_scale_factor_gate (
    .clk       (clk),
    .enable    ((recip_capture & ctx_detect) != 2'b00),
    .scan_en   (scan_en),
    .gated_clk (scale_factor_clk)
  );

  always_ff @(posedge scale_factor_clk) begin
    sinr_scale <= 11'(ctx_noise_exp[result_parity]) - 11'sd2 - $signed({5'b0, recip_out_exp})
                  - 11'(ctx_exponent[result_parity]);
    sinr_stage_slot <= ctx_slot[result_parity];
    sinr_stage_zero <= recip_out_zero;
  end

  // z = -scale and its ranges are registered; the SINR product comes at least five cycles after the scale.
  logic signed [11:0] sinr_z_next;
  logic [5:0]         sinr_z;
  logic               z_special;
  logic               z_large;
  logic               z_small;

  assign sinr_z_next = 12'sd0 - 12'(sinr_scale);

  always_ff @(posedge clk) begin
    sinr_z <= sinr_z_next[5:0];
    z_special <= sinr_z_next > 12'sd62;
    z_large <= sinr_z_next > 12'sd45 && sinr_z_next <= 12'sd62;
    z_small <= sinr_z_next >= 12'sd0 && sinr_z_next <= 12'sd45;
  end

  // The accumulator forms the difference with base -2^z.
  logic               difference_valid;
  logic signed [46:0] difference;
  logic               difference_large;
  logic               difference_special;
  logic [5:0]         difference_z;

  // -2^z is ones from bit z up.
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      sinr_base[i] = z_small && (i >= 46 || 6'(i) >= sinr_z);
    end
  end

  assign difference_valid = product_valid && product_op == OP_SINR;
  assign difference = d_acc[46:0];
  assign difference_large = z_large;
  assign difference_special = z_special;
  assign difference_z = sinr_z;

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

  // bitlen(|diff|) - 15 as the bit length of the magnitude form (as for the u mask) shifted down by 15.
  logic [46:0] flipped_difference;
  logic [31:0] magnitude_difference;
  logic [14:0] magnitude_low_unused;

  assign flipped_difference = difference ^ {47{difference[46]}};
  assign {magnitude_difference, magnitude_low_unused} = flipped_difference
                                | ((difference[46] && ((flipped_difference >> 1) & difference) == 47'd0)
                                   ? ({flipped_difference[45:0], 1'b1} & ~flipped_difference) : 47'd0);
  assign magnitude_length = bit_length47({15'd0, magnitude_difference});

  always_ff @(posedge clk) begin
    if (reset) begin
      normalize_valid <= 1'b0;
    end else begin
      normalize_valid <= difference_valid;
    end
  end

  logic normalize_clk;

  mud_clock_gate u_normalize_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (normalize_clk)
  );

  always_ff @(posedge normalize_clk) begin
    if (difference_large) begin
      normalize_shift <= difference_z - 6'd15;
    end else begin
      normalize_shift <= magnitude_length;
    end
    normalize_difference <= difference;
    normalize_large <= difference_large;
    normalize_special <= difference_special;
  end

  // |diff| < 2^(15 + shift), so the rounded mantissa lies in -2^15 .. 2^15 and only 2^15 saturates.
  logic signed [17:0] sinr_floor;
  logic               sinr_sticky;
  logic               sinr_up;

  always_comb begin
    sinr_sticky = 1'b0;
    for (int i = 0; i < 46; i++) begin
      if (i + 1 < int'(normalize_shift) && normalize_difference[i]) begin
        sinr_sticky = 1'b1;
      end
    end
  end

  assign sinr_floor = 18'(normalize_difference >>> normalize_shift);
  assign sinr_up = (normalize_shift != 6'd0) && normalize_difference[normalize_shift - 6'd1]
                   && (sinr_floor[0] || sinr_sticky);

  logic               rounded_sinr_valid;
  logic signed [17:0] floor_sinr;
  logic               floor_sinr_up;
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

  logic rounding_clk;

  mud_clock_gate u_rounding_gate (
    .clk       (clk),
    .enable    (normalize_valid),
    .scan_en   (scan_en),
    .gated_clk (rounding_clk)
  );

  always_ff @(posedge rounding_clk) begin
    floor_sinr <= sinr_floor;
    floor_sinr_up <= sinr_up;
    rounded_sinr_shift <= normalize_shift;
    rounded_sinr_large <= normalize_large;
    rounded_sinr_special <= normalize_special;
  end

  logic signed [12:0] sinr_exponent_full;

  assign rounded_sinr = floor_sinr + 18'(floor_sinr_up);
  assign sinr_exponent_full = $signed({7'b0, rounded_sinr_shift}) + 13'(sinr_scale) + 13'sd15;

  always_ff @(posedge clk) begin
    if (reset) begin
      sinr_valid <= 1'b0;
    end else begin
      sinr_valid <= rounded_sinr_valid;
    end
  end

  logic sinr_clk;

  mud_clock_gate u_sinr_gate (
    .clk       (clk),
    .enable    (rounded_sinr_valid),
    .scan_en   (scan_en),
    .gated_clk (sinr_clk)
  );

  always_ff @(posedge sinr_clk) begin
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
