// AXI4-Lite control and status registers.
module mud_regs #(
  parameter int LANES = 2
) (
  input  logic        axil_clk,
  input  logic        reset,                // synchronized AXI4-Lite reset
  input  logic        core_reset,           // synchronized core reset, a level from the clk domain

  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic        irq,

  output logic        cfg_enable,
  output logic        flush_toggle,
  input  logic        flush_ack_toggle,
  input  logic        prb_in_toggle,
  input  logic        prb_out_toggle,
  input  logic        dropped_toggle,
  input  logic        bad_length_toggle,
  input  logic        bad_noise_toggle,
  input  logic        zero_divisor_toggle,
  input  logic        saturation_toggle,
  input  logic        core_busy,
  input  logic        ingest_full
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] IRQ_ENABLE = 10'h002;
  localparam logic [9:0] PRB_IN = 10'h003;
  localparam logic [9:0] PRB_OUT = 10'h004;
  localparam logic [9:0] PRB_DROPPED = 10'h005;
  localparam logic [9:0] CAPS = 10'h006;
  localparam logic [7:0] VERSION = 8'd1;

  // WRITE CHANNELS
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [3:0]  w_data;                      // every writable field sits in byte 0
  logic        w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic [9:0]  write_word;
  logic [3:0]  write_data;
  logic        write_strb;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;

  // READ CHANNEL
  logic        ar_take;
  logic        rvalid_next;
  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] read_value;

  // REGISTERS
  logic [3:0]  sticky;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_next;
  logic [3:0]  irq_enable;
  logic [31:0] prb_in_count;
  logic [31:0] prb_out_count;
  logic [31:0] dropped_count;
  logic [6:0]  toggle_copy;
  logic [6:0]  toggle_event;
  logic        flush_pending;
  logic        irq_q;

  // HANDSHAKES
  // Readies and valids are registers, gated by the reset so that no transfer completes while it is active.
  assign axil_awready = awready_q & ~reset;
  assign axil_wready = wready_q & ~reset;
  assign axil_bvalid = bvalid_q & ~reset;
  assign axil_arready = arready_q & ~reset;
  assign axil_rvalid = rvalid_q & ~reset;
  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;
  assign irq = irq_q & ~reset;

  assign aw_take = axil_awvalid & axil_awready;
  assign w_take = axil_wvalid & axil_wready;
  assign ar_take = axil_arvalid & axil_arready;

  // The write takes effect at the edge where the second of AW and W is taken, and B rises at that edge.
  assign write_now = (aw_held | aw_take) & (w_held | w_take);
  assign write_word = aw_held ? aw_word : axil_awaddr[11:2];
  assign write_data = w_held ? w_data : axil_wdata[3:0];
  assign write_strb = w_held ? w_strb : axil_wstrb[0];

  assign aw_held_next = (aw_held | aw_take) & ~write_now;
  assign w_held_next = (w_held | w_take) & ~write_now;
  assign bvalid_next = write_now | (bvalid_q & ~axil_bready);
  assign rvalid_next = ar_take | (rvalid_q & ~axil_rready);

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      rvalid_q <= 1'b0;
      arready_q <= 1'b1;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q <= ~w_held_next & ~bvalid_next;
      rvalid_q <= rvalid_next;
      arready_q <= ~rvalid_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      aw_word <= axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= axil_wdata[3:0];
      w_strb <= axil_wstrb[0];
    end
  end

  // CROSSING RECEIVERS
  // The copies follow the core's toggles every cycle; a change counts only while neither domain is in reset.
  always_ff @(posedge axil_clk) begin
    toggle_copy <= {saturation_toggle, zero_divisor_toggle, bad_noise_toggle, bad_length_toggle,
                    dropped_toggle, prb_out_toggle, prb_in_toggle};
  end

  assign toggle_event = ({saturation_toggle, zero_divisor_toggle, bad_noise_toggle, bad_length_toggle,
                          dropped_toggle, prb_out_toggle, prb_in_toggle} ^ toggle_copy)
                        & {7{~reset & ~core_reset}};

  // CTRL
  assign flush_pending = flush_toggle != flush_ack_toggle;

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      cfg_enable <= 1'b0;
      flush_toggle <= 1'b0;
    end else if (write_now && write_word == CTRL && write_strb) begin
      cfg_enable <= write_data[0];
      if (write_data[1] && !flush_pending) begin
        flush_toggle <= ~flush_toggle;
      end
    end
  end

  // STATUS AND IRQ_ENABLE
  // An event sets its bit even when a write clears it at the same edge.
  assign sticky_set = {toggle_event[6], toggle_event[4], toggle_event[3], toggle_event[5]};

  always_comb begin
    sticky_next = sticky;
    if (write_now && write_word == STATUS && write_strb) begin
      sticky_next = sticky & ~write_data[3:0];
    end
    sticky_next = sticky_next | sticky_set;
  end

  always_ff @(posedge axil_clk) begin
    if (reset) begin
      sticky <= 4'd0;
      irq_enable <= 4'd0;
      irq_q <= 1'b0;
    end else begin
      sticky <= sticky_next;
      if (write_now && write_word == IRQ_ENABLE && write_strb) begin
        irq_enable <= write_data[3:0];
      end
      irq_q <= (sticky & irq_enable) != 4'd0;
    end
  end

  // COUNTERS
  always_ff @(posedge axil_clk) begin
    if (reset) begin
      prb_in_count <= '0;
      prb_out_count <= '0;
      dropped_count <= '0;
    end else begin
      prb_in_count <= prb_in_count + 32'(toggle_event[0]);
      prb_out_count <= prb_out_count + 32'(toggle_event[1]);
      dropped_count <= dropped_count + 32'(toggle_event[2]);
    end
  end

  // READ DATA
  // Captured at the AR handshake, so a read returns the value from before that edge.
  always_comb begin
    read_value = '0;
    case (axil_araddr[11:2])
      CTRL: read_value = {30'd0, flush_pending, cfg_enable};
      STATUS: read_value = {22'd0, ingest_full, core_busy, 4'd0, sticky};
      IRQ_ENABLE: read_value = {28'd0, irq_enable};
      PRB_IN: read_value = prb_in_count;
      PRB_OUT: read_value = prb_out_count;
      PRB_DROPPED: read_value = dropped_count;
      CAPS: read_value = {16'd0, VERSION, 4'd0, 4'(LANES)};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (ar_take) begin
      axil_rdata <= read_value;
    end
  end

endmodule
