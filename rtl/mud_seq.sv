// Engine sequencer: batch and task order, lane commands, write-back routing and records.
module mud_seq #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ENGINE BANK
  input  logic                batch_valid,
  input  logic [2:0]          batch_size,
  input  logic [6*16-1:0]     batch_noise_mant,
  input  logic [6*6-1:0]      batch_noise_exp,
  input  logic [6*16-1:0]     batch_tag,
  output logic                batch_release,
  output logic                chan_rd_en,
  output logic [7:0]          chan_rd_addr,
  input  logic [127:0]        chan_rd_data,

  // RECORDS
  output logic                rec_start,
  output logic [15:0]         rec_tag,
  output logic [2:0]          rec_layer,
  output logic [2:0]          rec_stage,
  output logic signed [9:0]   rec_exponent,
  output logic                rec_first_of_prb,
  output logic                rec_last_of_prb,
  output logic [2:0]          rec_slot,
  output logic                rec_sinr_valid,
  output logic [15:0]         rec_sinr_mant,
  output logic [7:0]          rec_sinr_exp,
  output logic                rec_zero_divisor,
  output logic                rec_saturation,
  output logic [LANES-1:0]    wacc_valid,
  output logic [LANES*4-1:0]  wacc_antenna,
  output logic [LANES*40-1:0] wacc_re,
  output logic [LANES*40-1:0] wacc_im,
  input  logic                packer_ready,
  input  logic [9:0]          out_free_words
);

  localparam int A_CYCLES = 64 / LANES;
  localparam int GROUPS = 16 / LANES;
  localparam int CLEAN_ENTRIES = 28 / LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int TAG_WIDTH = 11;
  localparam int LOOP_LIMIT = 60;
  localparam int READ_LATENCY = 3;                  // P store request to data
  localparam int WRITE_DELAY = READ_LATENCY + 5;    // lane operation issue to its write
  localparam logic [3:0] STEP_WEIGHTS = 4'd8;       // detection steps: diagonals at 0 to 3, pivot column at 4 to 7

  // The pivot multiplies the last u rows by the channel row until U_PRODUCT_LAST, so the next update's row is
  // fetched late enough that its beats land after that.
  localparam int U_PRODUCT_LAST = (LANES == 2) ? A_CYCLES + READ_LATENCY + 5 : A_CYCLES + READ_LATENCY + 4 + 2 * LANES;
  localparam int H_HOLD = U_PRODUCT_LAST - 4 - A_CYCLES + 1;

  localparam logic [1:0] KIND_U = 2'd0;
  localparam logic [1:0] KIND_W = 2'd1;
  localparam logic [1:0] KIND_C = 2'd2;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_UPDATE = 2'd1;
  localparam logic [1:0] PHASE_DETECT = 2'd2;
  localparam logic [1:0] PHASE_CLEAN = 2'd3;

  // OFF-DIAGONAL ENTRIES BY LANE
  // Lane l takes the entries of banks m with m mod LANES = l, so lane reads and writes never meet in a bank.
  // Entry e of lane l is {low, high} at bit 6 (CLEAN_ENTRIES l + e).
  function automatic logic [167:0] clean_table();
    logic [167:0] table_value;
    logic [19:0]  count;
    int           lane;
    table_value = '0;
    count = '0;
    for (int low = 0; low < 8; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        lane = ((low + high + (low / 4) * (high / 4)) % 4) % LANES;
        table_value[6 * (CLEAN_ENTRIES * lane + int'(count[5 * lane +: 5])) +: 6] = {3'(low), 3'(high)};
        count[5 * lane +: 5] = count[5 * lane +: 5] + 5'd1;
      end
    end
    return table_value;
  endfunction

  localparam logic [167:0] CLEAN_TABLE = clean_table();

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

  // SUBMODULE SIGNALS
  logic [LANES-1:0]        read_valid;
  logic [LANES*3-1:0]      read_row;
  logic [LANES*3-1:0]      read_column;
  logic [2:0]              read_slot;
  logic [4:0]              read_shift;
  logic                    read_init;
  logic [LANES*24-1:0]     read_re;
  logic [LANES*24-1:0]     read_im;
  logic [LANES*24-1:0]     port_re;
  logic [LANES*24-1:0]     port_im;
  logic [LANES-1:0]        write_valid;
  logic [LANES*3-1:0]      write_slot;
  logic [LANES*3-1:0]      write_row;
  logic [LANES*3-1:0]      write_column;
  logic [LANES*24-1:0]     write_re;
  logic [LANES*24-1:0]     write_im;

  logic                    sigma_valid;
  logic [2:0]              sigma_slot;
  logic [15:0]             sigma_mant;
  logic                    sigma_ready;
  logic                    sigma_done;
  logic [2:0]              sigma_done_slot;
  logic [22:0]             sigma_inverse_mant;
  logic [5:0]              sigma_inverse_shift;
  logic                    sigma_zero;
  logic                    accept_update;
  logic                    accept_detect;
  logic                    next_parity;
  logic                    start_valid;
  logic                    start_detect;
  logic signed [9:0]       start_exponent;
  logic [7:0]              start_rows;
  logic [255:0]            h_beat;
  logic                    u_valid;
  logic                    u_sum;
  logic [2:0]              u_row;
  logic [2:0]              done_pivot;
  logic                    clean_ready;
  logic                    clean_done;
  logic [2:0]              clean_slot;
  logic [7:0]              clean_rows;
  logic [4:0]              clean_read_shift;
  logic                    clean_read_init;
  logic [5:0]              clean_shift;
  logic [191:0]            clean_a_re;
  logic [191:0]            clean_a_im;
  logic [191:0]            clean_b_re;
  logic [191:0]            clean_b_im;
  logic                    diagonal_write_soon;
  logic                    diagonal_valid;
  logic                    diagonal_last;
  logic                    diagonal_parity;
  logic [2:0]              diagonal_slot;
  logic [1:0]              diagonal_enable;
  logic [5:0]              diagonal_row;
  logic [47:0]             diagonal_value;
  logic                    done_valid;
  logic [2:0]              done_slot;
  logic [4:0]              done_shift;
  logic                    done_saturation;
  logic                    done_zero;
  logic                    sinr_valid;
  logic [2:0]              sinr_slot;
  logic [15:0]             sinr_mant;
  logic [7:0]              sinr_exp;
  logic                    sinr_zero;

  // PRB STATE
  logic [5:0]  slot_ready;
  logic [5:0]  slot_init;
  logic [5:0]  slot_zero;
  logic [5:0]  slot_saturation;
  logic [5:0]  slot_saturation_before;
  logic [5:0]  slot_loop;                 // diagonal write-back of the last task pending
  logic [5:0]  slot_clean;                // off-diagonal write-back of the last task pending
  logic [9:0]  slot_exponent [6];
  logic [4:0]  slot_shift [6];
  logic [22:0] slot_noise_mant [6];
  logic [7:0]  slot_noise_exp [6];
  logic [7:0]  slot_remaining [6];
  logic [2:0]  slot_pivot [6];            // pivot of the next detection stage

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

  assign batch_start = !batch_active && batch_valid && start_guard == 2'd0;

  // ENGINE PHASE
  logic [1:0] phase;
  logic       start_clean;
  logic       start_task;
  logic       task_detect;
  logic       task_ready;
  logic       task_free;
  logic       output_room;
  logic       clean_taken;
  logic       phase_end;

  // Current A phase
  logic [2:0]  current_slot;
  logic        current_parity;
  logic [4:0]  current_round;
  logic [9:0]  current_exponent;
  logic [4:0]  current_shift;
  logic        current_init;
  logic [22:0] current_noise_mant;
  logic [7:0]  current_rows;
  logic [2:0]  current_pivot;

  // CHANNEL ROW STAGING
  logic       h_loaded;
  logic       h_reading;
  logic [4:0] h_round;
  logic [2:0] h_slot;
  logic [4:0] h_hold;
  logic       h_fetch;

  assign task_detect = task_round >= 5'd16;
  assign task_free = batch_active && !tasks_started && slot_ready[task_slot] && !slot_loop[task_slot]
                     && !slot_clean[task_slot];
  assign output_room = out_free_words >= 10'(72 * int'(batch_count)) || task_round != 5'd16 || task_slot != 3'd0;
  assign task_ready = task_free && (task_detect ? (accept_detect && packer_ready && output_room)
                                                : (accept_update && h_loaded && !h_reading && h_round == task_round
                                                   && h_slot == task_slot));

  assign start_clean = phase == PHASE_IDLE && clean_ready && !clean_taken;
  assign start_task = phase == PHASE_IDLE && !start_clean && task_ready;

  // Exponent of the task: E - n, held at -512 (the outputs no longer depend on it there).
  logic signed [10:0] exponent_full;
  logic signed [9:0]  exponent_next;
  logic [4:0]         task_read_shift;

  assign task_read_shift = slot_init[task_slot] ? 5'd0 : slot_shift[task_slot];
  assign exponent_full = 11'($signed(slot_exponent[task_slot])) - 11'(task_read_shift);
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
  logic       both_halves;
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
  assign both_halves = has_low && has_high;

  // Weight terms run over the remaining layers for LANES antennas at a time; the beats of an antenna group are
  // read into a two-deep buffer per lane (ordinal = group, or group and half when both halves are needed).
  assign term_row = lowest8(term_todo);
  assign term_first = term_todo == current_rows;
  assign term_todo_next = term_todo & ~(8'd1 << term_row);
  assign term_last = term_todo_next == 8'd0;
  assign term_ordinal = both_halves ? {group, term_row[2]} : {1'b0, group};
  assign term_issue = phase == PHASE_DETECT && detect_step >= STEP_WEIGHTS
                      && read_index >= 6'((int'(term_ordinal) + 1) * LANES);
  assign term_pop = term_last || (both_halves && !term_row[2] && term_todo_next[3:0] == 4'd0);

  assign beat_ordinal = 5'(read_index >> LANE_BITS);
  assign beat_group = both_halves ? beat_ordinal[4:1] : beat_ordinal[3:0];
  assign beat_half = both_halves ? beat_ordinal[0] : has_high;
  assign beat_lane_select = 2'(read_index[LANE_BITS-1:0]);
  assign beat_issue = phase == PHASE_DETECT && !h_reading && read_index < reads_total
                      && beat_ordinal < consumed + 5'd2;
  assign beat_address = {current_slot, 5'(2 * (LANES * int'(beat_group) + int'(beat_lane_select)) + int'(beat_half))};

  // CLEAN PHASE
  logic [CLEAN_ENTRIES-1:0] clean_todo [LANES];
  logic [CLEAN_ENTRIES-1:0] clean_todo_now [LANES];
  logic [CLEAN_ENTRIES-1:0] clean_todo_next [LANES];
  logic [LANES-1:0]         clean_issue;
  logic [5:0]               clean_entry [LANES];
  logic [5:0]               table_entry;
  logic                     clean_end;
  int                       clean_index;

  always_comb begin
    clean_end = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < CLEAN_ENTRIES; e++) begin
        table_entry = CLEAN_TABLE[6 * (CLEAN_ENTRIES * lane + e) +: 6];
        if (start_clean) begin
          clean_todo_now[lane][e] = clean_rows[table_entry[5:3]] && clean_rows[table_entry[2:0]];
        end else begin
          clean_todo_now[lane][e] = clean_todo[lane][e];
        end
      end
      clean_index = lowest_entry(clean_todo_now[lane]);
      clean_entry[lane] = CLEAN_TABLE[6 * (CLEAN_ENTRIES * lane + clean_index) +: 6];
      clean_issue[lane] = (phase == PHASE_CLEAN || start_clean) && !diagonal_write_soon
                          && clean_todo_now[lane] != '0;
      clean_todo_next[lane] = clean_todo_now[lane];
      if (clean_issue[lane]) begin
        clean_todo_next[lane][clean_index] = 1'b0;
      end
      if (clean_todo_next[lane] != '0) begin
        clean_end = 1'b0;
      end
    end
  end

  // ISSUE
  // One bundle a cycle: the operations of all lanes and the P store read requests.
  logic [LANES-1:0]   issue_valid;
  logic [1:0]         issue_kind;
  logic               issue_first;
  logic               issue_last;
  logic               issue_sum;
  logic [LANES*3-1:0] issue_row;
  logic [LANES*3-1:0] issue_column;
  logic [2:0]         issue_slot;
  logic [3:0]         issue_group;
  logic               issue_buffer;
  logic [LANES-1:0]   issue_diagonal;
  logic [LANES-1:0]   issue_column_entry;
  logic [LANES-1:0]   issue_pivot;
  logic [5:0]         issue_shift;
  logic [2:0]         update_row [LANES];
  logic [2:0]         update_column [LANES];
  logic               update_first;
  logic               update_last;
  logic [2:0]         pair_row [LANES];
  logic [LANES-1:0]   pair_port;
  logic [2:0]         pivot_now;

  // An update row takes its terms from column LANES on, so the first rows read their diagonals last. At
  // LANES = 2 the last two rows are split over both lanes, four terms each, so row 7 leaves the lanes alone.
  always_comb begin
    update_first = update_step[2:0] == 3'd0;
    update_last = update_step[2:0] == 3'd7;
    for (int lane = 0; lane < LANES; lane++) begin
      update_row[lane] = 3'(LANES * int'(update_step[5:3]) + lane);
      update_column[lane] = 3'(int'(update_step[2:0]) + LANES);
      if (LANES == 2 && update_step[5:3] == 3'd3) begin
        update_row[lane] = {2'b11, update_step[2]};
        update_column[lane] = {update_step[2] ^ 1'(lane == 0), update_step[1:0]};
        update_first = update_step[1:0] == 2'd0;
        update_last = update_step[1:0] == 2'd3;
      end
    end
  end

  // Detection reads: diagonal pairs (2p, 2p + 1) at steps 0 to 3, then the pivot column pairs at 4 to 7, each row
  // on port row mod LANES; a pair never meets in a bank.
  always_comb begin
    pair_port = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      pair_row[lane] = {detect_now[1:0], 1'(lane)};
      if (LANES == 2) begin
        pair_port[lane] = 1'b1;
      end else begin
        pair_port[lane] = lane / 2 == int'(detect_now[0]);
        pair_row[lane] = 3'({detect_now[1:0], 1'(lane % 2)});
      end
    end
    pivot_now = start_task ? slot_pivot[task_slot] : current_pivot;
  end

  always_comb begin
    issue_valid = '0;
    issue_kind = KIND_U;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_sum = 1'b0;
    issue_row = '0;
    issue_column = '0;
    issue_slot = clean_slot;
    issue_group = group;
    issue_buffer = term_ordinal[0];
    issue_diagonal = '0;
    issue_column_entry = '0;
    issue_pivot = '0;
    issue_shift = 6'd4;
    read_valid = '0;
    read_row = '0;
    read_column = '0;
    read_slot = start_task ? task_slot : current_slot;
    read_shift = start_task ? task_read_shift : current_shift;
    read_init = start_task ? slot_init[task_slot] : current_init;
    phase_end = 1'b0;

    if ((start_task && !task_detect) || phase == PHASE_UPDATE) begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_valid[lane] = 1'b1;
        read_row[3 * lane +: 3] = update_row[lane];
        read_column[3 * lane +: 3] = update_column[lane];
        issue_row[3 * lane +: 3] = update_row[lane];
        issue_column[3 * lane +: 3] = update_column[lane];
        issue_diagonal[lane] = update_row[lane] == update_column[lane];
      end
      issue_valid = '1;
      issue_first = update_first;
      issue_last = update_last;
      issue_sum = LANES == 2 && update_step[5:3] == 3'd3;
      phase_end = update_step == 6'(A_CYCLES - 1);
    end

    if ((start_task && task_detect) || phase == PHASE_DETECT) begin
      if (detect_now < 4'd8) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (pair_port[lane]) begin
            read_valid[lane] = 1'b1;
            read_row[3 * lane +: 3] = pair_row[lane];
            issue_row[3 * lane +: 3] = pair_row[lane];
            if (detect_now < 4'd4) begin
              read_column[3 * lane +: 3] = pair_row[lane];
              issue_diagonal[lane] = 1'b1;
            end else begin
              read_column[3 * lane +: 3] = pivot_now;
              issue_column_entry[lane] = 1'b1;
              issue_pivot[lane] = pair_row[lane] == pivot_now;
            end
          end
        end
      end
      // Weight terms read the pivot row P(k, j) on port 0 for every lane.
      if (term_issue) begin
        issue_valid = '1;
        issue_kind = KIND_W;
        issue_first = term_first;
        issue_last = term_last;
        read_valid[0] = 1'b1;
        read_row[2:0] = current_pivot;
        read_column[2:0] = term_row;
        for (int lane = 0; lane < LANES; lane++) begin
          issue_row[3 * lane +: 3] = term_row;
        end
        phase_end = term_last && group == 4'(GROUPS - 1);
      end
    end

    if (start_clean || phase == PHASE_CLEAN) begin
      read_slot = clean_slot;
      read_shift = clean_read_shift;
      read_init = clean_read_init;
      issue_kind = KIND_C;
      issue_first = 1'b1;
      issue_last = 1'b1;
      issue_shift = clean_shift;
      for (int lane = 0; lane < LANES; lane++) begin
        read_valid[lane] = clean_issue[lane];
        read_row[3 * lane +: 3] = clean_entry[lane][5:3];
        read_column[3 * lane +: 3] = clean_entry[lane][2:0];
        issue_row[3 * lane +: 3] = clean_entry[lane][5:3];
        issue_column[3 * lane +: 3] = clean_entry[lane][2:0];
      end
      issue_valid = clean_issue;
      phase_end = clean_end;
    end
  end

  // PHASE CONTROL
  logic [READ_LATENCY-1:0] clean_done_delay;
  logic [WRITE_DELAY-1:0]  clean_write_delay;
  logic [2:0]              clean_write_slot [WRITE_DELAY];
  logic                    update_phase;
  logic                    clean_phase;

  assign update_phase = (start_task && !task_detect) || phase == PHASE_UPDATE;
  assign clean_phase = start_clean || phase == PHASE_CLEAN;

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
      clean_done_delay <= {clean_done_delay[READ_LATENCY-2:0], phase_end && clean_phase};
      clean_write_delay <= {clean_write_delay[WRITE_DELAY-2:0], phase_end && clean_phase};
      if (phase_end && update_phase) begin
        h_hold <= 5'(H_HOLD);
      end else if (h_hold != 5'd0) begin
        h_hold <= h_hold - 5'd1;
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
      end
      if (clean_done) begin
        clean_taken <= 1'b0;
      end
    end
  end

  assign clean_done = clean_done_delay[READ_LATENCY-1];

  always_ff @(posedge clk) begin
    clean_write_slot[0] <= clean_slot;
    for (int stage = 1; stage < WRITE_DELAY; stage++) begin
      clean_write_slot[stage] <= clean_write_slot[stage - 1];
    end
    if (clean_phase) begin
      for (int lane = 0; lane < LANES; lane++) begin
        clean_todo[lane] <= clean_todo_next[lane];
      end
    end
  end

  // Weight terms and channel beats
  always_ff @(posedge clk) begin
    if (start_task) begin
      term_todo <= start_rows;
      group <= '0;
      consumed <= '0;
      read_index <= '0;
    end else begin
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

  logic task_clk;

  mud_clock_gate u_task_gate (
    .clk       (clk),
    .enable    (start_task),
    .scan_en   (scan_en),
    .gated_clk (task_clk)
  );

  always_ff @(posedge task_clk) begin
    current_slot <= task_slot;
    current_parity <= next_parity;
    current_round <= task_round;
    current_exponent <= exponent_next;
    current_shift <= task_read_shift;
    current_init <= slot_init[task_slot];
    current_noise_mant <= slot_noise_mant[task_slot];
    current_pivot <= slot_pivot[task_slot];
    current_rows <= start_rows;
    has_low <= start_rows[3:0] != 4'd0;
    has_high <= start_rows[7:4] != 4'd0;
    reads_total <= (start_rows[3:0] != 4'd0 && start_rows[7:4] != 4'd0) ? 6'd32 : 6'd16;
  end

  // CHANNEL READS
  // One channel bank read a cycle: the weight beats during a detection phase, otherwise the next update's row.
  // The bank read port is registered, so a beat lands three cycles after the decision. Detection rounds fetch no
  // update rows, and a detection stage starts after the pivot's last d product, so lane 0 keeps its two weight
  // beats in h_beat.
  logic             chan_read;
  logic [7:0]       chan_address;
  logic             chan_weight;
  logic             chan_half;
  logic [2:0]       beat_valid;
  logic [2:0]       beat_weight;
  logic [2:0]       beat_slot;
  logic [2:0]       beat_half_pipe;
  logic [LANE_BITS-1:0] beat_lane [3];
  logic [127:0]     beat_buffer [1:LANES-1][2];     // lane 0 keeps its weight beats in h_beat

  assign h_fetch = batch_active && !tasks_started && !task_detect && !h_reading && h_hold == 5'd0
                   && phase != PHASE_UPDATE && !update_phase && !beat_issue
                   && !(h_loaded && h_round == task_round && h_slot == task_slot);

  always_comb begin
    chan_read = beat_issue || h_reading || h_fetch;
    chan_weight = beat_issue;
    chan_half = !beat_issue && h_reading;
    if (beat_issue) begin
      chan_address = beat_address;
    end else if (h_reading) begin
      chan_address = {h_slot, h_round[3:0], 1'b1};
    end else begin
      chan_address = {task_slot, task_round[3:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
      chan_rd_en <= 1'b0;
    end else begin
      beat_valid <= {beat_valid[1:0], chan_read};
      chan_rd_en <= chan_read;
    end
  end

  always_ff @(posedge clk) begin
    beat_weight <= {beat_weight[1:0], chan_weight};
    beat_half_pipe <= {beat_half_pipe[1:0], chan_half};
    beat_slot <= {beat_slot[1:0], beat_ordinal[0]};
    beat_lane[0] <= beat_lane_select[LANE_BITS-1:0];
    beat_lane[1] <= beat_lane[0];
    beat_lane[2] <= beat_lane[1];
  end

  logic address_clk;

  mud_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (chan_read),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    chan_rd_addr <= chan_address;
  end

  logic       beat_own;
  logic       beat_high;
  logic [1:0] h_clk;
  logic [1:0] h_load;
  logic [127:0] h_half [2];

  assign beat_own = beat_weight[2] && beat_lane[2] != '0;
  assign beat_high = beat_weight[2] ? beat_slot[2] : beat_half_pipe[2];
  assign h_load = (beat_valid[2] && !beat_own) ? (beat_high ? 2'b10 : 2'b01) : 2'b00;

  for (genvar half = 0; half < 2; half++) begin : g_channel_half
    logic [127:0] beat;

    mud_clock_gate u_gate (
      .clk       (clk),
      .enable    (h_load[half]),
      .scan_en   (scan_en),
      .gated_clk (h_clk[half])
    );

    always_ff @(posedge h_clk[half]) begin
      beat <= chan_rd_data;
    end

    assign h_half[half] = beat;
  end

  assign h_beat = {h_half[1], h_half[0]};

  for (genvar lane = 1; lane < LANES; lane++) begin : g_beat_lane
    for (genvar slot = 0; slot < 2; slot++) begin : g_beat_slot
      logic         beat_clk;
      logic [127:0] beat;

      mud_clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_valid[2] && beat_own && beat_lane[2] == LANE_BITS'(lane) && beat_slot[2] == 1'(slot)),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= chan_rd_data;
      end

      assign beat_buffer[lane][slot] = beat;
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
  logic [LANES-1:0]   pipe_valid [READ_LATENCY];
  logic [1:0]         pipe_kind [READ_LATENCY];
  logic               pipe_first [READ_LATENCY];
  logic               pipe_last [READ_LATENCY];
  logic               pipe_sum [READ_LATENCY];
  logic [LANES*3-1:0] pipe_row [READ_LATENCY];
  logic [LANES*3-1:0] pipe_column [READ_LATENCY];
  logic [2:0]         pipe_slot [READ_LATENCY];
  logic [3:0]         pipe_group [READ_LATENCY];
  logic               pipe_buffer [READ_LATENCY];
  logic [LANES-1:0]   pipe_diagonal [READ_LATENCY];
  logic [LANES-1:0]   pipe_column_entry [READ_LATENCY];
  logic [LANES-1:0]   pipe_pivot [READ_LATENCY];
  logic               pipe_init [READ_LATENCY];
  logic [5:0]         pipe_shift [READ_LATENCY];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < READ_LATENCY; stage++) begin
        pipe_valid[stage] <= '0;
        pipe_diagonal[stage] <= '0;
        pipe_column_entry[stage] <= '0;
      end
    end else begin
      pipe_valid[0] <= issue_valid;
      pipe_diagonal[0] <= issue_diagonal;
      pipe_column_entry[0] <= issue_column_entry;
      for (int stage = 1; stage < READ_LATENCY; stage++) begin
        pipe_valid[stage] <= pipe_valid[stage - 1];
        pipe_diagonal[stage] <= pipe_diagonal[stage - 1];
        pipe_column_entry[stage] <= pipe_column_entry[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_kind[0] <= issue_kind;
    pipe_first[0] <= issue_first;
    pipe_last[0] <= issue_last;
    pipe_sum[0] <= issue_sum;
    pipe_row[0] <= issue_row;
    pipe_column[0] <= issue_column;
    pipe_slot[0] <= issue_slot;
    pipe_group[0] <= issue_group;
    pipe_buffer[0] <= issue_buffer;
    pipe_pivot[0] <= issue_pivot;
    pipe_init[0] <= read_init;
    pipe_shift[0] <= issue_shift;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      pipe_kind[stage] <= pipe_kind[stage - 1];
      pipe_first[stage] <= pipe_first[stage - 1];
      pipe_last[stage] <= pipe_last[stage - 1];
      pipe_sum[stage] <= pipe_sum[stage - 1];
      pipe_row[stage] <= pipe_row[stage - 1];
      pipe_column[stage] <= pipe_column[stage - 1];
      pipe_slot[stage] <= pipe_slot[stage - 1];
      pipe_group[stage] <= pipe_group[stage - 1];
      pipe_buffer[stage] <= pipe_buffer[stage - 1];
      pipe_pivot[stage] <= pipe_pivot[stage - 1];
      pipe_init[stage] <= pipe_init[stage - 1];
      pipe_shift[stage] <= pipe_shift[stage - 1];
    end
  end

  localparam int LAST = READ_LATENCY - 1;

  // While a PRB's init flag is set, a read returns (cm, 0) on the diagonal and 0 elsewhere. Reads of the
  // flagged task can only be update or off-diagonal reads, and the next update starts after its last data.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      port_re[24 * lane +: 24] = read_re[24 * lane +: 24];
      port_im[24 * lane +: 24] = read_im[24 * lane +: 24];
      if (pipe_init[LAST]) begin
        port_re[24 * lane +: 24] = pipe_diagonal[LAST][lane] ? {1'b0, current_noise_mant} : 24'd0;
        port_im[24 * lane +: 24] = 24'd0;
      end
    end
  end

  // LANES
  logic [23:0]          lane_in_a_re [LANES];
  logic [23:0]          lane_in_a_im [LANES];
  logic [23:0]          lane_in_b_re [LANES];
  logic [23:0]          lane_in_b_im [LANES];
  logic [TAG_WIDTH-1:0] lane_in_tag [LANES];
  logic [LANES-1:0]     lane_out_valid;
  logic [39:0]          lane_out_acc_re [LANES];
  logic [39:0]          lane_out_acc_im [LANES];
  logic [23:0]          lane_out_round_re [LANES];
  logic [23:0]          lane_out_round_im [LANES];
  logic [LANES-1:0]     lane_out_saturated;
  logic [TAG_WIDTH-1:0] lane_out_tag [LANES];
  logic [2:0]           lane_row [LANES];
  logic [2:0]           lane_column [LANES];
  logic [127:0]         lane_beat [LANES];

  function automatic logic [23:0] layer_re(logic [127:0] beat, logic [1:0] layer);
    return 24'($signed(beat[32 * layer +: 16]));
  endfunction

  function automatic logic [23:0] layer_im(logic [127:0] beat, logic [1:0] layer);
    return 24'($signed(beat[32 * layer + 16 +: 16]));
  endfunction

  // Update terms of all lanes read the same layer within a beat (their columns differ at most in bit 2), and lane
  // 0's weight beats are in h_beat too, so one layer select on each half of h_beat serves them all.
  logic [1:0]  channel_layer;
  logic [31:0] channel_half [2];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = pipe_row[LAST][3 * lane +: 3];
      lane_column[lane] = pipe_column[LAST][3 * lane +: 3];
      lane_beat[lane] = '0;
      if (lane != 0) begin
        lane_beat[lane] = beat_buffer[lane][pipe_buffer[LAST]];
      end
    end
    channel_layer = (pipe_kind[LAST] == KIND_W) ? lane_row[0][1:0] : lane_column[0][1:0];
    for (int half = 0; half < 2; half++) begin
      channel_half[half] = h_beat[128 * half + 32 * channel_layer +: 32];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case (pipe_kind[LAST])
        KIND_W: begin
          lane_in_a_re[lane] = port_re[23:0];
          lane_in_a_im[lane] = port_im[23:0];
          lane_in_b_re[lane] = layer_re(lane_beat[lane], lane_row[lane][1:0]);
          lane_in_b_im[lane] = layer_im(lane_beat[lane], lane_row[lane][1:0]);
          if (lane == 0) begin
            lane_in_b_re[lane] = 24'($signed(channel_half[pipe_buffer[LAST]][15:0]));
            lane_in_b_im[lane] = 24'($signed(channel_half[pipe_buffer[LAST]][31:16]));
          end
          lane_in_tag[lane] = {KIND_W, 5'd0, 4'(LANES * int'(pipe_group[LAST]) + lane)};
        end
        KIND_C: begin
          lane_in_a_re[lane] = clean_a_re[24 * lane_row[lane] +: 24];
          lane_in_a_im[lane] = clean_a_im[24 * lane_row[lane] +: 24];
          lane_in_b_re[lane] = clean_b_re[24 * lane_column[lane] +: 24];
          lane_in_b_im[lane] = clean_b_im[24 * lane_column[lane] +: 24];
          lane_in_tag[lane] = {KIND_C, pipe_slot[LAST], lane_row[lane], lane_column[lane]};
        end
        default: begin
          lane_in_a_re[lane] = port_re[24 * lane +: 24];
          lane_in_a_im[lane] = port_im[24 * lane +: 24];
          lane_in_b_re[lane] = 24'($signed(channel_half[lane_column[lane][2]][15:0]));
          lane_in_b_im[lane] = 24'($signed(channel_half[lane_column[lane][2]][31:16]));
          lane_in_tag[lane] = {KIND_U, 5'd0, pipe_sum[LAST], lane_row[lane]};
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
      .in_valid      (pipe_valid[LAST][lane]),
      .in_first      (pipe_first[LAST]),
      .in_last       (pipe_last[LAST]),
      .in_load       (pipe_kind[LAST] == KIND_C),
      .in_subtract   (pipe_kind[LAST] == KIND_C),
      .in_shift      (pipe_shift[LAST]),
      .in_a_re       (lane_in_a_re[lane]),
      .in_a_im       (lane_in_a_im[lane]),
      .in_b_re       (lane_in_b_re[lane]),
      .in_b_im       (lane_in_b_im[lane]),
      .in_addend_re  (port_re[24 * lane +: 24]),
      .in_addend_im  (port_im[24 * lane +: 24]),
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
  logic [LANES-1:0]    lane_clean_write;
  logic [LANES*40-1:0] u_re;
  logic [LANES*40-1:0] u_im;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_clean_write[lane] = lane_out_valid[lane] && lane_out_tag[lane][10:9] == KIND_C;
      wacc_valid[lane] = lane_out_valid[lane] && lane_out_tag[lane][10:9] == KIND_W;
      wacc_antenna[4 * lane +: 4] = lane_out_tag[lane][3:0];
      wacc_re[40 * lane +: 40] = lane_out_acc_re[lane];
      wacc_im[40 * lane +: 40] = lane_out_acc_im[lane];
      u_re[40 * lane +: 40] = lane_out_acc_re[lane];
      u_im[40 * lane +: 40] = lane_out_acc_im[lane];
    end
  end

  assign u_valid = lane_out_valid[0] && lane_out_tag[0][10:9] == KIND_U;
  assign u_sum = lane_out_tag[0][3];
  assign u_row = lane_out_tag[0][2:0];

  // P STORE WRITES
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_valid[lane] = lane_clean_write[lane];
      write_slot[3 * lane +: 3] = lane_out_tag[lane][8:6];
      write_row[3 * lane +: 3] = lane_out_tag[lane][5:3];
      write_column[3 * lane +: 3] = lane_out_tag[lane][2:0];
      write_re[24 * lane +: 24] = lane_out_round_re[lane];
      write_im[24 * lane +: 24] = lane_out_round_im[lane];
    end
  end

  mud_pstore #(
    .LANES (LANES)
  ) u_pstore (
    .clk             (clk),
    .reset           (reset),
    .read_valid      (read_valid),
    .read_row        (read_row),
    .read_column     (read_column),
    .read_slot       (read_slot),
    .read_shift      (read_shift),
    .read_re         (read_re),
    .read_im         (read_im),
    .write_valid     (write_valid),
    .write_slot      (write_slot),
    .write_row       (write_row),
    .write_column    (write_column),
    .write_re        (write_re),
    .write_im        (write_im),
    .diagonal_valid  (diagonal_valid),
    .diagonal_slot   (diagonal_slot),
    .diagonal_enable (diagonal_enable),
    .diagonal_row    (diagonal_row),
    .diagonal_value  (diagonal_value)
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
    .scan_en             (scan_en),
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
    .start_read_shift    (task_read_shift),
    .start_read_init     (slot_init[task_slot]),
    .start_noise_mant    (slot_noise_mant[task_slot]),
    .start_noise_exp     (slot_noise_exp[task_slot]),
    .start_pivot         (slot_pivot[task_slot]),
    .h_beat              (h_beat),
    .u_valid             (u_valid),
    .u_sum               (u_sum),
    .u_row               (u_row),
    .u_re                (u_re),
    .u_im                (u_im),
    .capture_diagonal    (pipe_diagonal[LAST]),
    .capture_column      (pipe_column_entry[LAST]),
    .capture_pivot       (pipe_pivot[LAST] & pipe_column_entry[LAST]),
    .capture_row         (pipe_row[LAST]),
    .port_re             (port_re),
    .port_im             (port_im),
    .clean_ready         (clean_ready),
    .clean_start         (start_clean),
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
    .done_pivot          (done_pivot),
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
      if (start_guard != 2'd0) begin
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
      // The bank is released once the last detection phase has read its last beat.
      if (batch_active && tasks_started && phase != PHASE_DETECT && release_wait == 2'd0) begin
        release_wait <= 2'd3;
      end
      if (release_wait != 2'd0) begin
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
      slot_init[sigma_done_slot] <= 1'b1;
    end
    if (start_task) begin
      slot_init[task_slot] <= 1'b0;
      if (task_detect) begin
        slot_saturation_before[task_slot] <= slot_saturation[task_slot];
      end
    end
  end

  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    logic              sigma_here;
    logic              start_here;
    logic              done_here;
    logic              record_here;
    logic              noise_clk;
    logic              exponent_clk;
    logic              shift_clk;
    logic              pivot_clk;
    logic              remaining_clk;
    logic [22:0]       noise_mant;
    logic signed [7:0] noise_exp;
    logic [9:0]        exponent;
    logic [4:0]        shift;
    logic [2:0]        pivot;
    logic [7:0]        remaining;

    assign sigma_here = sigma_done && sigma_done_slot == 3'(slot);
    assign start_here = start_task && task_slot == 3'(slot);
    assign done_here = done_valid && done_slot == 3'(slot);
    assign record_here = rec_start && current_slot == 3'(slot);

    mud_clock_gate u_noise_gate (
      .clk       (clk),
      .enable    (sigma_here),
      .scan_en   (scan_en),
      .gated_clk (noise_clk)
    );

    always_ff @(posedge noise_clk) begin
      noise_mant <= sigma_inverse_mant;
      noise_exp <= inverse_exp;
    end

    mud_clock_gate u_exponent_gate (
      .clk       (clk),
      .enable    (sigma_here || start_here),
      .scan_en   (scan_en),
      .gated_clk (exponent_clk)
    );

    always_ff @(posedge exponent_clk) begin
      exponent <= sigma_here ? (10'(inverse_exp) + 10'sd20) : exponent_next;
    end

    mud_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (sigma_here || done_here),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      shift <= sigma_here ? 5'd0 : done_shift;
    end

    mud_clock_gate u_pivot_gate (
      .clk       (clk),
      .enable    (done_here),
      .scan_en   (scan_en),
      .gated_clk (pivot_clk)
    );

    always_ff @(posedge pivot_clk) begin
      pivot <= done_pivot;
    end

    mud_clock_gate u_remaining_gate (
      .clk       (clk),
      .enable    (sigma_here || record_here),
      .scan_en   (scan_en),
      .gated_clk (remaining_clk)
    );

    always_ff @(posedge remaining_clk) begin
      remaining <= sigma_here ? 8'hff : (remaining & ~(8'd1 << current_pivot));
    end

    assign slot_noise_mant[slot] = noise_mant;
    assign slot_noise_exp[slot] = noise_exp;
    assign slot_exponent[slot] = exponent;
    assign slot_shift[slot] = shift;
    assign slot_pivot[slot] = pivot;
    assign slot_remaining[slot] = remaining;
  end

  // Sticky flags of the PRB
  logic [5:0] lane_saturated;

  always_comb begin
    lane_saturated = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_clean_write[lane] && lane_out_saturated[lane]) begin
        lane_saturated[lane_out_tag[lane][8:6]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      if (sigma_done && sigma_done_slot == 3'(slot)) begin
        slot_zero[slot] <= sigma_zero;
        slot_saturation[slot] <= 1'b0;
      end else begin
        if (done_valid && done_slot == 3'(slot)) begin
          slot_zero[slot] <= slot_zero[slot] || done_zero;
        end
        if ((done_valid && done_slot == 3'(slot) && done_saturation) || lane_saturated[slot]) begin
          slot_saturation[slot] <= 1'b1;
        end
      end
    end
  end

  // RECORDS
  assign rec_start = phase == PHASE_DETECT && detect_step == 4'd1;
  assign rec_tag = batch_tag[16 * current_slot +: 16];
  assign rec_layer = current_pivot;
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


  // CHECKS
  // Loop time from the first P read of a task to its last diagonal write, by context, and off-diagonal writes in
  // flight by slot.
  logic [6:0] loop_age [2];
  logic [4:0] clean_in_flight [6];
  logic [4:0] in_flight_next [6];

  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      in_flight_next[slot] = clean_in_flight[slot];
      for (int lane = 0; lane < LANES; lane++) begin
        if (issue_valid[lane] && issue_kind == KIND_C && clean_slot == 3'(slot)) begin
          in_flight_next[slot] = in_flight_next[slot] + 5'd1;
        end
        if (lane_clean_write[lane] && lane_out_tag[lane][8:6] == 3'(slot)) begin
          in_flight_next[slot] = in_flight_next[slot] - 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 2; b++) begin
        loop_age[b] <= '0;
      end
      for (int slot = 0; slot < 6; slot++) begin
        clean_in_flight[slot] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start_task && next_parity == 1'(b)) begin
          loop_age[b] <= 7'd1;
        end else if (loop_age[b] != 7'h7f) begin
          loop_age[b] <= loop_age[b] + 7'd1;
        end
      end
      for (int slot = 0; slot < 6; slot++) begin
        clean_in_flight[slot] <= in_flight_next[slot];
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
        assert (!slot_loop[task_slot] && !slot_clean[task_slot] && clean_in_flight[task_slot] == 5'd0)
          else $error("seq: task of slot %0d started before the previous task's writes", task_slot);
      end
      // A detection stage reads its pivot row while its own diagonals are written; those never share an entry.
      if ((phase == PHASE_UPDATE || phase == PHASE_DETECT) && read_valid != '0) begin
        assert (clean_in_flight[current_slot] == 5'd0
                && !(diagonal_valid && diagonal_slot == current_slot && diagonal_parity != current_parity))
          else $error("seq: P read of slot %0d while a write of its previous task is pending", current_slot);
      end
    end
  end

endmodule
