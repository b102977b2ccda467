// Balclutha-MUD, ordered MMSE-SIC filter engine.
module mud #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  input  logic [511:0] ant_in_data,
  input  logic         ant_in_valid,
  input  logic [15:0]  ant_in_tag,
  output logic [511:0] ant_out_data,
  output logic         ant_out_valid,
  output logic [15:0]  ant_out_tag,

  input  logic [127:0] ch_tdata,
  input  logic         ch_tvalid,
  output logic         ch_tready,
  input  logic         ch_tlast,

  output logic [63:0]  flt_tdata,
  output logic         flt_tvalid,
  input  logic         flt_tready,
  output logic         flt_tlast,
  output logic         flt_tuser,

  input  logic [11:0]  axil_awaddr,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  output logic [1:0]   axil_bresp,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  input  logic [11:0]  axil_araddr,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_rvalid,
  input  logic         axil_rready,

  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic axil_reset;

  mud_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .reset_out (core_reset)
  );

  mud_reset_sync u_axil_reset (
    .clk       (axil_clk),
    .rst_n_in  (axil_rst_n),
    .test_mode (test_mode),
    .reset_out (axil_reset)
  );

  // ANTENNA BUS
  mud_antenna_pipe u_antenna (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_data   (ant_in_data),
    .in_valid  (ant_in_valid),
    .in_tag    (ant_in_tag),
    .out_data  (ant_out_data),
    .out_valid (ant_out_valid),
    .out_tag   (ant_out_tag)
  );

  // CORE SIGNALS
  logic                 cfg_enable;
  logic                 flush_toggle;
  logic                 flush_ack_toggle;
  logic                 prb_in_toggle;
  logic                 prb_out_toggle;
  logic                 dropped_toggle;
  logic                 bad_length_toggle;
  logic                 bad_noise_toggle;
  logic                 zero_divisor_toggle;
  logic                 saturation_toggle;
  logic                 core_busy;
  logic                 ingest_full;

  logic                 batch_valid;
  logic [2:0]           batch_size;
  logic [95:0]          batch_noise_mant;
  logic [35:0]          batch_noise_exp;
  logic [95:0]          batch_tag;
  logic                 batch_release;
  logic                 chan_rd_en;
  logic [7:0]           chan_rd_addr;
  logic [127:0]         chan_rd_data;

  logic                 rec_start;
  logic [15:0]          rec_tag;
  logic [2:0]           rec_layer;
  logic [2:0]           rec_stage;
  logic [2:0]           rec_slot;
  logic signed [9:0]    rec_exponent;
  logic                 rec_first_of_prb;
  logic                 rec_last_of_prb;
  logic                 rec_sinr_valid;
  logic [15:0]          rec_sinr_mant;
  logic [7:0]           rec_sinr_exp;
  logic                 rec_zero_divisor;
  logic                 rec_saturation;
  logic [LANES-1:0]     wacc_valid;
  logic [LANES*4-1:0]   wacc_antenna;
  logic [LANES*40-1:0]  wacc_re;
  logic [LANES*40-1:0]  wacc_im;
  logic                 packer_ready;
  logic [9:0]           out_free_words;

  // CHANNEL INGEST
  mud_ingest u_ingest (
    .clk               (clk),
    .reset             (core_reset),
    .axil_reset        (axil_reset),
    .scan_en           (scan_en),
    .ch_tdata          (ch_tdata),
    .ch_tvalid         (ch_tvalid),
    .ch_tready         (ch_tready),
    .ch_tlast          (ch_tlast),
    .cfg_enable        (cfg_enable),
    .flush_toggle      (flush_toggle),
    .flush_ack_toggle  (flush_ack_toggle),
    .batch_valid       (batch_valid),
    .batch_size        (batch_size),
    .batch_noise_mant  (batch_noise_mant),
    .batch_noise_exp   (batch_noise_exp),
    .batch_tag         (batch_tag),
    .batch_release     (batch_release),
    .chan_rd_en        (chan_rd_en),
    .chan_rd_addr      (chan_rd_addr),
    .chan_rd_data      (chan_rd_data),
    .prb_in_toggle     (prb_in_toggle),
    .dropped_toggle    (dropped_toggle),
    .bad_length_toggle (bad_length_toggle),
    .bad_noise_toggle  (bad_noise_toggle),
    .core_busy         (core_busy),
    .ingest_full       (ingest_full)
  );

  // ENGINE
  // The sequencer holds the lanes, the P store and the pivot unit with its reciprocal.
  mud_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .batch_valid        (batch_valid),
    .batch_size         (batch_size),
    .batch_noise_mant   (batch_noise_mant),
    .batch_noise_exp    (batch_noise_exp),
    .batch_tag          (batch_tag),
    .batch_release      (batch_release),
    .chan_rd_en         (chan_rd_en),
    .chan_rd_addr       (chan_rd_addr),
    .chan_rd_data       (chan_rd_data),
    .rec_start          (rec_start),
    .rec_tag            (rec_tag),
    .rec_layer          (rec_layer),
    .rec_stage          (rec_stage),
    .rec_exponent       (rec_exponent),
    .rec_first_of_prb   (rec_first_of_prb),
    .rec_last_of_prb    (rec_last_of_prb),
    .rec_slot           (rec_slot),
    .rec_sinr_valid     (rec_sinr_valid),
    .rec_sinr_mant      (rec_sinr_mant),
    .rec_sinr_exp       (rec_sinr_exp),
    .rec_zero_divisor   (rec_zero_divisor),
    .rec_saturation     (rec_saturation),
    .wacc_valid         (wacc_valid),
    .wacc_antenna       (wacc_antenna),
    .wacc_re            (wacc_re),
    .wacc_im            (wacc_im),
    .packer_ready       (packer_ready),
    .out_free_words     (out_free_words)
  );

  // OUTPUT PACKER
  mud_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .rec_start           (rec_start),
    .rec_tag             (rec_tag),
    .rec_layer           (rec_layer),
    .rec_stage           (rec_stage),
    .rec_slot            (rec_slot),
    .rec_exponent        (rec_exponent),
    .rec_first_of_prb    (rec_first_of_prb),
    .rec_last_of_prb     (rec_last_of_prb),
    .rec_sinr_valid      (rec_sinr_valid),
    .rec_sinr_mant       (rec_sinr_mant),
    .rec_sinr_exp        (rec_sinr_exp),
    .rec_zero_divisor    (rec_zero_divisor),
    .rec_saturation      (rec_saturation),
    .wacc_valid          (wacc_valid),
    .wacc_antenna        (wacc_antenna),
    .wacc_re             (wacc_re),
    .wacc_im             (wacc_im),
    .packer_ready        (packer_ready),
    .out_free_words      (out_free_words),
    .flt_tdata           (flt_tdata),
    .flt_tvalid          (flt_tvalid),
    .flt_tready          (flt_tready),
    .flt_tlast           (flt_tlast),
    .flt_tuser           (flt_tuser),
    .prb_out_toggle      (prb_out_toggle),
    .zero_divisor_toggle (zero_divisor_toggle),
    .saturation_toggle   (saturation_toggle)
  );

  // REGISTERS
  mud_regs #(
    .LANES (LANES)
  ) u_regs (
    .axil_clk            (axil_clk),
    .reset               (axil_reset),
    .core_reset          (core_reset),
    .axil_awaddr         (axil_awaddr),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_bresp          (axil_bresp),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_araddr         (axil_araddr),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .irq                 (irq),
    .cfg_enable          (cfg_enable),
    .flush_toggle        (flush_toggle),
    .flush_ack_toggle    (flush_ack_toggle),
    .prb_in_toggle       (prb_in_toggle),
    .prb_out_toggle      (prb_out_toggle),
    .dropped_toggle      (dropped_toggle),
    .bad_length_toggle   (bad_length_toggle),
    .bad_noise_toggle    (bad_noise_toggle),
    .zero_divisor_toggle (zero_divisor_toggle),
    .saturation_toggle   (saturation_toggle),
    .core_busy           (core_busy),
    .ingest_full         (ingest_full)
  );

  // SCAN
  // The chains are stitched at scan insertion; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
