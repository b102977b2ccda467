// Output record packer: weight rounding, the two output banks and the filter stream.
module mud_packer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset,             // synchronized core reset
  input  logic                   scan_en,

  input  logic                   rec_start,
  input  logic [15:0]            rec_tag,
  input  logic [2:0]             rec_layer,
  input  logic [2:0]             rec_stage,
  input  logic [2:0]             rec_slot,
  input  logic signed [9:0]      rec_exponent,
  input  logic                   rec_first_of_prb,
  input  logic                   rec_last_of_prb,
  input  logic                   rec_sinr_valid,
  input  logic [15:0]            rec_sinr_mant,
  input  logic [7:0]             rec_sinr_exp,
  input  logic                   rec_zero_divisor,
  input  logic                   rec_saturation,
  input  logic [LANES-1:0]       wacc_valid,
  input  logic [LANES*4-1:0]     wacc_antenna,
  input  logic [LANES*40-1:0]    wacc_re,
  input  logic [LANES*40-1:0]    wacc_im,
  output logic                   packer_ready,
  output logic [9:0]             out_free_words,

  output logic [63:0]            flt_tdata,
  output logic                   flt_tvalid,
  input  logic                   flt_tready,
  output logic                   flt_tlast,
  output logic                   flt_tuser,

  output logic                   prb_out_toggle,
  output logic                   zero_divisor_toggle,
  output logic                   saturation_toggle
);

  localparam int PRB_WORDS = 72;
  localparam int RING_WORDS = 504;              // seven PRB blocks of 72 words
  localparam int STREAM_DEPTH = 4;
  localparam int PAIRS = LANES / 2;             // record words per weight arrival
  localparam int GROUPS = 16 / LANES;           // weight arrivals per record
  localparam int DEPTH = 8 / PAIRS;             // words per weight chain
  localparam int KEPT = 20;                     // stored bits of a weight component
  localparam int WORD_BITS = 4 * KEPT + 7;      // components, sticky bits and the word's coarse shift

  // RECORD SLOTS
  // Two records are open at most: one being written out and one collecting its weights.
  logic [1:0]        slot_open;
  logic [1:0]        slot_sinr;
  logic [1:0]        slot_complete;
  logic [4:0]        slot_shift [2];           // weight shift sw
  logic [15:0]       slot_tag [2];
  logic [2:0]        slot_layer [2];
  logic [9:0]        slot_exponent [2];
  logic [5:0]        slot_position [2];        // record place in the ring: block * 8 + stage
  logic [15:0]       slot_sinr_mant [2];
  logic [7:0]        slot_sinr_exp [2];
  logic [1:0]        slot_zero;
  logic [1:0]        slot_saturation;

  logic [1:0]        open_next;
  logic              open_pointer;
  logic              weight_pointer;
  logic              sinr_pointer;
  logic              write_pointer;

  // WEIGHT CHAINS
  logic                 arrival;
  logic                 arrival_first;
  logic                 arrival_last;
  logic [WORD_BITS-1:0] pair_word [PAIRS];
  logic [24:0]          pair_magnitude [PAIRS];
  logic [WORD_BITS-1:0] chain_head [2 * PAIRS];  // at chain * 2 + buffer
  logic [PAIRS-1:0]     chain_shift [2];

  // RECORD MAGNITUDE
  logic              magnitude_clk;
  logic [24:0]       magnitude;                // OR of |w| >> 15 over the record so far
  logic [24:0]       magnitude_in;
  logic              measure_valid;
  logic              measure_buffer;

  // RING
  // A batch takes one block per PRB from next_block on, and record (slot, stage) goes to block base + slot.
  logic [2:0]        next_block;
  logic [2:0]        batch_block;
  logic [2:0]        block_base;
  logic [3:0]        block_sum;
  logic [2:0]        record_block;
  logic              block_claim;
  logic              claim_seen;
  logic              read_seen;
  logic [3:0]        block_written [7];        // records of the block written and not yet read

  // WRITER
  logic              writer_active;
  logic [3:0]        step;
  logic              record_begin;
  logic              slot_free;
  logic              header_write;
  logic              header_valid;
  logic [63:0]       header_word;
  logic [8:0]        record_base;
  logic signed [10:0] exponent_sum;
  logic signed [7:0] weight_exponent;

  // WEIGHT WORDS
  logic              emit_active;
  logic [2:0]        emit_word;
  logic              emit_buffer;
  logic [WORD_BITS-1:0] emit_head;
  logic [4:0]        emit_distance;
  logic              round_valid;
  logic              round_last;
  logic [15:0]       round_value [4];
  logic [3:0]        round_bit;
  logic [3:0]        round_sticky;
  logic [63:0]       rounded_word;

  // BANK PORT
  logic              write_valid;
  logic              write_last;
  logic [2:0]        write_block;
  logic [2:0]        write_stage;
  logic [8:0]        write_address;
  logic [63:0]       write_data;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [2:0]        read_block;
  logic [2:0]        read_stage;
  logic [3:0]        read_word;
  logic [8:0]        read_address;
  logic              read_wanted;
  logic              read_go;
  logic [1:0]        read_pending;
  logic [63:0]       bank_data [2];

  // STREAM BUFFER
  logic [63:0]       held_data [2];
  logic              pending_bank;
  logic              head_held;
  logic              stream_head;              // bank of the head word
  logic [2:0]        stream_count;
  logic              stream_valid;
  logic              stream_push;
  logic              stream_pop;
  logic [6:0]        prb_word;

  function automatic logic [4:0] bit_length(input logic [24:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 25; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  // INCOMING WEIGHTS
  // The sequencer sends a record's weights LANES antennas at a time in antenna order, all lanes together, so
  // lanes 2m and 2m + 1 always carry the two antennas of one record word (checked below).
  assign arrival = wacc_valid[0];
  assign arrival_first = wacc_antenna[3:0] == 4'd0;
  assign arrival_last = wacc_antenna[3:0] == 4'(16 - LANES);

  // A word keeps 20 bits of each component, shifted right by 4 m, with m the largest value that the word alone
  // proves to be below the record's final weight shift (4 m <= bitlen - 16). The kept bits hold the round bit
  // and all above it, so the bits shifted out only matter as a sticky bit.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [39:0] component [4];
    logic [24:0] ones [4];                     // one's complements of bits 39:15
    logic [23:4] ones_any;
    logic [5:1]  at_least;                     // m >= k
    logic [5:0]  coarse;                       // one-hot m
    logic [24:0] magnitude_part [4];

    assign component[0] = wacc_re[80*pair +: 40];
    assign component[1] = wacc_im[80*pair +: 40];
    assign component[2] = wacc_re[80*pair + 40 +: 40];
    assign component[3] = wacc_im[80*pair + 40 +: 40];

    for (genvar part = 0; part < 4; part++) begin : g_part
      logic [KEPT-1:0] kept;
      logic [4:0]      nibble_set;
      logic            low_zero;

      assign ones[part] = component[part][39:15] ^ {25{component[part][39]}};

      always_comb begin
        kept = '0;
        for (int shift = 0; shift < 6; shift++) begin
          kept = kept | ({KEPT{coarse[shift]}} & component[part][4*shift +: KEPT]);
        end
      end

      assign pair_word[pair][KEPT*part +: KEPT] = kept;

      for (genvar nibble = 0; nibble < 5; nibble++) begin : g_nibble
        assign nibble_set[nibble] = at_least[nibble + 1] & (component[part][4*nibble +: 4] != '0);
      end

      assign pair_word[pair][4*KEPT + part] = nibble_set != '0;

      // |w| >> 15, from the one's complement and the carry out of the low 15 bits
      assign low_zero = component[part][14:0] == '0;
      assign magnitude_part[part] = ones[part] + 25'(component[part][39] & low_zero);
    end

    assign ones_any = ones[0][23:4] | ones[1][23:4] | ones[2][23:4] | ones[3][23:4];

    for (genvar shift = 1; shift < 6; shift++) begin : g_shift
      assign at_least[shift] = ones_any[23:4*shift] != '0;
    end

    assign coarse = {at_least[5], at_least[4:1] & ~at_least[5:2], ~at_least[1]};
    assign pair_word[pair][4*KEPT + 4 +: 3] = 3'(at_least[1]) + 3'(at_least[2]) + 3'(at_least[3])
                                              + 3'(at_least[4]) + 3'(at_least[5]);
    assign pair_magnitude[pair] = magnitude_part[0] | magnitude_part[1] | magnitude_part[2] | magnitude_part[3];
  end

  // Each buffer has PAIRS chains of DEPTH words. A chain shifts in a word on every arrival and shifts on as its
  // head word is read, so after DEPTH arrivals its head holds the first of them.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar chain = 0; chain < PAIRS; chain++) begin : g_chain
      logic                 chain_clk;
      logic [WORD_BITS-1:0] stage [DEPTH];

      mud_clock_gate u_gate (
        .clk       (clk),
        .enable    (chain_shift[buffer][chain]),
        .scan_en   (scan_en),
        .gated_clk (chain_clk)
      );

      // Each stage takes the complement of the one behind it, so the kit's flops, which have only an inverted
      // output, chain without inverters. The head is an odd number of stages on and holds the complement.
      always_ff @(posedge chain_clk) begin
        stage[DEPTH-1] <= pair_word[chain];
        for (int index = 0; index < DEPTH - 1; index++) begin
          stage[index] <= ~stage[index + 1];
        end
      end

      assign chain_head[2*chain + buffer] = ~stage[0];
    end
  end

  // RECORD MAGNITUDE
  // sw = max(0, bitlen(max |w|) - 15) = bitlen(OR of |w| >> 15), measured the cycle after the last arrival.
  always_comb begin
    magnitude_in = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      magnitude_in = magnitude_in | pair_magnitude[pair];
    end
  end

  mud_clock_gate u_magnitude_gate (
    .clk       (clk),
    .enable    (arrival),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk) begin
    magnitude <= (arrival_first ? 25'd0 : magnitude) | magnitude_in;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= arrival & arrival_last;
    end
  end

  always_ff @(posedge clk) begin
    measure_buffer <= weight_pointer;
    if (measure_valid) begin
      slot_shift[measure_buffer] <= bit_length(magnitude);
    end
  end

  // SLOT STATE
  assign slot_free = writer_active & (step == 4'd8);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_open <= '0;
      slot_sinr <= '0;
      slot_complete <= '0;
      open_pointer <= 1'b0;
      weight_pointer <= 1'b0;
      sinr_pointer <= 1'b0;
    end else begin
      if (rec_start) begin
        slot_open[open_pointer] <= 1'b1;
        open_pointer <= ~open_pointer;
      end

      if (arrival && arrival_last) begin
        slot_complete[weight_pointer] <= 1'b1;
        weight_pointer <= ~weight_pointer;
      end

      if (rec_sinr_valid) begin
        slot_sinr[sinr_pointer] <= 1'b1;
        sinr_pointer <= ~sinr_pointer;
      end

      // The writer has taken the last weights of its slot.
      if (slot_free) begin
        slot_open[write_pointer] <= 1'b0;
        slot_sinr[write_pointer] <= 1'b0;
        slot_complete[write_pointer] <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic        start_clk;
    logic        sinr_clk;
    logic [15:0] tag;
    logic [2:0]  layer;
    logic [9:0]  exponent;
    logic [5:0]  position;
    logic [15:0] sinr_mant;
    logic [7:0]  sinr_exp;
    logic        zero;
    logic        saturation;

    mud_clock_gate u_start_gate (
      .clk       (clk),
      .enable    (rec_start & (open_pointer == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (start_clk)
    );

    mud_clock_gate u_sinr_gate (
      .clk       (clk),
      .enable    (rec_sinr_valid & (sinr_pointer == 1'(slot))),
      .scan_en   (scan_en),
      .gated_clk (sinr_clk)
    );

    always_ff @(posedge start_clk) begin
      tag <= rec_tag;
      layer <= rec_layer;
      exponent <= rec_exponent;
      position <= {record_block, rec_stage};
    end

    always_ff @(posedge sinr_clk) begin
      sinr_mant <= rec_sinr_mant;
      sinr_exp <= rec_sinr_exp;
      zero <= rec_zero_divisor;
      saturation <= rec_saturation;
    end

    assign slot_tag[slot] = tag;
    assign slot_layer[slot] = layer;
    assign slot_exponent[slot] = exponent;
    assign slot_position[slot] = position;
    assign slot_sinr_mant[slot] = sinr_mant;
    assign slot_sinr_exp[slot] = sinr_exp;
    assign slot_zero[slot] = zero;
    assign slot_saturation[slot] = saturation;
  end

  // The sequencer starts a detection stage only while a slot is free.
  assign open_next = (slot_open | ({2{rec_start}} & (2'b01 << open_pointer)))
                     & ~({2{slot_free}} & (2'b01 << write_pointer));

  always_ff @(posedge clk) begin
    if (reset) begin
      packer_ready <= 1'b0;
    end else begin
      packer_ready <= open_next != 2'b11;
    end
  end

  // RING ALLOCATION
  assign block_claim = rec_start & (rec_stage == 3'd0);
  assign block_base = (rec_stage == 3'd0 && rec_slot == 3'd0) ? next_block : batch_block;
  assign block_sum = {1'b0, block_base} + {1'b0, rec_slot};
  assign record_block = (block_sum >= 4'd7) ? 3'(block_sum - 4'd7) : block_sum[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      next_block <= 3'd0;
      batch_block <= 3'd0;
    end else if (block_claim) begin
      next_block <= (record_block == 3'd6) ? 3'd0 : record_block + 3'd1;
      if (rec_slot == 3'd0) begin
        batch_block <= next_block;
      end
    end
  end

  // The free count follows claims and reads one cycle late, as 504 minus the words in use. The sequencer starts a
  // batch's detection stages only when it covers all of the batch's blocks.
  always_ff @(posedge clk) begin
    if (reset) begin
      claim_seen <= 1'b0;
      read_seen <= 1'b0;
      out_free_words <= 10'(RING_WORDS);
    end else begin
      claim_seen <= block_claim;
      read_seen <= read_go;
      out_free_words <= out_free_words - (claim_seen ? 10'(PRB_WORDS) : 10'd0) + 10'(read_seen);
    end
  end

  // RECORD WRITER
  // The header goes out at step 2, the weight words follow from step 3, and the slot frees at step 8.
  assign record_begin = slot_open[write_pointer] & slot_complete[write_pointer] & slot_sinr[write_pointer]
                        & ~writer_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_active <= 1'b0;
      step <= 4'd0;
      write_pointer <= 1'b0;
    end else begin
      if (record_begin) begin
        writer_active <= 1'b1;
        step <= 4'd1;
      end else if (slot_free) begin
        writer_active <= 1'b0;
      end else if (writer_active) begin
        step <= step + 4'd1;
      end

      if (slot_free) begin
        write_pointer <= ~write_pointer;
      end
    end
  end

  // HEADER
  assign header_write = writer_active & (step == 4'd2);
  assign record_base = {slot_position[write_pointer], 3'd0} + 9'(slot_position[write_pointer]);
  assign exponent_sum = 11'(signed'(slot_exponent[write_pointer])) + 11'(slot_shift[write_pointer]) - 11'sd16;

  always_comb begin
    if (exponent_sum > 11'sd127) begin
      weight_exponent = 8'sd127;
    end else if (exponent_sum < -11'sd128) begin
      weight_exponent = -8'sd128;
    end else begin
      weight_exponent = exponent_sum[7:0];
    end
  end

  always_comb begin
    header_word = '0;
    header_word[15:0] = slot_tag[write_pointer];
    header_word[18:16] = slot_layer[write_pointer];
    header_word[22:20] = slot_position[write_pointer][2:0];
    header_word[23] = slot_zero[write_pointer];
    header_word[39:24] = slot_sinr_mant[write_pointer];
    header_word[47:40] = slot_sinr_exp[write_pointer];
    header_word[55:48] = weight_exponent;
    header_word[56] = slot_saturation[write_pointer];
  end

  // WEIGHT WORDS
  // Words 1 to 8 are read from the chain heads in the eight cycles from step 3, shifted by sw - 4 m with their
  // round and sticky bits, and rounded on their way to the bank in the next cycle. The last two reads come after
  // the slot frees at step 8. The slot's next record starts a cycle later at the earliest and its first weights
  // a cycle after that, so they shift the chain only at the end of the last read (both checked below).
  always_ff @(posedge clk) begin
    if (reset) begin
      emit_active <= 1'b0;
    end else if (header_write) begin
      emit_active <= 1'b1;
    end else if (emit_word == 3'd7) begin
      emit_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      emit_word <= 3'd0;
      emit_buffer <= write_pointer;
    end else begin
      emit_word <= emit_word + 3'd1;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int chain = 0; chain < PAIRS; chain++) begin
        chain_shift[buffer][chain] = (arrival && weight_pointer == 1'(buffer))
                                     || (emit_active && emit_buffer == 1'(buffer) && int'(emit_word) % PAIRS == chain
                                         && int'(emit_word) < 8 - PAIRS);
      end
    end
  end

  assign emit_head = chain_head[2 * (int'(emit_word) % PAIRS) + int'(emit_buffer)];
  assign emit_distance = slot_shift[emit_buffer] - {emit_head[4*KEPT + 4 +: 3], 2'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= emit_active;
    end
  end

  // Log shifter on {value, round position}; the bits each stage drops gather into the sticky bit.
  always_ff @(posedge clk) begin
    round_last <= emit_word == 3'd7;
    for (int part = 0; part < 4; part++) begin
      logic [47:0] by_16;
      logic [31:0] by_8;
      logic [23:0] by_4;
      logic [19:0] by_2;
      logic [17:0] by_1;
      logic [16:0] kept;
      logic        dropped;

      by_16 = 48'(signed'({emit_head[KEPT*part +: KEPT], 1'b0}));
      by_8 = emit_distance[4] ? by_16[47:16] : by_16[31:0];
      by_4 = emit_distance[3] ? by_8[31:8] : by_8[23:0];
      by_2 = emit_distance[2] ? by_4[23:4] : by_4[19:0];
      by_1 = emit_distance[1] ? by_2[19:2] : by_2[17:0];
      kept = emit_distance[0] ? by_1[17:1] : by_1[16:0];
      dropped = (emit_distance[4] & (by_16[15:0] != '0)) | (emit_distance[3] & (by_8[7:0] != '0))
                | (emit_distance[2] & (by_4[3:0] != '0)) | (emit_distance[1] & (by_2[1:0] != '0))
                | (emit_distance[0] & by_1[0]);

      round_value[part] <= kept[16:1];
      round_bit[part] <= kept[0];
      round_sticky[part] <= emit_head[4*KEPT + part] | dropped;
    end
  end

  // Round half to even. sw leaves every value in 16 bits, so only a round up from 32767 saturates.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic up;
      up = round_bit[part] & (round_sticky[part] | round_value[part][0]);
      if (round_value[part] == 16'h7fff) begin
        rounded_word[16*part +: 16] = 16'h7fff;
      end else begin
        rounded_word[16*part +: 16] = round_value[part] + 16'(up);
      end
    end
  end

  // BANK WRITE PORT
  // Word 1 + q holds antennas 2q and 2q + 1, I below Q, and follows the header at consecutive addresses.
  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= header_write;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      write_address <= record_base;
      write_block <= slot_position[write_pointer][5:3];
      write_stage <= slot_position[write_pointer][2:0];
    end else begin
      write_address <= write_address + 9'd1;
    end
  end

  assign write_valid = header_valid | round_valid;
  assign write_last = round_valid & round_last;
  assign write_data = header_valid ? header_word : rounded_word;

  // OUTPUT BANKS
  // Even words in bank 0, odd words in bank 1. A write takes its bank first and a read there waits a cycle.
  assign read_wanted = (block_written[read_block] > {1'b0, read_stage})
                       & ({1'b0, stream_count} + 4'(read_pending[0]) + 4'(read_pending[1]) < 4'(STREAM_DEPTH));
  assign read_go = read_wanted & ~(write_valid & (write_address[0] == read_address[0]));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_valid & (write_address[0] == 1'(bank));
    assign bank_read[bank] = read_go & (read_address[0] == 1'(bank));

    mud_ram_256x64 u_ram (
      .clk          (clk),
      .enable       (bank_write[bank] | bank_read[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_write[bank] ? write_address[8:1] : read_address[8:1]),
      .write_data   (write_data),
      .read_data    (bank_data[bank])
    );
  end

  // A block's records are written in stage order, so a count per block tells which of them can be read. The
  // count returns to zero when the block's last word is read.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int block = 0; block < 7; block++) begin
        block_written[block] <= '0;
      end
      read_block <= '0;
      read_stage <= '0;
      read_word <= '0;
      read_address <= '0;
      read_pending <= '0;
    end else begin
      for (int block = 0; block < 7; block++) begin
        if (read_go && read_word == 4'd8 && read_stage == 3'd7 && read_block == 3'(block)) begin
          block_written[block] <= '0;
        end else if (write_last && write_block == 3'(block)) begin
          block_written[block] <= block_written[block] + 4'd1;
        end
      end
      if (read_go) begin
        read_address <= (read_address == 9'(RING_WORDS - 1)) ? 9'd0 : read_address + 9'd1;
        if (read_word == 4'd8) begin
          read_word <= 4'd0;
          read_stage <= read_stage + 3'd1;
          if (read_stage == 3'd7) begin
            read_block <= (read_block == 3'd6) ? 3'd0 : read_block + 3'd1;
          end
        end else begin
          read_word <= read_word + 4'd1;
        end
      end
      read_pending <= {read_pending[0], read_go};
    end
  end

  // STREAM BUFFER
  // Up to four words wait for the stream. Reads alternate banks, so each bank's read register holds the newest
  // word of its parity, and the word before it moves to a held copy as the bank's next word lands. The head is
  // in the held copy once the word two behind it has landed.
  assign stream_push = read_pending[1];
  assign stream_pop = flt_tvalid & flt_tready;
  assign head_held = (stream_count > 3'd2) | (stream_count == 3'd2 & read_pending[1]);

  always_ff @(posedge clk) begin
    pending_bank <= read_address[0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_held
    logic        held_clk;
    logic [63:0] held;

    mud_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_pending[0] & (pending_bank == 1'(bank))),
      .scan_en   (scan_en),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= bank_data[bank];
    end

    assign held_data[bank] = held;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_head <= 1'b0;
      stream_count <= '0;
      stream_valid <= 1'b0;
      prb_word <= '0;
    end else begin
      if (stream_pop) begin
        stream_head <= ~stream_head;
      end
      stream_count <= stream_count + 3'(stream_push) - 3'(stream_pop);
      stream_valid <= (stream_count + 3'(stream_push) - 3'(stream_pop)) != 3'd0;
      if (stream_pop) begin
        prb_word <= (prb_word == 7'(PRB_WORDS - 1)) ? 7'd0 : prb_word + 7'd1;
      end
    end
  end

  // A core reset empties the buffer and restarts the word count, so the next PRB opens with flt_tuser.
  assign flt_tvalid = stream_valid & ~reset;
  assign flt_tdata = ({64{head_held & ~stream_head}} & held_data[0])
                     | ({64{head_held & stream_head}} & held_data[1])
                     | ({64{~head_held & ~stream_head}} & bank_data[0])
                     | ({64{~head_held & stream_head}} & bank_data[1]);
  assign flt_tuser = prb_word == 7'd0;
  assign flt_tlast = prb_word == 7'(PRB_WORDS - 1);

  // EVENT TOGGLES
  always_ff @(posedge clk) begin
    if (reset) begin
      prb_out_toggle <= 1'b0;
      zero_divisor_toggle <= 1'b0;
      saturation_toggle <= 1'b0;
    end else begin
      if (stream_pop && flt_tlast) begin
        prb_out_toggle <= ~prb_out_toggle;
      end
      if (header_write && slot_position[write_pointer][2:0] == 3'd7) begin
        zero_divisor_toggle <= zero_divisor_toggle ^ slot_zero[write_pointer];
        saturation_toggle <= saturation_toggle ^ slot_saturation[write_pointer];
      end
    end
  end

  // CHECKS
  // Weight order: all lanes in one cycle, lane l with antenna LANES * group + l, groups in order from 0 for
  // every record, and not before the cycle after the record's start.
  logic [3:0] expected_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_group <= '0;
    end else if (arrival) begin
      expected_group <= (expected_group == 4'(GROUPS - 1)) ? 4'd0 : expected_group + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (wacc_valid == '0 || wacc_valid == '1);
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(arrival && wacc_antenna[4*lane +: 4] != 4'(LANES * int'(expected_group) + lane)));
      end
      assert (!(arrival && !slot_open[weight_pointer]));
      assert (!(arrival && slot_complete[weight_pointer]));
      assert (!(rec_start && slot_open[open_pointer]));
      assert (!(rec_start && (rec_first_of_prb != (rec_stage == 3'd0))));
      assert (!(rec_start && (rec_last_of_prb != (rec_stage == 3'd7))));
      assert (!(claim_seen && out_free_words < 10'(PRB_WORDS)));
      assert (!(write_last && block_written[write_block] != {1'b0, write_stage}));
      assert (!(rec_sinr_valid && slot_sinr[sinr_pointer]));
      assert (!(header_valid && round_valid));
    end
  end

endmodule
