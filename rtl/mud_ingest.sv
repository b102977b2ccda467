// Channel stream parser and the two ping-pong channel banks.
module mud_ingest (
  input  logic         clk,
  input  logic         reset,               // synchronized core reset
  input  logic         axil_reset,          // synchronized AXI4-Lite reset
  input  logic         scan_en,

  input  logic [127:0] ch_tdata,
  input  logic         ch_tvalid,
  output logic         ch_tready,
  input  logic         ch_tlast,

  input  logic         cfg_enable,
  input  logic         flush_toggle,
  output logic         flush_ack_toggle,    // follows flush_toggle once the request is served

  output logic         batch_valid,
  output logic [2:0]   batch_size,
  output logic [95:0]  batch_noise_mant,
  output logic [35:0]  batch_noise_exp,
  output logic [95:0]  batch_tag,
  input  logic         batch_release,
  input  logic         chan_rd_en,
  input  logic [7:0]   chan_rd_addr,
  output logic [127:0] chan_rd_data,        // valid 2 cycles after chan_rd_en

  output logic         prb_in_toggle,
  output logic         dropped_toggle,
  output logic         bad_length_toggle,
  output logic         bad_noise_toggle,
  output logic         core_busy,
  output logic         ingest_full
);

  localparam int BEATS = 33;

  logic         ready;
  logic         accept;
  logic         header_accept;
  logic         packet_end;
  logic [5:0]   beat;                       // beats of the open packet so far
  logic         in_packet;
  logic [4:0]   row;
  logic         end_of_slot;
  logic         noise_negative;
  logic         end_of_slot_now;
  logic         noise_negative_now;
  logic         length_good;
  logic         packet_good;
  logic [1:0]   holdoff;
  logic [2:0]   fill_count;
  logic [2:0]   count_after;
  logic         fill_bank;
  logic         fill_closed;
  logic         swap_delay;
  logic         flush_pending;
  logic         idle_boundary;
  logic         flush_serve;
  logic         close;
  logic         engine_free;
  logic         swap;

  logic         stage_write;
  logic         stage_bank;
  logic [7:0]   stage_address;
  logic [127:0] stage_data;
  logic [1:0]   engine_read;
  logic [1:0]   bank_write;
  logic [1:0]   read_bank;
  logic [127:0] bank_data [2];

  logic         engine_clk;

  // HANDSHAKE
  // Ready is a register, gated by the core reset so that no beat is taken while the core is in reset.
  assign ch_tready = ready & ~reset;
  assign accept = ch_tvalid & ch_tready;
  assign in_packet = beat != 6'd0;
  assign header_accept = accept & ~in_packet;
  assign packet_end = accept & ch_tlast;
  assign idle_boundary = ~in_packet & ~accept;

  // PACKET CHECKS
  // A header beat that also carries tlast is checked with its own fields.
  assign end_of_slot_now = in_packet ? end_of_slot : ch_tdata[48];
  assign noise_negative_now = in_packet ? noise_negative : ch_tdata[15];
  assign length_good = beat == 6'(BEATS - 1);
  assign packet_good = length_good & ~noise_negative_now;
  assign count_after = fill_count + 3'(packet_end & packet_good);

  // BATCH CLOSING
  // End-of-slot and FLUSH close only a batch that holds a PRB, and only between packets.
  // The request is not looked at while the AXI4-Lite domain is in reset, where the toggle returns to 0.
  assign flush_pending = (flush_toggle != flush_ack_toggle) & ~axil_reset;
  assign flush_serve = flush_pending & (packet_end | idle_boundary);
  always_comb begin
    close = 1'b0;
    if (packet_end) begin
      close = (count_after == 3'd6) | ((end_of_slot_now | flush_pending) & (count_after != 3'd0));
    end else if (idle_boundary) begin
      close = flush_pending & ~fill_closed & (fill_count != 3'd0);
    end
  end

  // ENABLE is sampled once, at the take: a closed batch waits in the filling bank while it is 0, and a batch
  // that has been taken runs whatever ENABLE does later.
  assign engine_free = (~batch_valid | batch_release) & ~swap_delay;
  assign swap = (close | fill_closed) & engine_free & cfg_enable;

  // PARSER STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 6'd0;
      end_of_slot <= 1'b0;
      noise_negative <= 1'b0;
      holdoff <= 2'd0;
    end else begin
      if (packet_end) begin
        beat <= 6'd0;
      end else if (accept && beat != 6'(BEATS)) begin
        beat <= beat + 6'd1;
      end

      if (header_accept) begin
        end_of_slot <= ch_tdata[48];
        noise_negative <= ch_tdata[15];
      end

      // Ready stays low for three cycles after every packet, which also spaces the event toggles.
      if (packet_end) begin
        holdoff <= 2'd2;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // Ready falls after every packet and every close, so the boundary term below always sees settled state.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= cfg_enable;
    end else if (accept) begin
      ready <= ~ch_tlast;
    end else if (in_packet) begin
      ready <= 1'b1;
    end else begin
      ready <= cfg_enable & ~fill_closed & ~close & ~swap & (holdoff == 2'd0);
    end
  end

  // BANK STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_count <= 3'd0;
      fill_bank <= 1'b0;
      fill_closed <= 1'b0;
      swap_delay <= 1'b0;
      batch_valid <= 1'b0;
    end else begin
      if (swap) begin
        fill_count <= 3'd0;
      end else begin
        fill_count <= count_after;
      end

      if (swap) begin
        fill_bank <= ~fill_bank;
      end

      fill_closed <= (close | fill_closed) & ~swap;

      // The engine sees the batch one cycle after the swap, when the last staged row is written.
      swap_delay <= swap;
      batch_valid <= swap_delay | (batch_valid & ~batch_release);
    end
  end

  // FLUSH ACKNOWLEDGE
  // The acknowledge follows the request during either reset, so a pending FLUSH is dropped and no reset raises one.
  always_ff @(posedge clk) begin
    if (reset || axil_reset || flush_serve) begin
      flush_ack_toggle <= flush_toggle;
    end
  end

  // EVENT TOGGLES
  always_ff @(posedge clk) begin
    if (reset) begin
      prb_in_toggle <= 1'b0;
      dropped_toggle <= 1'b0;
      bad_length_toggle <= 1'b0;
      bad_noise_toggle <= 1'b0;
    end else if (packet_end) begin
      prb_in_toggle <= prb_in_toggle ^ packet_good;
      dropped_toggle <= dropped_toggle ^ ~packet_good;
      bad_length_toggle <= bad_length_toggle ^ ~length_good;
      bad_noise_toggle <= bad_noise_toggle ^ noise_negative_now;
    end
  end

  assign core_busy = batch_valid;
  assign ingest_full = fill_closed;

  // HEADER SLOTS
  // Each slot is written at its header and copied to the engine side at the swap.
  mud_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    batch_size <= count_after;
  end

  for (genvar slot = 0; slot < 6; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] slot_mant;
    logic [5:0]  slot_exp;
    logic [15:0] slot_tag;

    mud_clock_gate u_gate (
      .clk       (clk),
      .enable    (header_accept & (fill_count == 3'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_mant <= ch_tdata[15:0];
      slot_exp <= ch_tdata[21:16];
      slot_tag <= ch_tdata[47:32];
    end

    always_ff @(posedge engine_clk) begin
      batch_noise_mant[16*slot +: 16] <= slot_mant;
      batch_noise_exp[6*slot +: 6] <= slot_exp;
      batch_tag[16*slot +: 16] <= slot_tag;
    end
  end

  // ROW STAGING
  // H rows are written one cycle after they are taken, from a plain register.
  assign row = 5'(beat - 6'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_write <= 1'b0;
    end else begin
      stage_write <= accept & in_packet & (beat <= 6'(BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    stage_bank <= fill_bank;
    stage_address <= {fill_count, row};
    stage_data <= ch_tdata;
  end

  // CHANNEL BANKS
  // The engine reads the bank that is not being filled. Ingest writes never meet engine reads: see the checks.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = stage_write & (stage_bank == 1'(bank));
    assign engine_read[bank] = chan_rd_en & (fill_bank != 1'(bank));

    mud_ram_256x128 u_ram (
      .clk          (clk),
      .enable       (bank_write[bank] | engine_read[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_write[bank] ? stage_address : chan_rd_addr),
      .write_data   (stage_data),
      .read_data    (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], ~fill_bank};
  end

  assign chan_rd_data = bank_data[read_bank[1]];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(bank_write[0] && engine_read[0]));
      assert (!(bank_write[1] && engine_read[1]));
      assert (!chan_rd_en || batch_valid);
    end
  end

endmodule
