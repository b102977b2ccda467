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
  localparam int FIFO_DEPTH = 4;

  // RECORD SLOTS
  // Two records are open at most: one being written out and one collecting its weights.
  logic [1:0]        slot_open;
  logic [1:0]        slot_sinr;
  logic [15:0]       slot_received [2];
  logic [39:0]       slot_magnitude [2];
  logic [15:0]       slot_tag [2];
  logic [2:0]        slot_layer [2];
  logic [2:0]        slot_stage [2];
  logic [9:0]        slot_exponent [2];
  logic [1:0]        slot_last;
  logic [5:0]        slot_position [2];        // record place in the ring: block * 8 + stage
  logic [15:0]       slot_sinr_mant [2];
  logic [7:0]        slot_sinr_exp [2];
  logic [1:0]        slot_zero;
  logic [1:0]        slot_saturation;
  logic [39:0]       weight_re [2][16];
  logic [39:0]       weight_im [2][16];

  logic [1:0]        open_next;
  logic              open_pointer;
  logic              weight_pointer;
  logic              sinr_pointer;
  logic              write_pointer;
  logic [15:0]       antenna_hit;
  logic [15:0]       received_next;
  logic [39:0]       magnitude_in;

  // RING
  // A batch takes one block per PRB from next_block on, and record (slot, stage) goes to block base + slot.
  logic [2:0]        next_block;
  logic [2:0]        batch_block;
  logic [2:0]        block_base;
  logic [3:0]        block_sum;
  logic [2:0]        record_block;
  logic [9:0]        ring_used;                // words of allocated blocks not yet read
  logic [55:0]       written;                  // record fully written and not yet read

  // WRITER
  logic              writer_active;
  logic [3:0]        step;
  logic              record_begin;
  logic              slot_free;
  logic [4:0]        weight_shift;
  logic signed [7:0] weight_exponent;
  logic [8:0]        record_base;
  logic [5:0]        record_position;

  // ROUNDING PIPELINE
  logic              select_valid;
  logic [8:0]        select_address;
  logic              select_last;
  logic [5:0]        select_position;
  logic [39:0]       select_value [4];
  logic              shift_valid;
  logic [8:0]        shift_address;
  logic              shift_last;
  logic [5:0]        shift_position;
  logic [16:0]       shift_value [4];
  logic [3:0]        shift_round;
  logic [3:0]        shift_sticky;
  logic [63:0]       rounded_word;
  logic [63:0]       header_word;
  logic              header_write;

  // BANK PORT
  logic              write_valid;
  logic              write_last;
  logic [5:0]        write_position;
  logic [8:0]        write_address;
  logic [63:0]       write_data;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
  logic [5:0]        read_record;
  logic [3:0]        read_word;
  logic [8:0]        read_address;
  logic              read_wanted;
  logic              read_go;
  logic [1:0]        read_pending;
  logic [1:0]        read_bank;
  logic [63:0]       bank_data [2];

  // STREAM
  logic [63:0]       fifo_data [FIFO_DEPTH];
  logic [1:0]        fifo_head;
  logic [1:0]        fifo_tail;
  logic [2:0]        fifo_count;
  logic              fifo_valid;
  logic              fifo_push;
  logic              fifo_pop;
  logic [6:0]        prb_word;

  // INCOMING WEIGHTS
  // Every weight of a record goes to the slot at weight_pointer; the slot moves on once all sixteen are in.
  always_comb begin
    antenna_hit = '0;
    magnitude_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [39:0] re;
      logic [39:0] im;
      re = wacc_re[40*lane +: 40];
      im = wacc_im[40*lane +: 40];
      if (wacc_valid[lane]) begin
        antenna_hit[wacc_antenna[4*lane +: 4]] = 1'b1;
        magnitude_in = magnitude_in | (re[39] ? -re : re) | (im[39] ? -im : im);
      end
    end
  end

  assign received_next = slot_received[weight_pointer] | antenna_hit;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar antenna = 0; antenna < 16; antenna++) begin : g_antenna
      logic        weight_clk;
      logic [39:0] re_in;
      logic [39:0] im_in;
      logic [39:0] re_held;
      logic [39:0] im_held;

      // A mux chain over the lanes: the register loads only when some lane carries this antenna.
      always_comb begin
        re_in = wacc_re[39:0];
        im_in = wacc_im[39:0];
        for (int lane = 1; lane < LANES; lane++) begin
          if (wacc_valid[lane] && wacc_antenna[4*lane +: 4] == 4'(antenna)) begin
            re_in = wacc_re[40*lane +: 40];
            im_in = wacc_im[40*lane +: 40];
          end
        end
      end

      mud_clock_gate u_gate (
        .clk       (clk),
        .enable    (antenna_hit[antenna] & (weight_pointer == 1'(slot))),
        .scan_en   (scan_en),
        .gated_clk (weight_clk)
      );

      always_ff @(posedge weight_clk) begin
        re_held <= re_in;
        im_held <= im_in;
      end

      assign weight_re[slot][antenna] = re_held;
      assign weight_im[slot][antenna] = im_held;
    end
  end

  // SLOT STATE
  assign slot_free = writer_active & (step == 4'd8);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_open <= '0;
      slot_sinr <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        slot_received[slot] <= '0;
        slot_magnitude[slot] <= '0;
      end
      open_pointer <= 1'b0;
      weight_pointer <= 1'b0;
      sinr_pointer <= 1'b0;
    end else begin
      if (rec_start) begin
        slot_open[open_pointer] <= 1'b1;
        open_pointer <= ~open_pointer;
      end

      if (wacc_valid != '0) begin
        slot_received[weight_pointer] <= received_next;
        slot_magnitude[weight_pointer] <= slot_magnitude[weight_pointer] | magnitude_in;
        if (received_next == 16'hffff) begin
          weight_pointer <= ~weight_pointer;
        end
      end

      if (rec_sinr_valid) begin
        slot_sinr[sinr_pointer] <= 1'b1;
        sinr_pointer <= ~sinr_pointer;
      end

      // The writer has taken the last weights of its slot.
      if (slot_free) begin
        slot_open[write_pointer] <= 1'b0;
        slot_sinr[write_pointer] <= 1'b0;
        slot_received[write_pointer] <= '0;
        slot_magnitude[write_pointer] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_start) begin
      slot_tag[open_pointer] <= rec_tag;
      slot_layer[open_pointer] <= rec_layer;
      slot_stage[open_pointer] <= rec_stage;
      slot_exponent[open_pointer] <= rec_exponent;
      slot_last[open_pointer] <= rec_last_of_prb;
      slot_position[open_pointer] <= {record_block, rec_stage};
    end
    if (rec_sinr_valid) begin
      slot_sinr_mant[sinr_pointer] <= rec_sinr_mant;
      slot_sinr_exp[sinr_pointer] <= rec_sinr_exp;
      slot_zero[sinr_pointer] <= rec_zero_divisor;
      slot_saturation[sinr_pointer] <= rec_saturation;
    end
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
  assign block_base = (rec_stage == 3'd0 && rec_slot == 3'd0) ? next_block : batch_block;
  assign block_sum = {1'b0, block_base} + {1'b0, rec_slot};
  assign record_block = (block_sum >= 4'd7) ? 3'(block_sum - 4'd7) : block_sum[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      next_block <= 3'd0;
      batch_block <= 3'd0;
    end else if (rec_start && rec_stage == 3'd0) begin
      next_block <= (record_block == 3'd6) ? 3'd0 : record_block + 3'd1;
      if (rec_slot == 3'd0) begin
        batch_block <= next_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_used <= '0;
    end else begin
      ring_used <= ring_used + ((rec_start && rec_stage == 3'd0) ? 10'(PRB_WORDS) : 10'd0) - 10'(read_go);
    end
  end

  // The sequencer starts a batch's detection stages only when this covers all of its blocks.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_free_words <= 10'(RING_WORDS);
    end else begin
      out_free_words <= 10'(RING_WORDS) - ring_used;
    end
  end

  // WEIGHT EXPONENT
  // sw = max(0, bitlen(max |w|) - 15) over the record's 32 components; the OR of magnitudes has the same bit length.
  function automatic logic [5:0] bit_length(input logic [39:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  logic [5:0]         magnitude_length;
  logic [4:0]         shift_next;
  logic signed [10:0] exponent_sum;

  assign magnitude_length = bit_length(slot_magnitude[write_pointer]);
  assign shift_next = (magnitude_length > 6'd15) ? 5'(magnitude_length - 6'd15) : 5'd0;
  assign exponent_sum = 11'(signed'(slot_exponent[write_pointer])) + 11'(shift_next) - 11'sd16;

  // RECORD WRITER
  // The exponent is fixed as the record begins, steps 1 to 8 select the weight words, and the header goes out at step 2.
  assign record_begin = slot_open[write_pointer] & (slot_received[write_pointer] == 16'hffff) & slot_sinr[write_pointer]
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

  always_ff @(posedge clk) begin
    if (record_begin) begin
      weight_shift <= shift_next;
      record_position <= slot_position[write_pointer];
      record_base <= {slot_position[write_pointer], 3'd0} + 9'(slot_position[write_pointer]);
      if (exponent_sum > 11'sd127) begin
        weight_exponent <= 8'sd127;
      end else if (exponent_sum < -11'sd128) begin
        weight_exponent <= -8'sd128;
      end else begin
        weight_exponent <= exponent_sum[7:0];
      end
    end
  end

  // Word 1 + q holds antennas 2q and 2q + 1, I below Q.
  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= writer_active;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] pair;
    pair = 4'({step[2:0] - 3'd1, 1'b0});
    select_address <= record_base + 9'(step);
    select_last <= step == 4'd8;
    select_position <= record_position;
    select_value[0] <= weight_re[write_pointer][pair];
    select_value[1] <= weight_im[write_pointer][pair];
    select_value[2] <= weight_re[write_pointer][pair + 4'd1];
    select_value[3] <= weight_im[write_pointer][pair + 4'd1];
  end

  // Shift by sw keeping the round bit, and gather the sticky bits below it.
  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [39:0] below;
    below = ~({40{1'b1}} << weight_shift) >> 1;
    shift_address <= select_address;
    shift_last <= select_last;
    shift_position <= select_position;
    for (int component = 0; component < 4; component++) begin
      logic [17:0] kept;
      kept = 18'(signed'({select_value[component], 1'b0}) >>> weight_shift);
      shift_value[component] <= kept[17:1];
      shift_round[component] <= kept[0];
      shift_sticky[component] <= (select_value[component] & below) != '0;
    end
  end

  // Round half to even, then saturate to 16 bits.
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      logic signed [17:0] sum;
      logic               up;
      up = shift_round[component] & (shift_sticky[component] | shift_value[component][0]);
      sum = signed'({shift_value[component][16], shift_value[component]}) + 18'(up);
      if (sum > 18'sd32767) begin
        rounded_word[16*component +: 16] = 16'h7fff;
      end else if (sum < -18'sd32768) begin
        rounded_word[16*component +: 16] = 16'h8000;
      end else begin
        rounded_word[16*component +: 16] = sum[15:0];
      end
    end
  end

  // HEADER
  assign header_write = writer_active & (step == 4'd2);

  always_comb begin
    header_word = '0;
    header_word[15:0] = slot_tag[write_pointer];
    header_word[18:16] = slot_layer[write_pointer];
    header_word[22:20] = slot_stage[write_pointer];
    header_word[23] = slot_zero[write_pointer];
    header_word[39:24] = slot_sinr_mant[write_pointer];
    header_word[47:40] = slot_sinr_exp[write_pointer];
    header_word[55:48] = weight_exponent;
    header_word[56] = slot_saturation[write_pointer];
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= header_write | shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_write) begin
      write_address <= record_base;
      write_data <= header_word;
      write_last <= 1'b0;
    end else begin
      write_address <= shift_address;
      write_data <= rounded_word;
      write_last <= shift_last;
    end
    write_position <= shift_position;
  end

  // OUTPUT BANKS
  // Even words in bank 0, odd words in bank 1. A write takes its bank first and a read there waits a cycle.
  assign read_wanted = written[read_record]
                       & ({1'b0, fifo_count} + 4'(read_pending[0]) + 4'(read_pending[1]) < 4'(FIFO_DEPTH));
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

  // A record becomes readable when its last word is written, and its place frees when its last word is read.
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      read_record <= '0;
      read_word <= '0;
      read_address <= '0;
      read_pending <= '0;
    end else begin
      if (write_valid && write_last) begin
        written[write_position] <= 1'b1;
      end
      if (read_go) begin
        read_address <= (read_address == 9'(RING_WORDS - 1)) ? 9'd0 : read_address + 9'd1;
        if (read_word == 4'd8) begin
          read_word <= 4'd0;
          written[read_record] <= 1'b0;
          read_record <= (read_record == 6'd55) ? 6'd0 : read_record + 6'd1;
        end else begin
          read_word <= read_word + 4'd1;
        end
      end
      read_pending <= {read_pending[0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], read_address[0]};
  end

  // STREAM FIFO
  assign fifo_push = read_pending[1];
  assign fifo_pop = flt_tvalid & flt_tready;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_data[fifo_tail] <= bank_data[read_bank[1]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      fifo_valid <= 1'b0;
      prb_word <= '0;
    end else begin
      fifo_tail <= fifo_tail + 2'(fifo_push);
      fifo_head <= fifo_head + 2'(fifo_pop);
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      fifo_valid <= (fifo_count + 3'(fifo_push) - 3'(fifo_pop)) != 3'd0;
      if (fifo_pop) begin
        prb_word <= (prb_word == 7'(PRB_WORDS - 1)) ? 7'd0 : prb_word + 7'd1;
      end
    end
  end

  // A core reset empties the buffer and restarts the word count, so the next PRB opens with flt_tuser.
  assign flt_tvalid = fifo_valid & ~reset;
  assign flt_tdata = fifo_data[fifo_head];
  assign flt_tuser = prb_word == 7'd0;
  assign flt_tlast = prb_word == 7'(PRB_WORDS - 1);

  // EVENT TOGGLES
  always_ff @(posedge clk) begin
    if (reset) begin
      prb_out_toggle <= 1'b0;
      zero_divisor_toggle <= 1'b0;
      saturation_toggle <= 1'b0;
    end else begin
      if (fifo_pop && flt_tlast) begin
        prb_out_toggle <= ~prb_out_toggle;
      end
      if (header_write && slot_last[write_pointer]) begin
        zero_divisor_toggle <= zero_divisor_toggle ^ slot_zero[write_pointer];
        saturation_toggle <= saturation_toggle ^ slot_saturation[write_pointer];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(rec_start && slot_open[open_pointer]));
      assert (!(rec_start && (rec_first_of_prb != (rec_stage == 3'd0))));
      assert (!(rec_start && (rec_last_of_prb != (rec_stage == 3'd7))));
      assert (!(rec_start && rec_stage == 3'd0 && ring_used > 10'(RING_WORDS - PRB_WORDS)));
      assert (!(record_begin && written[slot_position[write_pointer]]));
      assert (!(rec_sinr_valid && slot_sinr[sinr_pointer]));
      assert ((slot_received[weight_pointer] & antenna_hit) == '0);
      assert (!(header_write && shift_valid));
    end
  end

endmodule
