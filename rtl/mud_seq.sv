// Engine sequencer: batch and task order, lane commands, write-back routing and records.
module mud_seq #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,

  // ENGINE BANK
  input  logic                   batch_valid,
  input  logic [2:0]             batch_size,
  input  logic [6*16-1:0]        batch_noise_mant,
  input  logic [6*6-1:0]         batch_noise_exp,
  input  logic [6*16-1:0]        batch_tag,
  output logic                   batch_release,
  output logic                   chan_rd_en,
  output logic [7:0]             chan_rd_addr,
  input  logic [127:0]           chan_rd_data,

  // RECORDS
  output logic                   rec_start,
  output logic [15:0]            rec_tag,
  output logic [2:0]             rec_layer,
  output logic [2:0]             rec_stage,
  output logic signed [9:0]      rec_exponent,
  output logic                   rec_first_of_prb,
  output logic                   rec_last_of_prb,
  output logic [2:0]             rec_slot,
  output logic                   rec_sinr_valid,
  output logic [15:0]            rec_sinr_mant,
  output logic [7:0]             rec_sinr_exp,
  output logic                   rec_zero_divisor,
  output logic                   rec_saturation,
  output logic [LANES-1:0]       wacc_valid,
  output logic [LANES*4-1:0]     wacc_antenna,
  output logic [LANES*40-1:0]    wacc_re,
  output logic [LANES*40-1:0]    wacc_im,
  input  logic                   packer_ready,
  input  logic [9:0]             out_free_words,

  // CONTROL AND STATUS
  input  logic                   cfg_enable,
  output logic                   core_busy,
  output logic                   zero_divisor_event,
  output logic                   saturation_event
);

  localparam int A_CYCLES = 64 / LANES;
  localparam int GROUPS = 16 / LANES;
  localparam int CLEAN_ENTRIES = 28 / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int TAG_WIDTH = 11;
  localparam int LOOP_LIMIT = 60;
  localparam int READ_LATENCY = 4;                  // P store request to data
  localparam int WRITE_DELAY = READ_LATENCY + 5;    // lane operation issue to its write
  localparam logic [3:0] STEP_PIVOT = 4'(READ_LATENCY + 4);
  localparam logic [3:0] STEP_WEIGHTS = STEP_PIVOT + 4'd2;

  localparam logic [1:0] KIND_U = 2'd0;
  localparam logic [1:0] KIND_W = 2'd1;
  localparam logic [1:0] KIND_C = 2'd2;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_UPDATE = 2'd1;
  localparam logic [1:0] PHASE_DETECT = 2'd2;
  localparam logic [1:0] PHASE_CLEAN = 2'd3;

  // OFF-DIAGONAL ENTRIES BY LANE
  // Lane l takes the entries of banks m with m mod LANES = l, so lane reads and writes never meet in a bank.
  function automatic logic [1:0] bank_of(int low, int high);
    int sum;
    sum = low + high + ((low / 4) * (high / 4));
    return 2'(sum % 4);
  endfunction

  function automatic logic [LANES-1:0][CLEAN_ENTRIES-1:0][5:0] clean_table();
    logic [LANES-1:0][CLEAN_ENTRIES-1:0][5:0] table_value;
    int count [LANES];
    table_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      count[lane] = 0;
    end
    for (int low = 0; low < 8; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        int lane;
        lane = int'(bank_of(low, high)) % LANES;
        table_value[lane][count[lane]] = {3'(low), 3'(high)};
        count[lane] = count[lane] + 1;
      end
    end
    return table_value;
  endfunction

  localparam logic [LANES-1:0][CLEAN_ENTRIES-1:0][5:0] CLEAN_TABLE = clean_table();

  function automatic logic [2:0] lowest8(logic [7:0] value);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic int lowest_entry(logic [CLEAN_ENTRIES-1:0] value);
    int index;
    index = 0;
    for (int i = CLEAN_ENTRIES - 1; i >= 0; i--) begin
      if (value[i]) begin
        index = i;
      end
    end
    return index;
  endfunction

  // LANE OPERATIONS
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic       first;
    logic       last;
    logic [2:0] row;
    logic [2:0] column;
    logic [2:0] slot;
    logic [3:0] antenna;
    logic       buffer;
  } lane_op_t;

  typedef struct packed {
    logic [3:0]      valid;
    logic            column;
    logic [3:0][2:0] index;
    logic            parity;
    logic [5:0]      shift;
  } port_op_t;

  // SUBMODULE SIGNALS
  logic [3:0]       read_valid;
  logic [3:0][2:0]  read_row;
  logic [3:0][2:0]  read_column;
  logic [2:0]       read_slot;
  logic [4:0]       read_shift;
  logic             read_init;
  logic [22:0]      read_init_value;
  logic [3:0][23:0] read_re;
  logic [3:0][23:0] read_im;
  logic [3:0]       write_valid;
  logic [3:0][2:0]  write_slot;
  logic [3:0][2:0]  write_row;
  logic [3:0][2:0]  write_column;
  logic [3:0][23:0] write_re;
  logic [3:0][23:0] write_im;

  logic             sigma_valid;
  logic [2:0]       sigma_slot;
  logic [15:0]      sigma_mant;
  logic             sigma_ready;
  logic             sigma_done;
  logic [2:0]       sigma_done_slot;
  logic [22:0]      sigma_inverse_mant;
  logic [5:0]       sigma_inverse_shift;
  logic             sigma_zero;
  logic             accept_update;
  logic             accept_detect;
  logic             next_parity;
  logic             start_valid;
  logic             start_detect;
  logic signed [9:0] start_exponent;
  logic [7:0]       start_rows;
  logic [1:0][127:0] h_beat;
  logic             u_valid;
  logic [LANES-1:0][2:0]  u_row;
  logic [LANES-1:0][39:0] u_re;
  logic [LANES-1:0][39:0] u_im;
  logic             pivot_valid;
  logic [2:0]       pivot_layer;
  logic [23:0]      row_re;
  logic [23:0]      row_im;
  logic             clean_ready;
  logic             clean_done;
  logic [2:0]       clean_slot;
  logic [7:0]       clean_rows;
  logic [4:0]       clean_read_shift;
  logic             clean_read_init;
  logic [5:0]       clean_shift;
  logic [7:0][23:0] clean_a_re;
  logic [7:0][23:0] clean_a_im;
  logic [7:0][23:0] clean_b_re;
  logic [7:0][23:0] clean_b_im;
  logic             diagonal_write_soon;
  logic             diagonal_valid;
  logic             diagonal_last;
  logic             diagonal_parity;
  logic [2:0]       diagonal_slot;
  logic [3:0]       diagonal_enable;
  logic [3:0][2:0]  diagonal_row;
  logic [3:0][23:0] diagonal_value;
  logic             done_valid;
  logic [2:0]       done_slot;
  logic [4:0]       done_shift;
  logic             done_saturation;
  logic             done_zero;
  logic             sinr_valid;
  logic [2:0]       sinr_slot;
  logic [15:0]      sinr_mant;
  logic [7:0]       sinr_exp;
  logic             sinr_zero;

  // PRB STATE
  logic [5:0]            slot_ready;
  logic [5:0][9:0]       slot_exponent;
  logic [5:0][4:0]       slot_shift;
  logic [5:0]            slot_init;
  logic [5:0][22:0]      slot_noise_mant;
  logic [5:0][7:0]       slot_noise_exp;
  logic [5:0]            slot_zero;
  logic [5:0]            slot_saturation;
  logic [5:0]            slot_saturation_before;
  logic [5:0][7:0]       slot_remaining;
  logic [5:0][2:0]       slot_stage;
  logic [5:0]            slot_loop;          // diagonal write-back of the last task pending
  logic [5:0]            slot_clean;         // off-diagonal write-back of the last task pending

  // BATCH
  logic       batch_active;
  logic [2:0] batch_count;
  logic [2:0] sigma_index;
  logic [4:0] task_round;
  logic [2:0] task_slot;
  logic       tasks_started;
  logic [1:0] release_wait;
  logic [1:0] start_guard;
  logic       batch_start;
  logic       release_now;

  assign batch_start = !batch_active && batch_valid && cfg_enable && start_guard == 0;

  // ENGINE PHASE
  logic [1:0] phase;
  logic       start_clean;
  logic       start_task;
  logic       task_detect;
  logic       task_ready;
  logic       clean_taken;
  logic       phase_end;

  // Current A phase
  logic [2:0] current_slot;
  logic       current_parity;
  logic [4:0] current_round;
  logic [9:0] current_exponent;
  logic [4:0] current_shift;
  logic       current_init;
  logic [22:0] current_noise_mant;
  logic [7:0] current_rows;
  logic [2:0] current_pivot;

  // CHANNEL ROW STAGING
  logic       h_loaded;
  logic       h_reading;
  logic [4:0] h_round;
  logic [2:0] h_slot;
  logic [2:0] h_hold;
  logic       h_fetch;

  assign task_detect = task_round >= 5'd16;

  always_comb begin
    logic space;
    space = (out_free_words >= 10'(72 * int'(batch_count)));
    task_ready = batch_active && !tasks_started && slot_ready[task_slot] && !slot_loop[task_slot]
                 && !slot_clean[task_slot];
    if (task_detect) begin
      task_ready = task_ready && accept_detect && packer_ready
                   && (space || task_round != 5'd16 || task_slot != 3'd0);
    end else begin
      task_ready = task_ready && accept_update && h_loaded && !h_reading && h_round == task_round
                   && h_slot == task_slot;
    end
  end

  assign start_clean = phase == PHASE_IDLE && clean_ready && !clean_taken;
  assign start_task = phase == PHASE_IDLE && !start_clean && task_ready;

  // Exponent of the task: E - n, held at -512 (the outputs no longer depend on it there).
  logic signed [10:0] exponent_full;
  logic signed [9:0]  exponent_next;

  assign exponent_full = 11'($signed(slot_exponent[task_slot])) - 11'(slot_init[task_slot] ? 5'd0 : slot_shift[task_slot]);
  assign exponent_next = (exponent_full < -11'sd512) ? -10'sd512 : exponent_full[9:0];

  assign start_valid = start_task;
  assign start_detect = task_detect;
  assign start_exponent = exponent_next;
  assign start_rows = task_detect ? slot_remaining[task_slot] : 8'hff;

  // UPDATE PHASE
  logic [5:0] update_count;
  logic [5:0] update_step;

  assign update_step = start_task ? 6'd0 : update_count;

  // DETECTION PHASE
  logic [3:0] detect_step;
  logic [3:0] detect_now;
  logic [3:0] group;
  logic [7:0] term_todo;
  logic       has_low;
  logic       has_high;
  logic [4:0] consumed;
  logic [5:0] read_index;
  logic [5:0] reads_total;
  logic       term_issue;
  logic [2:0] term_row;
  logic       term_first;
  logic       term_last;
  logic [4:0] term_ordinal;
  logic       term_pop;
  logic [7:0] term_todo_next;
  logic       beat_issue;
  logic [4:0] beat_ordinal;
  logic [3:0] beat_group;
  logic       beat_half;
  logic [1:0] beat_lane_select;
  logic [7:0] beat_address;

  assign detect_now = start_task ? 4'd0 : detect_step;

  always_comb begin
    logic both;
    both = has_low && has_high;
    term_row = lowest8(term_todo);
    term_first = term_todo == current_rows;
    term_todo_next = term_todo & ~(8'd1 << term_row);
    term_last = term_todo_next == 8'd0;
    term_ordinal = both ? {group, term_row[2]} : {1'b0, group};
    term_issue = phase == PHASE_DETECT && detect_step == STEP_WEIGHTS
                 && 6'(read_index) >= 6'((int'(term_ordinal) + 1) * LANES);
    term_pop = term_last || (both && !term_row[2] && (term_todo_next[3:0] == 4'd0));

    beat_ordinal = 5'(read_index >> LANE_BITS);
    beat_group = both ? beat_ordinal[4:1] : beat_ordinal[3:0];
    beat_half = both ? beat_ordinal[0] : has_high;
    beat_lane_select = 2'(read_index[LANE_BITS-1:0]);
    beat_issue = phase == PHASE_DETECT && !h_reading && read_index < reads_total && beat_ordinal < consumed + 5'd2;
    beat_address = {current_slot, 5'(2 * (LANES * int'(beat_group) + int'(beat_lane_select)) + int'(beat_half))};
  end

  // CLEAN PHASE
  logic [LANES-1:0][CLEAN_ENTRIES-1:0] clean_todo;
  logic [LANES-1:0][CLEAN_ENTRIES-1:0] clean_todo_now;
  logic [LANES-1:0][CLEAN_ENTRIES-1:0] clean_todo_next;
  logic [LANES-1:0]                    clean_issue;
  logic [LANES-1:0][5:0]               clean_entry;
  logic                                clean_block;
  logic                                clean_end;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < CLEAN_ENTRIES; e++) begin
        logic [2:0] low;
        logic [2:0] high;
        low = CLEAN_TABLE[lane][e][5:3];
        high = CLEAN_TABLE[lane][e][2:0];
        if (start_clean) begin
          clean_todo_now[lane][e] = clean_rows[low] && clean_rows[high];
        end else begin
          clean_todo_now[lane][e] = clean_todo[lane][e];
        end
      end
    end
    clean_block = diagonal_write_soon;
    clean_end = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      int e;
      e = lowest_entry(clean_todo_now[lane]);
      clean_entry[lane] = CLEAN_TABLE[lane][e];
      clean_issue[lane] = (phase == PHASE_CLEAN || start_clean) && !clean_block && clean_todo_now[lane] != 0;
      clean_todo_next[lane] = clean_todo_now[lane];
      if (clean_issue[lane]) begin
        clean_todo_next[lane][e] = 1'b0;
      end
      if (clean_todo_next[lane] != 0) begin
        clean_end = 1'b0;
      end
    end
  end

  // ISSUE
  lane_op_t [LANES-1:0]  issue_op;
  port_op_t              issue_port;
  logic [LANES-1:0][2:0] update_row;
  logic [3:0][2:0]       diagonal_read_row;
  logic [3:0][2:0]       pivot_entry;
  logic [2:0]            pivot_now;

  // Diagonal reads take rows 0, 1, 4, 5 then 2, 3, 6, 7; pivot row reads take entries 0..3 then 4..7.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      update_row[lane] = 3'(LANES * int'(update_step[5:3]) + lane);
    end
    for (int port = 0; port < 4; port++) begin
      diagonal_read_row[port] = {1'(port / 2), detect_now[0], 1'(port % 2)};
      pivot_entry[port] = {detect_now != STEP_PIVOT, 2'(port)};
    end
    pivot_now = (detect_now == STEP_PIVOT) ? pivot_layer : current_pivot;
  end

  always_comb begin
    issue_op = '0;
    issue_port = '0;
    read_valid = '0;
    read_row = '0;
    read_column = '0;
    read_slot = current_slot;
    read_shift = current_shift;
    read_init = current_init;
    read_init_value = current_noise_mant;
    issue_port.parity = current_parity;
    issue_port.shift = 6'd4;
    phase_end = 1'b0;

    if (start_task) begin
      read_slot = task_slot;
      read_shift = slot_init[task_slot] ? 5'd0 : slot_shift[task_slot];
      read_init = slot_init[task_slot];
      read_init_value = slot_noise_mant[task_slot];
      issue_port.parity = next_parity;
    end

    if ((start_task && !task_detect) || phase == PHASE_UPDATE) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_valid[lane] = 1'b1;
        read_row[lane] = update_row[lane];
        read_column[lane] = update_step[2:0];
        issue_op[lane].valid = 1'b1;
        issue_op[lane].kind = KIND_U;
        issue_op[lane].first = update_step[2:0] == 3'd0;
        issue_op[lane].last = update_step[2:0] == 3'd7;
        issue_op[lane].row = update_row[lane];
        issue_op[lane].column = update_step[2:0];
        issue_port.valid[lane] = update_row[lane] == update_step[2:0];
        issue_port.index[lane] = update_row[lane];
      end
      phase_end = update_step == 6'(A_CYCLES - 1);
    end

    if ((start_task && task_detect) || phase == PHASE_DETECT) begin
      case (detect_now)
        4'd0, 4'd1: begin
          for (int port = 0; port < 4; port++) begin
            read_valid[port] = 1'b1;
            read_row[port] = diagonal_read_row[port];
            read_column[port] = diagonal_read_row[port];
            issue_port.valid[port] = 1'b1;
            issue_port.index[port] = diagonal_read_row[port];
          end
        end
        STEP_PIVOT, STEP_PIVOT + 4'd1: begin
          for (int port = 0; port < 4; port++) begin
            read_valid[port] = 1'b1;
            read_row[port] = (pivot_entry[port] < pivot_now) ? pivot_entry[port] : pivot_now;
            read_column[port] = (pivot_entry[port] < pivot_now) ? pivot_now : pivot_entry[port];
            issue_port.valid[port] = 1'b1;
            issue_port.column = 1'b1;
            issue_port.index[port] = pivot_entry[port];
          end
        end
        STEP_WEIGHTS: begin
          if (term_issue) begin
            for (int lane = 0; lane < LANES; lane++) begin
              issue_op[lane].valid = 1'b1;
              issue_op[lane].kind = KIND_W;
              issue_op[lane].first = term_first;
              issue_op[lane].last = term_last;
              issue_op[lane].row = term_row;
              issue_op[lane].antenna = 4'(LANES * int'(group) + lane);
              issue_op[lane].buffer = term_ordinal[0];
            end
            phase_end = term_last && group == 4'(GROUPS - 1);
          end
        end
        default: begin
        end
      endcase
    end

    if (start_clean || phase == PHASE_CLEAN) begin
      read_slot = clean_slot;
      read_shift = clean_read_shift;
      read_init = clean_read_init;
      read_init_value = '0;
      issue_port.shift = clean_shift;
      for (int lane = 0; lane < LANES; lane++) begin
        if (clean_issue[lane]) begin
          read_valid[lane] = 1'b1;
          read_row[lane] = clean_entry[lane][5:3];
          read_column[lane] = clean_entry[lane][2:0];
          issue_op[lane].valid = 1'b1;
          issue_op[lane].kind = KIND_C;
          issue_op[lane].first = 1'b1;
          issue_op[lane].last = 1'b1;
          issue_op[lane].row = clean_entry[lane][5:3];
          issue_op[lane].column = clean_entry[lane][2:0];
          issue_op[lane].slot = clean_slot;
        end
      end
      phase_end = clean_end;
    end
  end

  // PHASE CONTROL
  logic [READ_LATENCY-1:0]          clean_done_delay;
  logic [WRITE_DELAY-1:0]           clean_write_delay;
  logic [WRITE_DELAY-1:0][2:0]      clean_write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      update_count <= '0;
      detect_step <= '0;
      clean_taken <= 1'b0;
      clean_done_delay <= '0;
      clean_write_delay <= '0;
      h_hold <= '0;
    end else begin
      clean_done_delay <= {clean_done_delay[READ_LATENCY-2:0], 1'b0};
      clean_write_delay <= {clean_write_delay[WRITE_DELAY-2:0], 1'b0};
      if (h_hold != 0) begin
        h_hold <= h_hold - 3'd1;
      end
      if (start_task) begin
        phase <= task_detect ? PHASE_DETECT : PHASE_UPDATE;
        update_count <= 6'd1;
        detect_step <= 4'd1;
      end
      if (start_clean) begin
        phase <= PHASE_CLEAN;
        clean_taken <= 1'b1;
      end
      if (phase == PHASE_UPDATE) begin
        update_count <= update_count + 6'd1;
      end
      if (phase == PHASE_DETECT && detect_step != STEP_WEIGHTS) begin
        detect_step <= detect_step + 4'd1;
      end
      if (phase_end) begin
        phase <= PHASE_IDLE;
        if ((start_task && !task_detect) || phase == PHASE_UPDATE) begin
          h_hold <= 3'd5;
        end
        if (start_clean || phase == PHASE_CLEAN) begin
          clean_done_delay <= {clean_done_delay[READ_LATENCY-2:0], 1'b1};
          clean_write_delay <= {clean_write_delay[WRITE_DELAY-2:0], 1'b1};
        end
      end
      if (clean_done) begin
        clean_taken <= 1'b0;
      end
    end
  end

  assign clean_done = clean_done_delay[READ_LATENCY-1];

  always_ff @(posedge clk) begin
    clean_write_slot <= {clean_write_slot[WRITE_DELAY-2:0], clean_slot};
    if (start_clean) begin
      clean_todo <= clean_todo_next;
    end else if (phase == PHASE_CLEAN) begin
      clean_todo <= clean_todo_next;
    end
  end

  // Weight terms and channel beats
  always_ff @(posedge clk) begin
    if (start_task && task_detect) begin
      current_rows <= slot_remaining[task_slot];
      term_todo <= slot_remaining[task_slot];
      has_low <= slot_remaining[task_slot][3:0] != 0;
      has_high <= slot_remaining[task_slot][7:4] != 0;
      reads_total <= (slot_remaining[task_slot][3:0] != 0 && slot_remaining[task_slot][7:4] != 0) ? 6'd32 : 6'd16;
      group <= '0;
      consumed <= '0;
      read_index <= '0;
    end else begin
      if (start_task) begin
        current_rows <= 8'hff;
      end
      if (beat_issue) begin
        read_index <= read_index + 6'd1;
      end
      if (term_issue) begin
        if (term_pop) begin
          consumed <= consumed + 5'd1;
        end
        if (term_last) begin
          group <= group + 4'd1;
          term_todo <= current_rows;
        end else begin
          term_todo <= term_todo_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_task) begin
      current_slot <= task_slot;
      current_parity <= next_parity;
      current_round <= task_round;
      current_exponent <= exponent_next;
      current_shift <= slot_init[task_slot] ? 5'd0 : slot_shift[task_slot];
      current_init <= slot_init[task_slot];
      current_noise_mant <= slot_noise_mant[task_slot];
    end
    if (pivot_valid) begin
      current_pivot <= pivot_layer;
    end
  end

  // CHANNEL READS
  // One channel bank read a cycle: the weight beats during a detection phase, otherwise the next update's row.
  typedef struct packed {
    logic             valid;
    logic             weight;        // 0: update row, 1: weight beat
    logic             half;
    logic [1:0]       lane;
    logic             slot;
  } beat_op_t;

  beat_op_t [2:0] beat_pipe;
  beat_op_t       beat_now;
  logic           chan_read;
  logic [7:0]     chan_address;

  assign h_fetch = batch_active && !tasks_started && !task_detect && !h_reading && h_hold == 0
                   && phase != PHASE_UPDATE && !(start_task && !task_detect) && !beat_issue
                   && !(h_loaded && h_round == task_round && h_slot == task_slot);

  always_comb begin
    beat_now = '0;
    chan_read = 1'b0;
    chan_address = '0;
    if (beat_issue) begin
      chan_read = 1'b1;
      chan_address = beat_address;
      beat_now.valid = 1'b1;
      beat_now.weight = 1'b1;
      beat_now.lane = beat_lane_select;
      beat_now.slot = beat_ordinal[0];
    end else if (h_reading) begin
      chan_read = 1'b1;
      chan_address = {h_slot, h_round[3:0], 1'b1};
      beat_now.valid = 1'b1;
      beat_now.half = 1'b1;
    end else if (h_fetch) begin
      chan_read = 1'b1;
      chan_address = {task_slot, task_round[3:0], 1'b0};
      beat_now.valid = 1'b1;
    end
  end

  logic [LANES-1:0][1:0][127:0] beat_queue;

  // The bank read port is registered, so a beat lands three cycles after the decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_pipe <= '0;
      chan_rd_en <= 1'b0;
    end else begin
      beat_pipe <= {beat_pipe[1:0], beat_now};
      chan_rd_en <= chan_read;
    end
  end

  always_ff @(posedge clk) begin
    if (chan_read) begin
      chan_rd_addr <= chan_address;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pipe[2].valid) begin
      if (beat_pipe[2].weight) begin
        beat_queue[beat_pipe[2].lane][beat_pipe[2].slot] <= chan_rd_data;
      end else begin
        h_beat[beat_pipe[2].half] <= chan_rd_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      h_loaded <= 1'b0;
      h_reading <= 1'b0;
    end else begin
      if (batch_start) begin
        h_loaded <= 1'b0;
      end
      if (h_fetch && !batch_start) begin
        h_reading <= 1'b1;
        h_loaded <= 1'b0;
        h_round <= task_round;
        h_slot <= task_slot;
      end
      if (h_reading) begin
        h_reading <= 1'b0;
        h_loaded <= 1'b1;
      end
    end
  end

  // OPERAND PIPELINE
  // Lane operands meet the P store data READ_LATENCY cycles after issue.
  lane_op_t [READ_LATENCY-1:0][LANES-1:0] op_pipe;
  port_op_t [READ_LATENCY-1:0]            port_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_pipe <= '0;
      port_pipe <= '0;
    end else begin
      op_pipe <= {op_pipe[READ_LATENCY-2:0], issue_op};
      port_pipe <= {port_pipe[READ_LATENCY-2:0], issue_port};
    end
  end

  lane_op_t [LANES-1:0] lane_op;
  port_op_t             lane_port;

  assign lane_op = op_pipe[READ_LATENCY-1];
  assign lane_port = port_pipe[READ_LATENCY-1];

  // LANES
  logic [LANES-1:0]                 lane_in_valid;
  logic [LANES-1:0]                 lane_in_first;
  logic [LANES-1:0]                 lane_in_last;
  logic [LANES-1:0]                 lane_in_load;
  logic [LANES-1:0]                 lane_in_subtract;
  logic [LANES-1:0][5:0]            lane_in_shift;
  logic [LANES-1:0][23:0]           lane_in_a_re;
  logic [LANES-1:0][23:0]           lane_in_a_im;
  logic [LANES-1:0][23:0]           lane_in_b_re;
  logic [LANES-1:0][23:0]           lane_in_b_im;
  logic [LANES-1:0][23:0]           lane_in_addend_re;
  logic [LANES-1:0][23:0]           lane_in_addend_im;
  logic [LANES-1:0][TAG_WIDTH-1:0]  lane_in_tag;
  logic [LANES-1:0]                 lane_out_valid;
  logic [LANES-1:0][39:0]           lane_out_acc_re;
  logic [LANES-1:0][39:0]           lane_out_acc_im;
  logic [LANES-1:0][23:0]           lane_out_round_re;
  logic [LANES-1:0][23:0]           lane_out_round_im;
  logic [LANES-1:0]                 lane_out_saturated;
  logic [LANES-1:0][TAG_WIDTH-1:0]  lane_out_tag;

  function automatic logic [23:0] layer_re(logic [127:0] beat, logic [1:0] layer);
    return 24'($signed(beat[32 * layer +: 16]));
  endfunction

  function automatic logic [23:0] layer_im(logic [127:0] beat, logic [1:0] layer);
    return 24'($signed(beat[32 * layer + 16 +: 16]));
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_valid[lane] = lane_op[lane].valid;
      lane_in_first[lane] = lane_op[lane].first;
      lane_in_last[lane] = lane_op[lane].last;
      lane_in_load[lane] = lane_op[lane].kind == KIND_C;
      lane_in_subtract[lane] = lane_op[lane].kind == KIND_C;
      lane_in_shift[lane] = lane_port.shift;
      lane_in_addend_re[lane] = read_re[lane];
      lane_in_addend_im[lane] = read_im[lane];
      case (lane_op[lane].kind)
        KIND_W: begin
          lane_in_a_re[lane] = row_re;
          lane_in_a_im[lane] = row_im;
          lane_in_b_re[lane] = layer_re(beat_queue[lane][lane_op[lane].buffer], lane_op[lane].row[1:0]);
          lane_in_b_im[lane] = layer_im(beat_queue[lane][lane_op[lane].buffer], lane_op[lane].row[1:0]);
          lane_in_tag[lane] = {KIND_W, 5'd0, lane_op[lane].antenna};
        end
        KIND_C: begin
          lane_in_a_re[lane] = clean_a_re[lane_op[lane].row];
          lane_in_a_im[lane] = clean_a_im[lane_op[lane].row];
          lane_in_b_re[lane] = clean_b_re[lane_op[lane].column];
          lane_in_b_im[lane] = clean_b_im[lane_op[lane].column];
          lane_in_tag[lane] = {KIND_C, lane_op[lane].slot, lane_op[lane].row, lane_op[lane].column};
        end
        default: begin
          lane_in_a_re[lane] = read_re[lane];
          lane_in_a_im[lane] = read_im[lane];
          lane_in_b_re[lane] = layer_re(h_beat[lane_op[lane].column[2]], lane_op[lane].column[1:0]);
          lane_in_b_im[lane] = layer_im(h_beat[lane_op[lane].column[2]], lane_op[lane].column[1:0]);
          lane_in_tag[lane] = {KIND_U, 6'd0, lane_op[lane].row};
        end
      endcase
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mud_lane #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_lane (
      .clk           (clk),
      .reset         (reset),
      .in_valid      (lane_in_valid[lane]),
      .in_first      (lane_in_first[lane]),
      .in_last       (lane_in_last[lane]),
      .in_load       (lane_in_load[lane]),
      .in_subtract   (lane_in_subtract[lane]),
      .in_shift      (lane_in_shift[lane]),
      .in_a_re       (lane_in_a_re[lane]),
      .in_a_im       (lane_in_a_im[lane]),
      .in_b_re       (lane_in_b_re[lane]),
      .in_b_im       (lane_in_b_im[lane]),
      .in_addend_re  (lane_in_addend_re[lane]),
      .in_addend_im  (lane_in_addend_im[lane]),
      .in_tag        (lane_in_tag[lane]),
      .out_valid     (lane_out_valid[lane]),
      .out_acc_re    (lane_out_acc_re[lane]),
      .out_acc_im    (lane_out_acc_im[lane]),
      .out_round_re  (lane_out_round_re[lane]),
      .out_round_im  (lane_out_round_im[lane]),
      .out_saturated (lane_out_saturated[lane]),
      .out_tag       (lane_out_tag[lane])
    );
  end

  // LANE RESULTS
  logic [LANES-1:0] lane_clean_write;
  logic [LANES-1:0] lane_weight;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clean_write[lane] = lane_out_valid[lane] && lane_out_tag[lane][10:9] == KIND_C;
      lane_weight[lane] = lane_out_valid[lane] && lane_out_tag[lane][10:9] == KIND_W;
      u_row[lane] = lane_out_tag[lane][2:0];
      u_re[lane] = lane_out_acc_re[lane];
      u_im[lane] = lane_out_acc_im[lane];
      wacc_valid[lane] = lane_weight[lane];
      wacc_antenna[4 * lane +: 4] = lane_out_tag[lane][3:0];
      wacc_re[40 * lane +: 40] = lane_out_acc_re[lane];
      wacc_im[40 * lane +: 40] = lane_out_acc_im[lane];
    end
  end

  assign u_valid = lane_out_valid[0] && lane_out_tag[0][10:9] == KIND_U;

  // P STORE WRITES
  always_comb begin
    write_valid = '0;
    write_slot = '0;
    write_row = '0;
    write_column = '0;
    write_re = '0;
    write_im = '0;
    if (diagonal_valid) begin
      for (int port = 0; port < 4; port++) begin
        write_valid[port] = diagonal_enable[port];
        write_slot[port] = diagonal_slot;
        write_row[port] = diagonal_row[port];
        write_column[port] = diagonal_row[port];
        write_re[port] = diagonal_value[port];
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_valid[lane] = lane_clean_write[lane];
        write_slot[lane] = lane_out_tag[lane][8:6];
        write_row[lane] = lane_out_tag[lane][5:3];
        write_column[lane] = lane_out_tag[lane][2:0];
        write_re[lane] = lane_out_round_re[lane];
        write_im[lane] = lane_out_round_im[lane];
      end
    end
  end

  mud_pstore u_pstore (
    .clk             (clk),
    .reset           (reset),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_column     (read_column),
    .read_slot       (read_slot),
    .read_shift      (read_shift),
    .read_init       (read_init),
    .read_init_value (read_init_value),
    .read_re         (read_re),
    .read_im         (read_im),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_row       (write_row),
    .write_column    (write_column),
    .write_re        (write_re),
    .write_im        (write_im)
  );

  // PIVOT
  assign sigma_valid = batch_active && sigma_index < batch_count && !slot_loop[sigma_index]
                       && !slot_clean[sigma_index];
  assign sigma_slot = sigma_index;
  assign sigma_mant = batch_noise_mant[16 * sigma_index +: 16];

  mud_pivot #(
    .LANES        (LANES),
    .READ_LATENCY (READ_LATENCY)
  ) u_pivot (
    .clk                 (clk),
    .reset               (reset),
    .sigma_valid         (sigma_valid),
    .sigma_slot          (sigma_slot),
    .sigma_mant          (sigma_mant),
    .sigma_ready         (sigma_ready),
    .sigma_done          (sigma_done),
    .sigma_done_slot     (sigma_done_slot),
    .sigma_inverse_mant  (sigma_inverse_mant),
    .sigma_inverse_shift (sigma_inverse_shift),
    .sigma_zero          (sigma_zero),
    .accept_update       (accept_update),
    .accept_detect       (accept_detect),
    .next_parity         (next_parity),
    .start_valid         (start_valid),
    .start_detect        (start_detect),
    .start_slot          (task_slot),
    .start_exponent      (start_exponent),
    .start_rows          (start_rows),
    .start_read_shift    (slot_init[task_slot] ? 5'd0 : slot_shift[task_slot]),
    .start_read_init     (slot_init[task_slot]),
    .start_noise_mant    (slot_noise_mant[task_slot]),
    .start_noise_exp     (slot_noise_exp[task_slot]),
    .h_beat              (h_beat),
    .u_valid             (u_valid),
    .u_row               (u_row),
    .u_re                (u_re),
    .u_im                (u_im),
    .port_valid          (lane_port.valid),
    .port_column         (lane_port.column),
    .port_index          (lane_port.index),
    .port_parity         (lane_port.parity),
    .port_re             (read_re),
    .port_im             (read_im),
    .pivot_valid         (pivot_valid),
    .pivot_layer         (pivot_layer),
    .row_parity          (lane_port.parity),
    .row_select          (lane_op[0].row),
    .row_re              (row_re),
    .row_im              (row_im),
    .clean_ready         (clean_ready),
    .clean_done          (clean_done),
    .clean_slot          (clean_slot),
    .clean_rows          (clean_rows),
    .clean_read_shift    (clean_read_shift),
    .clean_read_init     (clean_read_init),
    .clean_shift         (clean_shift),
    .clean_a_re          (clean_a_re),
    .clean_a_im          (clean_a_im),
    .clean_b_re          (clean_b_re),
    .clean_b_im          (clean_b_im),
    .diagonal_write_soon (diagonal_write_soon),
    .diagonal_valid      (diagonal_valid),
    .diagonal_last       (diagonal_last),
    .diagonal_parity     (diagonal_parity),
    .diagonal_slot       (diagonal_slot),
    .diagonal_enable     (diagonal_enable),
    .diagonal_row        (diagonal_row),
    .diagonal_value      (diagonal_value),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .done_shift          (done_shift),
    .done_saturation     (done_saturation),
    .done_zero           (done_zero),
    .sinr_valid          (sinr_valid),
    .sinr_slot           (sinr_slot),
    .sinr_mant           (sinr_mant),
    .sinr_exp            (sinr_exp),
    .sinr_zero           (sinr_zero)
  );

  // BATCH AND PRB STATE
  assign release_now = release_wait == 2'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      batch_active <= 1'b0;
      batch_count <= '0;
      sigma_index <= '0;
      task_round <= '0;
      task_slot <= '0;
      tasks_started <= 1'b0;
      release_wait <= '0;
      start_guard <= '0;
      slot_ready <= '0;
      slot_loop <= '0;
      slot_clean <= '0;
    end else begin
      if (start_guard != 0) begin
        start_guard <= start_guard - 2'd1;
      end
      if (batch_start) begin
        batch_active <= 1'b1;
        batch_count <= batch_size;
        sigma_index <= '0;
        task_round <= '0;
        task_slot <= '0;
        tasks_started <= 1'b0;
      end
      if (sigma_valid && sigma_ready) begin
        sigma_index <= sigma_index + 3'd1;
      end
      if (sigma_done) begin
        slot_ready[sigma_done_slot] <= 1'b1;
      end
      if (start_task) begin
        slot_loop[task_slot] <= 1'b1;
        slot_clean[task_slot] <= 1'b1;
        if (task_slot == batch_count - 3'd1) begin
          task_slot <= '0;
          task_round <= task_round + 5'd1;
          if (task_round == 5'd23) begin
            tasks_started <= 1'b1;
          end
        end else begin
          task_slot <= task_slot + 3'd1;
        end
      end
      if (done_valid) begin
        slot_loop[done_slot] <= 1'b0;
      end
      if (clean_write_delay[WRITE_DELAY-1]) begin
        slot_clean[clean_write_slot[WRITE_DELAY-1]] <= 1'b0;
      end
      if (batch_active && tasks_started && phase != PHASE_DETECT && release_wait == 0 && !start_task) begin
        release_wait <= 2'd3;
      end
      if (release_wait != 0) begin
        release_wait <= release_wait - 2'd1;
      end
      if (release_now) begin
        batch_active <= 1'b0;
        slot_ready <= '0;
        start_guard <= 2'd2;
      end
    end
  end

  assign batch_release = release_now;

  // Noise reciprocal of the slot: sigma^-2 = ym 2^(se - 7 - k), E = that exponent + 20.
  logic signed [7:0] inverse_exp;

  assign inverse_exp = 8'(batch_noise_exp[6 * sigma_done_slot +: 6]) - 8'sd7 - 8'(sigma_inverse_shift);

  always_ff @(posedge clk) begin
    if (sigma_done) begin
      slot_noise_mant[sigma_done_slot] <= sigma_inverse_mant;
      slot_noise_exp[sigma_done_slot] <= inverse_exp;
      slot_exponent[sigma_done_slot] <= 10'(inverse_exp) + 10'sd20;
      slot_shift[sigma_done_slot] <= '0;
      slot_init[sigma_done_slot] <= 1'b1;
      slot_remaining[sigma_done_slot] <= 8'hff;
    end
    if (start_task) begin
      slot_exponent[task_slot] <= exponent_next;
      slot_init[task_slot] <= 1'b0;
      if (task_detect) begin
        slot_saturation_before[task_slot] <= slot_saturation[task_slot];
        slot_stage[task_slot] <= 3'(task_round - 5'd16);
      end
    end
    if (done_valid) begin
      slot_shift[done_slot] <= done_shift;
    end
    if (pivot_valid) begin
      slot_remaining[current_slot] <= slot_remaining[current_slot] & ~(8'd1 << pivot_layer);
    end
  end

  // Sticky flags of the PRB
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      logic lane_saturated;
      lane_saturated = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_clean_write[lane] && lane_out_saturated[lane] && lane_out_tag[lane][8:6] == 3'(slot)) begin
          lane_saturated = 1'b1;
        end
      end
      if (sigma_done && sigma_done_slot == 3'(slot)) begin
        slot_zero[slot] <= sigma_zero;
        slot_saturation[slot] <= 1'b0;
      end else begin
        if (done_valid && done_slot == 3'(slot)) begin
          slot_zero[slot] <= slot_zero[slot] || done_zero;
        end
        if ((done_valid && done_slot == 3'(slot) && done_saturation) || lane_saturated) begin
          slot_saturation[slot] <= 1'b1;
        end
      end
    end
  end

  // RECORDS
  assign rec_start = pivot_valid;
  assign rec_tag = batch_tag[16 * current_slot +: 16];
  assign rec_layer = pivot_layer;
  assign rec_stage = 3'(current_round - 5'd16);
  assign rec_exponent = current_exponent;
  assign rec_first_of_prb = current_round == 5'd16;
  assign rec_last_of_prb = current_round == 5'd23;
  assign rec_slot = current_slot;

  assign rec_sinr_valid = sinr_valid;
  assign rec_sinr_mant = sinr_mant;
  assign rec_sinr_exp = sinr_exp;
  assign rec_zero_divisor = slot_zero[sinr_slot] || sinr_zero;
  assign rec_saturation = slot_saturation_before[sinr_slot];

  assign zero_divisor_event = sinr_valid && slot_stage[sinr_slot] == 3'd7 && (slot_zero[sinr_slot] || sinr_zero);
  assign saturation_event = sinr_valid && slot_stage[sinr_slot] == 3'd7 && slot_saturation[sinr_slot];

  assign core_busy = batch_active || phase != PHASE_IDLE || slot_loop != 0 || slot_clean != 0;

  // CHECKS
  // Loop time from the first P read of a task to its last diagonal write, by context.
  logic [1:0][6:0] loop_age;
  logic [5:0][4:0] clean_in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_age <= '0;
      clean_in_flight <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start_task && next_parity == 1'(b)) begin
          loop_age[b] <= 7'd1;
        end else if (loop_age[b] != '1) begin
          loop_age[b] <= loop_age[b] + 7'd1;
        end
      end
      for (int slot = 0; slot < 6; slot++) begin
        logic [4:0] count;
        count = clean_in_flight[slot];
        for (int lane = 0; lane < LANES; lane++) begin
          if (issue_op[lane].valid && issue_op[lane].kind == KIND_C && issue_op[lane].slot == 3'(slot)) begin
            count = count + 5'd1;
          end
          if (lane_clean_write[lane] && lane_out_tag[lane][8:6] == 3'(slot)) begin
            count = count - 5'd1;
          end
        end
        clean_in_flight[slot] <= count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (diagonal_valid && diagonal_last) begin
        assert (loop_age[diagonal_parity] <= 7'(LOOP_LIMIT))
          else $error("seq: task loop took %0d cycles from first P read to last diagonal write",
                      loop_age[diagonal_parity]);
      end
      if (start_task) begin
        assert (!slot_loop[task_slot] && !slot_clean[task_slot] && clean_in_flight[task_slot] == 0)
          else $error("seq: task of slot %0d started before the previous task's writes", task_slot);
      end
      if ((phase == PHASE_UPDATE || phase == PHASE_DETECT) && read_valid != 0) begin
        assert (clean_in_flight[current_slot] == 0 && !(diagonal_valid && diagonal_slot == current_slot))
          else $error("seq: P read of slot %0d while a write of its previous task is pending", current_slot);
      end
      assert (!(diagonal_valid && lane_clean_write != 0))
        else $error("seq: diagonal write in a cycle with a lane write");
      if (phase == PHASE_DETECT && detect_step == STEP_PIVOT) begin
        assert (pivot_valid)
          else $error("seq: pivot layer missing at its fixed cycle");
      end
    end
  end

endmodule
