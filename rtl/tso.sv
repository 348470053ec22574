// ----------------------------------------------------------------------------
// tso.sv
// Transmit TCP segmentation engine, top level
// ----------------------------------------------------------------------------

module tso #(
  parameter int DESC_DEPTH = 8
) (
  // Clocks, resets and scan
  input  logic           core_clk,
  input  logic           core_rst_n,
  input  logic           cfg_clk,
  input  logic           cfg_rst_n,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  // Host stream
  input  logic           host_tvalid,
  output logic           host_tready,
  input  logic [511:0]   host_tdata,
  input  logic [63:0]    host_tkeep,
  input  logic           host_tlast,
  input  logic [7:0]     host_tuser_sa,
  input  logic [13:0]    host_tuser_mss,
  input  logic [6:0]     host_tuser_hdr_len,
  input  logic [16:0]    host_tuser_payload_len,

  // Cipher lanes
  output logic           cipher_tvalid,
  output logic [511:0]   cipher_tdata,
  output logic [63:0]    cipher_tkeep,
  output logic           cipher_tlast,
  output logic [7:0]     cipher_tuser_sa,
  output logic [31:0]    cipher_tuser_salt,
  output logic [31:0]    cipher_tuser_esn_hi,
  output logic [13:0]    cipher_tuser_length,
  output logic           cipher_tuser_abort,
  input  logic           cipher_credit,

  // Configuration
  input  logic           axil_awvalid,
  output logic           axil_awready,
  input  logic [15:0]    axil_awaddr,
  input  logic [2:0]     axil_awprot,
  input  logic           axil_wvalid,
  output logic           axil_wready,
  input  logic [31:0]    axil_wdata,
  input  logic [3:0]     axil_wstrb,
  output logic           axil_bvalid,
  input  logic           axil_bready,
  output logic [1:0]     axil_bresp,
  input  logic           axil_arvalid,
  output logic           axil_arready,
  input  logic [15:0]    axil_araddr,
  input  logic [2:0]     axil_arprot,
  output logic           axil_rvalid,
  input  logic           axil_rready,
  output logic [31:0]    axil_rdata,
  output logic [1:0]     axil_rresp
);

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------

  logic                      core_rst_n_sync;
  logic                      cfg_rst_n_sync;
  logic                      both_pins_n;
  logic                      both_rst_n_sync;
  logic                      counter_waiting;
  logic                      both_rst;
  logic                      cipher_beat;
  logic                      beat_valid;
  logic                      beat_ready;
  logic            [511:0]   beat_data;
  logic            [6:0]     beat_count;
  logic                      beat_last;
  logic                      beat_first;
  logic                      beat_ok;
  logic            [7:0]     beat_sa;
  logic            [13:0]    beat_mss;
  logic            [6:0]     beat_hdr_len;
  logic            [16:0]    beat_payload_len;
  logic                      chunk_valid;
  logic                      chunk_ready;
  logic            [511:0]   chunk_data;
  logic            [6:0]     chunk_count;
  logic            [5:0]     chunk_start;
  logic            [13:0]    chunk_mss;
  logic                      chunk_send_first;
  logic                      chunk_send_last;
  logic                      template_write_valid;
  logic            [5:0]     template_write_slot;
  logic            [1023:0]  template_write_data;
  logic                      template_write_accept;
  logic                      desc_valid;
  tso_pkg::desc_t            desc;
  logic                      desc_pop;
  logic            [31:0]    send_count;
  logic            [31:0]    drop_count;
  logic            [31:0]    length_error_count;
  logic                      line_valid;
  logic                      line_ready;
  logic            [511:0]   line_data;
  logic            [6:0]     line_count;
  logic                      line_segment_first;
  logic                      line_segment_last;
  logic                      line_send_first;
  logic                      line_send_last;
  logic                      line_fire;
  logic                      sum_valid;
  logic            [15:0]    sum;
  logic                      seg_valid;
  logic                      seg_done;
  logic            [1:0]     seg_slot;
  logic            [13:0]    seg_bytes;
  logic            [15:0]    seg_sum;
  logic                      seg_first;
  logic                      seg_last;
  logic                      seg_pop;
  logic                      rd_valid;
  logic            [1:0]     rd_slot;
  logic            [6:0]     rd_line;
  logic            [511:0]   rd_data;
  logic                      hs_rd_valid;
  logic            [5:0]     hs_rd_slot;
  logic            [1023:0]  hs_rd_data;
  logic                      alloc_request;
  logic                      alloc_valid;
  logic            [7:0]     alloc_sa;
  logic                      alloc_grant;
  logic                      alloc_done;
  logic            [63:0]    alloc_esn;
  logic            [31:0]    alloc_spi;
  logic            [31:0]    alloc_salt;
  logic                      key_written;
  logic                      sa_req_toggle;
  logic            [2:0]     sa_req_command;
  logic            [7:0]     sa_req_index;
  logic            [31:0]    sa_req_spi;
  logic            [31:0]    sa_req_salt;
  logic            [63:0]    sa_req_esn;
  logic                      sa_ack_toggle;
  logic            [31:0]    sa_ack_spi;
  logic            [31:0]    sa_ack_salt;
  logic            [63:0]    sa_ack_esn;
  logic                      beat1_issue;
  logic                      launch;
  logic            [1:0]     launch_slot;
  logic                      launch_single;
  logic            [6:0]     last_line;
  logic            [7:0]     last_beat;
  logic            [3:0]     trailer_word;
  logic            [1:0]     pad;
  logic            [5:0]     shift;
  logic            [1007:0]  header;
  logic            [7:0]     header_sa;
  logic            [31:0]    header_salt;
  logic            [31:0]    header_esn_hi;
  logic            [13:0]    header_length;
  logic            [9:0]     credit_limit;
  logic                      credit_written;
  logic            [9:0]     credit_count;
  logic                      credit_loaded;
  logic            [31:0]    segment_count;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // A reset of both domains is judged at the pins by a synchroniser of its
  // own, because the two synchronised resets lag their pins by different
  // amounts. It clears the credit counter and the retained send and segment
  // flags, and only while the core is in reset.
  assign both_pins_n = core_rst_n | cfg_rst_n;
  assign both_rst    = !both_rst_n_sync && !core_rst_n_sync;

  assign line_fire = line_valid && line_ready;

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  tso_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .rst_n    (core_rst_n_sync)
  );

  tso_reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_in_n (cfg_rst_n),
    .rst_n    (cfg_rst_n_sync)
  );

  tso_reset_sync u_both_reset (
    .clk      (core_clk),
    .rst_in_n (both_pins_n),
    .rst_n    (both_rst_n_sync)
  );

  tso_host_rx u_host_rx (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n_sync),
    .both_rst               (both_rst),
    .host_tvalid            (host_tvalid),
    .host_tready            (host_tready),
    .host_tdata             (host_tdata),
    .host_tkeep             (host_tkeep),
    .host_tlast             (host_tlast),
    .host_tuser_sa          (host_tuser_sa),
    .host_tuser_mss         (host_tuser_mss),
    .host_tuser_hdr_len     (host_tuser_hdr_len),
    .host_tuser_payload_len (host_tuser_payload_len),
    .cipher_beat            (cipher_beat),
    .counter_waiting        (counter_waiting),
    .beat_valid             (beat_valid),
    .beat_ready             (beat_ready),
    .beat_data              (beat_data),
    .beat_count             (beat_count),
    .beat_last              (beat_last),
    .beat_first             (beat_first),
    .beat_ok                (beat_ok),
    .beat_sa                (beat_sa),
    .beat_mss               (beat_mss),
    .beat_hdr_len           (beat_hdr_len),
    .beat_payload_len       (beat_payload_len)
  );

  tso_ingest #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_ingest (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n_sync),
    .scan_en               (scan_en),
    .beat_valid            (beat_valid),
    .beat_ready            (beat_ready),
    .beat_data             (beat_data),
    .beat_count            (beat_count),
    .beat_last             (beat_last),
    .beat_first            (beat_first),
    .beat_ok               (beat_ok),
    .beat_sa               (beat_sa),
    .beat_mss              (beat_mss),
    .beat_hdr_len          (beat_hdr_len),
    .beat_payload_len      (beat_payload_len),
    .chunk_valid           (chunk_valid),
    .chunk_ready           (chunk_ready),
    .chunk_data            (chunk_data),
    .chunk_count           (chunk_count),
    .chunk_start           (chunk_start),
    .chunk_mss             (chunk_mss),
    .chunk_send_first      (chunk_send_first),
    .chunk_send_last       (chunk_send_last),
    .template_write_valid  (template_write_valid),
    .template_write_slot   (template_write_slot),
    .template_write_data   (template_write_data),
    .template_write_accept (template_write_accept),
    .desc_valid            (desc_valid),
    .desc                  (desc),
    .desc_pop              (desc_pop),
    .send_count            (send_count),
    .drop_count            (drop_count),
    .length_error_count    (length_error_count)
  );

  tso_realign u_realign (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .chunk_valid        (chunk_valid),
    .chunk_ready        (chunk_ready),
    .chunk_data         (chunk_data),
    .chunk_count        (chunk_count),
    .chunk_start        (chunk_start),
    .chunk_mss          (chunk_mss),
    .chunk_send_first   (chunk_send_first),
    .chunk_send_last    (chunk_send_last),
    .line_valid         (line_valid),
    .line_ready         (line_ready),
    .line_data          (line_data),
    .line_count         (line_count),
    .line_segment_first (line_segment_first),
    .line_segment_last  (line_segment_last),
    .line_send_first    (line_send_first),
    .line_send_last     (line_send_last)
  );

  tso_csum u_csum (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .line_fire          (line_fire),
    .line_data          (line_data),
    .line_segment_first (line_segment_first),
    .line_segment_last  (line_segment_last),
    .sum_valid          (sum_valid),
    .sum                (sum)
  );

  tso_stage u_stage (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .line_valid         (line_valid),
    .line_ready         (line_ready),
    .line_data          (line_data),
    .line_count         (line_count),
    .line_segment_first (line_segment_first),
    .line_segment_last  (line_segment_last),
    .line_send_first    (line_send_first),
    .line_send_last     (line_send_last),
    .sum_valid          (sum_valid),
    .sum                (sum),
    .seg_valid          (seg_valid),
    .seg_done           (seg_done),
    .seg_slot           (seg_slot),
    .seg_bytes          (seg_bytes),
    .seg_sum            (seg_sum),
    .seg_first          (seg_first),
    .seg_last           (seg_last),
    .seg_pop            (seg_pop),
    .rd_valid           (rd_valid),
    .rd_slot            (rd_slot),
    .rd_line            (rd_line),
    .rd_data            (rd_data)
  );

  tso_hdr_store u_hdr_store (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .write_valid  (template_write_valid),
    .write_slot   (template_write_slot),
    .write_data   (template_write_data),
    .write_accept (template_write_accept),
    .hs_rd_valid  (hs_rd_valid),
    .hs_rd_slot   (hs_rd_slot),
    .hs_rd_data   (hs_rd_data)
  );

  tso_seq_alloc u_seq_alloc (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .cfg_rst_n       (cfg_rst_n_sync),
    .alloc_request   (alloc_request),
    .alloc_valid     (alloc_valid),
    .alloc_sa        (alloc_sa),
    .alloc_grant     (alloc_grant),
    .alloc_done      (alloc_done),
    .alloc_esn       (alloc_esn),
    .alloc_spi       (alloc_spi),
    .alloc_salt      (alloc_salt),
    .key_written     (key_written),
    .counter_waiting (counter_waiting),
    .sa_req_toggle   (sa_req_toggle),
    .sa_req_command  (sa_req_command),
    .sa_req_index    (sa_req_index),
    .sa_req_spi      (sa_req_spi),
    .sa_req_salt     (sa_req_salt),
    .sa_req_esn      (sa_req_esn),
    .sa_ack_toggle   (sa_ack_toggle),
    .sa_ack_spi      (sa_ack_spi),
    .sa_ack_salt     (sa_ack_salt),
    .sa_ack_esn      (sa_ack_esn)
  );

  tso_rebuild u_rebuild (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .desc_valid    (desc_valid),
    .desc          (desc),
    .desc_pop      (desc_pop),
    .seg_valid     (seg_valid),
    .seg_done      (seg_done),
    .seg_slot      (seg_slot),
    .seg_bytes     (seg_bytes),
    .seg_sum       (seg_sum),
    .seg_first     (seg_first),
    .seg_last      (seg_last),
    .seg_pop       (seg_pop),
    .hs_rd_valid   (hs_rd_valid),
    .hs_rd_slot    (hs_rd_slot),
    .hs_rd_data    (hs_rd_data),
    .alloc_request (alloc_request),
    .alloc_valid   (alloc_valid),
    .alloc_sa      (alloc_sa),
    .alloc_grant   (alloc_grant),
    .alloc_done    (alloc_done),
    .alloc_esn     (alloc_esn),
    .alloc_spi     (alloc_spi),
    .alloc_salt    (alloc_salt),
    .key_written   (key_written),
    .key_sa        (sa_req_index),
    .key_spi       (sa_req_spi),
    .key_salt      (sa_req_salt),
    .beat1_issue   (beat1_issue),
    .launch        (launch),
    .launch_slot   (launch_slot),
    .launch_single (launch_single),
    .last_line     (last_line),
    .last_beat     (last_beat),
    .trailer_word  (trailer_word),
    .pad           (pad),
    .shift         (shift),
    .header        (header),
    .header_sa     (header_sa),
    .header_salt   (header_salt),
    .header_esn_hi (header_esn_hi),
    .header_length (header_length)
  );

  tso_merge u_merge (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .cfg_rst_n           (cfg_rst_n_sync),
    .both_rst            (both_rst),
    .scan_en             (scan_en),
    .launch              (launch),
    .launch_slot         (launch_slot),
    .launch_single       (launch_single),
    .last_line           (last_line),
    .last_beat           (last_beat),
    .trailer_word        (trailer_word),
    .pad                 (pad),
    .shift               (shift),
    .header              (header),
    .header_sa           (header_sa),
    .header_salt         (header_salt),
    .header_esn_hi       (header_esn_hi),
    .header_length       (header_length),
    .beat1_issue         (beat1_issue),
    .seg_pop             (seg_pop),
    .rd_valid            (rd_valid),
    .rd_slot             (rd_slot),
    .rd_line             (rd_line),
    .rd_data             (rd_data),
    .cipher_tvalid       (cipher_tvalid),
    .cipher_tdata        (cipher_tdata),
    .cipher_tkeep        (cipher_tkeep),
    .cipher_tlast        (cipher_tlast),
    .cipher_tuser_sa     (cipher_tuser_sa),
    .cipher_tuser_salt   (cipher_tuser_salt),
    .cipher_tuser_esn_hi (cipher_tuser_esn_hi),
    .cipher_tuser_length (cipher_tuser_length),
    .cipher_tuser_abort  (cipher_tuser_abort),
    .cipher_credit       (cipher_credit),
    .cipher_beat         (cipher_beat),
    .credit_limit        (credit_limit),
    .credit_written      (credit_written),
    .credit_count        (credit_count),
    .credit_loaded       (credit_loaded),
    .segment_count       (segment_count)
  );

  tso_cfg u_cfg (
    .clk                (cfg_clk),
    .rst_n              (cfg_rst_n_sync),
    .core_rst_n         (core_rst_n_sync),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_awprot        (axil_awprot),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_arprot        (axil_arprot),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .credit_limit       (credit_limit),
    .credit_written     (credit_written),
    .credit_count       (credit_count),
    .credit_loaded      (credit_loaded),
    .send_count         (send_count),
    .segment_count      (segment_count),
    .drop_count         (drop_count),
    .length_error_count (length_error_count),
    .sa_req_toggle      (sa_req_toggle),
    .sa_req_command     (sa_req_command),
    .sa_req_index       (sa_req_index),
    .sa_req_spi         (sa_req_spi),
    .sa_req_salt        (sa_req_salt),
    .sa_req_esn         (sa_req_esn),
    .sa_ack_toggle      (sa_ack_toggle),
    .sa_ack_spi         (sa_ack_spi),
    .sa_ack_salt        (sa_ack_salt),
    .sa_ack_esn         (sa_ack_esn)
  );

endmodule
