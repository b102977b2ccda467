// P store: upper triangles of six PRBs in four register-file banks.
module mud_pstore #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset,

  // READ PORTS
  input  logic [LANES-1:0]      read_valid,
  input  logic [LANES*3-1:0]    read_row,        // port p at [3p+2:3p]
  input  logic [LANES*3-1:0]    read_column,
  input  logic [2:0]            read_slot,
  input  logic [4:0]            read_shift,
  output logic [LANES*24-1:0]   read_re,         // port p at [24p+23:24p], 3 cycles after the request
  output logic [LANES*24-1:0]   read_im,

  // LANE WRITES
  input  logic [LANES-1:0]      write_valid,     // port p writes only banks b with b mod LANES = p
  input  logic [LANES*3-1:0]    write_slot,
  input  logic [LANES*3-1:0]    write_row,
  input  logic [LANES*3-1:0]    write_column,
  input  logic [LANES*24-1:0]   write_re,
  input  logic [LANES*24-1:0]   write_im,

  // DIAGONAL WRITES
  input  logic                  diagonal_valid,
  input  logic [2:0]            diagonal_slot,
  input  logic [1:0]            diagonal_enable,
  input  logic [5:0]            diagonal_row,    // even row in [2:0], odd row in [5:3]
  input  logic [47:0]           diagonal_value   // even row in [23:0]
);

  // ENTRY MAP
  function automatic logic [1:0] bank_of(logic [2:0] low, logic [2:0] high);
    return low[1:0] + high[1:0] + 2'(low[2] & high[2]);
  endfunction

  // Rank of each entry among its bank's entries, 4 bits for entry (low, high) at bit 4 (8 low + high).
  function automatic logic [255:0] index_table();
    logic [255:0] table_value;
    logic [15:0]  count;
    logic [1:0]   bank;
    table_value = '0;
    count = '0;
    for (int low = 0; low < 8; low++) begin
      for (int high = low; high < 8; high++) begin
        bank = bank_of(3'(low), 3'(high));
        table_value[4 * (8 * low + high) +: 4] = count[4 * bank +: 4];
        count[4 * bank +: 4] = count[4 * bank +: 4] + 4'd1;
      end
    end
    return table_value;
  endfunction

  localparam logic [255:0] INDEX = index_table();

  function automatic logic [5:0] address_of(logic [2:0] slot, logic [2:0] low, logic [2:0] high);
    return 6'({slot, 3'b000}) + 6'(slot) + 6'(INDEX[4 * {low, high} +: 4]);
  endfunction

  // READ REQUESTS
  // Requests are registered before the bank pins, so the issue logic ends in flops.
  logic [LANES-1:0]   request_valid;
  logic [LANES*3-1:0] request_row;
  logic [LANES*3-1:0] request_column;
  logic [2:0]         request_slot;
  logic [4:0]         request_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= '0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= read_row;
    request_column <= read_column;
    request_slot <= read_slot;
    request_shift <= read_shift;
  end

  logic [2:0] read_low [LANES];
  logic [2:0] read_high [LANES];
  logic [1:0] read_bank [LANES];
  logic [5:0] read_address [LANES];
  logic       read_conjugate [LANES];

  always_comb begin
    for (int port = 0; port < LANES; port++) begin
      read_conjugate[port] = request_row[3 * port +: 3] > request_column[3 * port +: 3];
      if (read_conjugate[port]) begin
        read_low[port] = request_column[3 * port +: 3];
        read_high[port] = request_row[3 * port +: 3];
      end else begin
        read_low[port] = request_row[3 * port +: 3];
        read_high[port] = request_column[3 * port +: 3];
      end
      read_bank[port] = bank_of(read_low[port], read_high[port]);
      read_address[port] = address_of(request_slot, read_low[port], read_high[port]);
    end
  end

  logic [LANES-1:0] read_hit [4];
  logic [3:0]       bank_read_enable;
  logic [5:0]       bank_read_address [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_address[bank] = '0;
      for (int port = 0; port < LANES; port++) begin
        read_hit[bank][port] = request_valid[port] && read_bank[port] == 2'(bank);
        if (read_hit[bank][port]) begin
          bank_read_address[bank] = read_address[port];
        end
      end
      bank_read_enable[bank] = read_hit[bank] != '0;
    end
  end

  // WRITE REQUESTS
  // Even diagonals live in banks 0 and 1, odd ones in banks 2 and 3, so bank b takes its diagonal from half b / 2
  // and its lane result from port b mod LANES.
  logic [2:0]       write_low [LANES];
  logic [2:0]       write_high [LANES];
  logic [1:0]       write_bank [LANES];
  logic [5:0]       write_address [LANES];
  logic [5:0]       diagonal_address [2];
  logic [LANES-1:0] write_hit [4];
  logic [3:0]       diagonal_hit;
  logic [3:0]       bank_write_enable;
  logic [5:0]       bank_write_address [4];
  logic [63:0]      bank_write_data [4];

  always_comb begin
    for (int port = 0; port < LANES; port++) begin
      if (write_row[3 * port +: 3] <= write_column[3 * port +: 3]) begin
        write_low[port] = write_row[3 * port +: 3];
        write_high[port] = write_column[3 * port +: 3];
      end else begin
        write_low[port] = write_column[3 * port +: 3];
        write_high[port] = write_row[3 * port +: 3];
      end
      write_bank[port] = bank_of(write_low[port], write_high[port]);
      write_address[port] = address_of(write_slot[3 * port +: 3], write_low[port], write_high[port]);
    end
    for (int half = 0; half < 2; half++) begin
      diagonal_address[half] = address_of(diagonal_slot, diagonal_row[3 * half +: 3], diagonal_row[3 * half +: 3]);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < LANES; port++) begin
        write_hit[bank][port] = write_valid[port] && write_bank[port] == 2'(bank);
      end
      diagonal_hit[bank] = diagonal_valid && diagonal_enable[bank / 2]
                           && diagonal_row[3 * (bank / 2) + 2] == 1'(bank % 2);
      if (diagonal_valid) begin
        bank_write_address[bank] = diagonal_address[bank / 2];
        bank_write_data[bank] = {40'b0, diagonal_value[24 * (bank / 2) +: 24]};
      end else begin
        bank_write_address[bank] = write_address[bank % LANES];
        bank_write_data[bank] = {16'b0, write_im[24 * (bank % LANES) +: 24], write_re[24 * (bank % LANES) +: 24]};
      end
      bank_write_enable[bank] = diagonal_hit[bank] || write_hit[bank][bank % LANES];
    end
  end

  // BANKS
  logic [63:0] bank_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mud_rf_64x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank]),
      .write_mask    ({64{1'b1}})
    );
  end

  // READ PIPELINE
  // The bank data is registered two cycles after the request; bank, orientation and shift follow it.
  logic [1:0]       stage_bank [2][LANES];
  logic [LANES-1:0] stage_conjugate [2];
  logic [4:0]       stage_shift [2];

  always_ff @(posedge clk) begin
    for (int port = 0; port < LANES; port++) begin
      stage_bank[0][port] <= read_bank[port];
      stage_bank[1][port] <= stage_bank[0][port];
      stage_conjugate[0][port] <= read_conjugate[port];
    end
    stage_conjugate[1] <= stage_conjugate[0];
    stage_shift[0] <= request_shift;
    stage_shift[1] <= stage_shift[0];
  end

  // SHIFT AND CONJUGATE
  // sat(value << shift, 24): the shift overflows when a bit of the magnitude reaches bit 23 - shift or above,
  // or when a negative value moves past bit 23. The mask of those bits is shared by every port.
  logic [22:0] overflow_mask;

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      overflow_mask[i] = 32'(i) + 32'(stage_shift[1]) >= 32'd23;
    end
  end

  function automatic logic [23:0] shift_saturate(logic [23:0] value, logic [4:0] shift, logic [22:0] mask);
    if (((value[22:0] ^ {23{value[23]}}) & mask) != 23'd0 || (value[23] && shift > 5'd23)) begin
      return value[23] ? 24'h800000 : 24'h7fffff;
    end
    return value << shift;
  endfunction

  function automatic logic [23:0] negate_saturate(logic [23:0] value);
    if (value == 24'h800000) begin
      return 24'h7fffff;
    end
    return 24'd0 - value;
  endfunction

  logic [63:0] entry [LANES];
  logic [23:0] shifted_im [LANES];

  always_comb begin
    for (int port = 0; port < LANES; port++) begin
      entry[port] = bank_read_data[stage_bank[1][port]];
      read_re[24 * port +: 24] = shift_saturate(entry[port][23:0], stage_shift[1], overflow_mask);
      shifted_im[port] = shift_saturate(entry[port][47:24], stage_shift[1], overflow_mask);
      read_im[24 * port +: 24] = stage_conjugate[1][port] ? negate_saturate(shifted_im[port]) : shifted_im[port];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int bank = 0; bank < 4; bank++) begin
        assert ($countones(read_hit[bank]) <= 1)
          else $error("pstore: two reads of bank %0d in one cycle", bank);
        for (int port = 0; port < LANES; port++) begin
          assert (!write_hit[bank][port] || port == bank % LANES)
            else $error("pstore: port %0d writes bank %0d", port, bank);
        end
        assert (!(bank_read_enable[bank] && bank_write_enable[bank]
                  && bank_read_address[bank] == bank_write_address[bank]))
          else $error("pstore: read and write of bank %0d address %0d in one cycle", bank, bank_read_address[bank]);
      end
      assert (!(diagonal_valid && write_valid != '0))
        else $error("pstore: lane and diagonal writes in one cycle");
      assert (!(diagonal_valid && (diagonal_row[0] || !diagonal_row[3])))
        else $error("pstore: diagonal pair %0d, %0d out of order", diagonal_row[2:0], diagonal_row[5:3]);
    end
  end

endmodule
