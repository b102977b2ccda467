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

  localparam int WORDS = 9;
  localparam int PRB_WORDS = 72;
  localparam int FIFO_DEPTH = 4;

  // RECORD SLOTS
  // Two records are open at most: one being written out and one collecting its weights.
  logic [1:0]        slot_open;
  logic [1:0]        slot_started;
  logic [1:0]        slot_sinr;
  logic [15:0]       slot_received [2];
  logic [39:0]       slot_magnitude [2];
  logic [15:0]       slot_tag [2];
  logic [2:0]        slot_layer [2];
  logic [2:0]        slot_stage [2];
  logic [9:0]        slot_exponent [2];
  logic [1:0]        slot_last;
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
  logic [2:0]        record_count;

  // WRITER
  logic              writer_active;
  logic [3:0]        step;
  logic              record_begin;
  logic              slot_free;
  logic [4:0]        weight_shift;
  logic signed [7:0] weight_exponent;
  logic [8:0]        record_base;
  logic [9:0]        write_count;                  // words placed, with wrap bit
  logic [9:0]        commit_count;                 // words readable, with wrap bit
  logic [9:0]        read_count;                   // words read, with wrap bit
  logic [9:0]        stored;

  // ROUNDING PIPELINE
  logic              select_valid;
  logic [8:0]        select_address;
  logic              select_last;
  logic [39:0]       select_value [4];
  logic              shift_valid;
  logic [8:0]        shift_address;
  logic              shift_last;
  logic [16:0]       shift_value [4];
  logic [3:0]        shift_round;
  logic [3:0]        shift_sticky;
  logic [63:0]       rounded_word;
  logic [63:0]       header_word;
  logic              header_write;

  // BANK PORT
  logic              write_valid;
  logic              write_last;
  logic [8:0]        write_address;
  logic [63:0]       write_data;
  logic [1:0]        bank_write;
  logic [1:0]        bank_read;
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

      always_comb begin
        re_in = '0;
        im_in = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (wacc_valid[lane] && wacc_antenna[4*lane +: 4] == 4'(antenna)) begin
            re_in = re_in | wacc_re[40*lane +: 40];
            im_in = im_in | wacc_im[40*lane +: 40];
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
      slot_started <= '0;
      slot_sinr <= '0;
      for (int slot = 0; slot < 2; slot++) begin
        slot_received[slot] <= '0;
        slot_magnitude[slot] <= '0;
      end
      open_pointer <= 1'b0;
      weight_pointer <= 1'b0;
      sinr_pointer <= 1'b0;
      record_count <= 3'd0;
    end else begin
      if (rec_start) begin
        slot_open[open_pointer] <= 1'b1;
        open_pointer <= ~open_pointer;
        record_count <= record_count + 3'd1;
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

      if (record_begin) begin
        slot_started[write_pointer] <= 1'b1;
      end

      // The writer has taken the last weights of its slot.
      if (slot_free) begin
        slot_open[write_pointer] <= 1'b0;
        slot_started[write_pointer] <= 1'b0;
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
  assign stored = write_count - read_count;
  assign record_begin = slot_open[write_pointer] & (slot_received[write_pointer] == 16'hffff) & slot_sinr[write_pointer]
                        & ~writer_active & (stored <= 10'(512 - WORDS));

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_active <= 1'b0;
      step <= 4'd0;
      write_pointer <= 1'b0;
      write_count <= '0;
    end else begin
      if (record_begin) begin
        writer_active <= 1'b1;
        step <= 4'd1;
        write_count <= write_count + 10'(WORDS);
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
      record_base <= write_count[8:0];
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
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_count <= '0;
    end else if (write_valid && write_last) begin
      commit_count <= commit_count + 10'(WORDS);
    end
  end

  // OUTPUT BANKS
  // Even words in bank 0, odd words in bank 1. A write takes its bank first and a read there waits a cycle.
  assign read_wanted = (commit_count != read_count)
                       & ({1'b0, fifo_count} + 4'(read_pending[0]) + 4'(read_pending[1]) < 4'(FIFO_DEPTH));
  assign read_go = read_wanted & ~(write_valid & (write_address[0] == read_count[0]));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_valid & (write_address[0] == 1'(bank));
    assign bank_read[bank] = read_go & (read_count[0] == 1'(bank));

    mud_ram_256x64 u_ram (
      .clk          (clk),
      .enable       (bank_write[bank] | bank_read[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_write[bank] ? write_address[8:1] : read_count[8:1]),
      .write_data   (write_data),
      .read_data    (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count <= '0;
      read_pending <= '0;
    end else begin
      read_count <= read_count + 10'(read_go);
      read_pending <= {read_pending[0], read_go};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], read_count[0]};
  end

  // FREE SPACE
  // Records that are open but not yet placed hold nine words each.
  always_ff @(posedge clk) begin
    logic [1:0]  pending;
    logic [10:0] reserved;
    pending = {1'b0, slot_open[0] & ~slot_started[0]} + {1'b0, slot_open[1] & ~slot_started[1]};
    reserved = 11'(stored) + 11'(pending) * 11'(WORDS);
    if (reset) begin
      out_free_words <= 10'd512;
    end else if (reserved >= 11'd512) begin
      out_free_words <= 10'd0;
    end else begin
      out_free_words <= 10'(11'd512 - reserved);
    end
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
      assert (!(rec_start && (rec_first_of_prb != (record_count == 3'd0))));
      assert (!(rec_start && (rec_last_of_prb != (record_count == 3'd7))));
      assert (!(rec_sinr_valid && slot_sinr[sinr_pointer]));
      assert ((slot_received[weight_pointer] & antenna_hit) == '0);
      assert (!(header_write && shift_valid));
    end
  end

endmodule
