// ----------------------------------------------------------------------------
// tso_tb.sv
// Self-checking top-level testbench of sublette-tso
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// Clock and reset delays are run-time values
/* verilator lint_off ZERODLY */

module tso_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int OPS_MAX          = 4096;
  localparam int HOST_MAX         = 16384;
  localparam int EXPECT_MAX       = 16384;
  localparam int SEGS_MAX         = 4096;
  localparam int SEND_QUEUE       = 256;
  localparam int RING             = 1024;
  localparam int LATENCY_BOUND    = 10;
  localparam int MAY_IDLE_CYCLES  = 2;
  localparam int LARGE_SEND_BOUND = 1200;
  localparam int ERRORS_SHOWN     = 25;
  localparam int BYTES_SHOWN      = 4;
  localparam int AXI_TIMEOUT      = 3000;
  localparam int QUIET_CYCLES     = 16;
  localparam int KEYS_MAX         = 512;
  localparam int STOP_EDGE        = 3;
  localparam int RELEASE_EDGE     = 4;
  localparam int READY_EDGE       = 6;
  localparam int SETTLE_CYCLES    = 16;
  localparam int CREDIT_MARGIN    = 2;
  localparam real HOST_READY_LAG  = 0.2;
  localparam longint NEVER        = 64'h3FFF_FFFF_FFFF_FFFF;

  // operations
  localparam int OP_RUN             = 'h01;
  localparam int OP_GROUP           = 'h02;
  localparam int OP_END             = 'h03;
  localparam int OP_CORE_FALL       = 'h04;
  localparam int OP_CORE_RISE       = 'h05;
  localparam int OP_CFG_FALL        = 'h06;
  localparam int OP_CFG_RISE        = 'h07;
  localparam int OP_SEND            = 'h08;
  localparam int OP_WAIT_HOST_IDLE  = 'h09;
  localparam int OP_WAIT_QUIET      = 'h0A;
  localparam int OP_WAIT_CYCLES     = 'h0B;
  localparam int OP_WAIT_SEG_BEAT   = 'h0C;
  localparam int OP_WAIT_HOST_BEAT  = 'h0D;
  localparam int OP_AXI_WRITE       = 'h0E;
  localparam int OP_AXI_READ        = 'h0F;
  localparam int OP_AXI_JOIN        = 'h10;
  localparam int OP_CREDIT_POLICY   = 'h11;
  localparam int OP_CAPACITY        = 'h12;
  localparam int OP_CHECK_CREDITS   = 'h13;
  localparam int OP_MEASURE         = 'h14;
  localparam int OP_FIGURES         = 'h15;
  localparam int OP_HOST_GAPS       = 'h16;
  localparam int OP_READ_ESN        = 'h17;
  localparam int OP_WAIT_HOST_READY = 'h18;
  localparam int OP_WAIT_AXI_ISSUE  = 'h19;
  localparam int OP_READY_EDGES     = 'h1A;
  localparam int OP_COMMAND_TIMES   = 'h1B;
  localparam int OP_RESET_OUTCOME   = 'h1C;
  localparam int OP_CREDIT_BURST    = 'h1D;

  // response codes
  localparam int RESP_OKAY           = 0;
  localparam int RESP_SLVERR         = 2;
  localparam int RESP_DROPPED        = 4;
  localparam int RESP_OKAY_OR_SLVERR = 5;
  localparam int RESP_OKAY_OR_DROP   = 6;
  localparam int RESP_SLVERR_IF_CUT  = 8;

  // AXI4-Lite master options
  localparam int AXI_BACKGROUND = 32'h01;
  localparam int AXI_W_FIRST    = 32'h10;
  localparam int AXI_AW_FIRST   = 32'h20;

  // receiver credit policies
  localparam int POLICY_ONCE    = 0;
  localparam int POLICY_DELAYED = 1;
  localparam int POLICY_STARVED = 2;
  localparam int POLICY_TRICKLE = 3;

  // segment flags
  localparam int SEG_ESN_RULE = 1;
  localparam int SEG_LATENCY  = 2;
  localparam int SEG_NOTE     = 4;
  localparam int SEG_KEY_RULE = 8;
  localparam int SEG_FOLLOW   = 16;
  // The port may idle a cycle or two before a segment of a send that follows
  // one whose length disagrees (sublette-tso interface, section 3.5).
  localparam int SEG_MAY_IDLE = 32;

  // registers
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CREDIT_LIMIT = 16'h0004;
  localparam logic [15:0] REG_CREDIT_COUNT = 16'h0008;
  localparam logic [15:0] REG_STATUS       = 16'h000C;
  localparam logic [15:0] REG_SA_INDEX     = 16'h0040;
  localparam logic [15:0] REG_SA_SPI       = 16'h0044;
  localparam logic [15:0] REG_SA_SALT      = 16'h0048;
  localparam logic [15:0] REG_SA_ESN_LOW   = 16'h004C;
  localparam logic [15:0] REG_SA_ESN_HIGH  = 16'h0050;
  localparam logic [15:0] REG_SA_COMMAND   = 16'h0054;
  localparam logic [15:0] REG_UNMAPPED     = 16'hFFF0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  logic         host_tvalid;
  wire          host_tready;
  logic [511:0] host_tdata;
  logic [63:0]  host_tkeep;
  logic         host_tlast;
  logic [7:0]   host_tuser_sa;
  logic [13:0]  host_tuser_mss;
  logic [6:0]   host_tuser_hdr_len;
  logic [16:0]  host_tuser_payload_len;

  wire          cipher_tvalid;
  wire  [511:0] cipher_tdata;
  wire  [63:0]  cipher_tkeep;
  wire          cipher_tlast;
  wire  [7:0]   cipher_tuser_sa;
  wire  [31:0]  cipher_tuser_salt;
  wire  [31:0]  cipher_tuser_esn_hi;
  wire  [13:0]  cipher_tuser_length;
  wire          cipher_tuser_abort;
  logic         cipher_credit;

  logic         axil_awvalid;
  wire          axil_awready;
  logic [15:0]  axil_awaddr;
  logic [2:0]   axil_awprot;
  logic         axil_wvalid;
  wire          axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  wire          axil_bvalid;
  logic         axil_bready;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid;
  wire          axil_arready;
  logic [15:0]  axil_araddr;
  logic [2:0]   axil_arprot;
  wire          axil_rvalid;
  logic         axil_rready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;

  tso dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .cfg_clk                (cfg_clk),
    .cfg_rst_n              (cfg_rst_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .host_tvalid            (host_tvalid),
    .host_tready            (host_tready),
    .host_tdata             (host_tdata),
    .host_tkeep             (host_tkeep),
    .host_tlast             (host_tlast),
    .host_tuser_sa          (host_tuser_sa),
    .host_tuser_mss         (host_tuser_mss),
    .host_tuser_hdr_len     (host_tuser_hdr_len),
    .host_tuser_payload_len (host_tuser_payload_len),
    .cipher_tvalid          (cipher_tvalid),
    .cipher_tdata           (cipher_tdata),
    .cipher_tkeep           (cipher_tkeep),
    .cipher_tlast           (cipher_tlast),
    .cipher_tuser_sa        (cipher_tuser_sa),
    .cipher_tuser_salt      (cipher_tuser_salt),
    .cipher_tuser_esn_hi    (cipher_tuser_esn_hi),
    .cipher_tuser_length    (cipher_tuser_length),
    .cipher_tuser_abort     (cipher_tuser_abort),
    .cipher_credit          (cipher_credit),
    .axil_awvalid           (axil_awvalid),
    .axil_awready           (axil_awready),
    .axil_awaddr            (axil_awaddr),
    .axil_awprot            (axil_awprot),
    .axil_wvalid            (axil_wvalid),
    .axil_wready            (axil_wready),
    .axil_wdata             (axil_wdata),
    .axil_wstrb             (axil_wstrb),
    .axil_bvalid            (axil_bvalid),
    .axil_bready            (axil_bready),
    .axil_bresp             (axil_bresp),
    .axil_arvalid           (axil_arvalid),
    .axil_arready           (axil_arready),
    .axil_araddr            (axil_araddr),
    .axil_arprot            (axil_arprot),
    .axil_rvalid            (axil_rvalid),
    .axil_rready            (axil_rready),
    .axil_rdata             (axil_rdata),
    .axil_rresp             (axil_rresp)
  );

  // ==========================================================================
  // Case tables and run state
  // ==========================================================================

  logic [255:0] ops_mem    [OPS_MAX];
  logic [519:0] host_mem   [HOST_MAX];
  logic [511:0] expect_mem [EXPECT_MAX];
  logic [255:0] segs_mem   [SEGS_MAX];

  string  test_name;
  string  group_name;
  int     errors;
  int     group_errors;
  int     group_segments;
  int     group_worst_latency;
  bit     checks_on;
  longint watchdog_cycles;
  int     segment_total;
  bit     finishing;

  // reset timing
  longint fall_cycle;
  longint rise_cycle;
  longint both_fall_cycle;
  longint both_rise_cycle;
  int     cfg_fall_edges;
  int     cfg_rise_edges;
  longint settled_from;
  bit     ready_edges_on;
  bit     okay_watch_b;
  bit     okay_watch_r;

  // SA command timing
  bit     counter_open;
  longint counter_busy_until;
  bit     command_timing;
  longint command_taken;
  longint worst_key_command;
  longint worst_counter_command;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  real    high_ns;
  real    low_ns;
  longint core_cycle;
  real    edge_time;

  // cfg_clk toggles in the same step as each core_clk rise, so both clocks rise together
  initial begin : clock_generator
    int period_ps;
    core_clk   = 1'b0;
    cfg_clk    = 1'b0;
    core_cycle = 0;
    edge_time  = 0.0;
    period_ns  = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns   = (period_ps / 2) / 1000.0;
    low_ns    = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      core_cycle = core_cycle + 1;
      edge_time  = $realtime;
      core_clk   = 1'b1;
      cfg_clk    = core_cycle[0];
      #(high_ns);
      core_clk   = 1'b0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic report_error(input string text);
    if (finishing)
      return;
    errors       = errors + 1;
    group_errors = group_errors + 1;
    if (group_errors <= ERRORS_SHOWN)
      $display("ERROR [%0s] cycle %0d: %0s", group_name, core_cycle, text);
    else if (group_errors == ERRORS_SHOWN + 1)
      $display("ERROR [%0s] further errors of this group are only counted", group_name);
  endtask

  task automatic close_group();
    if (group_name != "") begin
      if (group_errors == 0 && group_worst_latency >= 0)
        $display("CHECK %0s PASS (%0d segments, worst header latency %0d cycles)",
                 group_name, group_segments, group_worst_latency);
      else if (group_errors == 0)
        $display("CHECK %0s PASS (%0d segments)", group_name, group_segments);
      else
        $display("CHECK %0s FAIL (%0d errors)", group_name, group_errors);
    end
    group_errors        = 0;
    group_segments      = 0;
    group_worst_latency = -1;
  endtask

  task automatic finish_run(input string reason);
    if (!finishing) begin
      if (reason != "")
        report_error(reason);
      finishing = 1'b1;
      close_group();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  function automatic logic [63:0] keep_of(input int count);
    if (count >= 64)
      return '1;
    return (64'd1 << count) - 64'd1;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] merge_strobes(input logic [31:0] old_value,
                                                input logic [31:0] new_value,
                                                input logic [3:0]  strobes);
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++)
      if (strobes[lane])
        value[8*lane +: 8] = new_value[8*lane +: 8];
    return value;
  endfunction

  // ==========================================================================
  // Host stream driver
  // ==========================================================================

  int          queue_first [SEND_QUEUE];
  int          queue_beats [SEND_QUEUE];
  logic [31:0] queue_side  [SEND_QUEUE];
  logic [31:0] queue_len   [SEND_QUEUE];
  bit          queue_decoy [SEND_QUEUE];
  int          queue_head;
  int          queue_tail;

  longint      host_accept [HOST_MAX];
  int          host_line;
  int          host_left;
  bit          host_active;
  bit          host_first;
  logic [31:0] host_side;
  logic [31:0] host_len;
  bit          host_decoy;
  int          host_gap_percent;
  logic [31:0] host_random;
  bit          first_beat_taken;
  longint      host_offer [HOST_MAX];
  logic        host_ready_seen;

  // decoy sideband
  logic [31:0] decoy_random;
  logic [31:0] decoy_side;
  logic [31:0] decoy_len;

  function automatic bit host_idle();
    return !host_active && queue_head == queue_tail && !host_tvalid;
  endfunction

  // The host samples host_tready through its own input path
  always @(host_tready)
    host_ready_seen <= #(HOST_READY_LAG) host_tready;

  // The core is reset from the third edge after a fall through the fourth after the rise
  function automatic bit core_stopped();
    return core_cycle - fall_cycle >= STOP_EDGE && (!core_rst_n || core_cycle - rise_cycle <= RELEASE_EDGE);
  endfunction

  // The credit counter and the cipher_credit flop are cleared from the third
  // edge after both pins are low through the fourth after either rises
  function automatic bit both_stopped();
    return core_cycle - both_fall_cycle >= STOP_EDGE &&
           ((!core_rst_n && !cfg_rst_n) || (both_rise_cycle >= both_fall_cycle &&
                                            core_cycle - both_rise_cycle <= RELEASE_EDGE));
  endfunction

  // A decoy is the sideband of another queued send, with every field made
  // valid and different from the open send's own, so that a design taking
  // the sideband again after the first beat builds a wrong segment.
  task automatic draw_decoy();
    int sends;
    decoy_random = xorshift(decoy_random);
    sends        = queue_tail < SEND_QUEUE ? queue_tail : SEND_QUEUE;
    decoy_side   = queue_side[decoy_random % sends];
    decoy_len    = queue_len[decoy_random % sends];
    if (decoy_side[31:24] == host_side[31:24])
      decoy_side[31:24] = decoy_side[31:24] + 8'd1;
    while (decoy_side[22:16] < 7'd106 || decoy_side[22:16] > 7'd126 || decoy_side[17:16] != 2'd2 ||
           decoy_side[22:16] == host_side[22:16]) begin
      decoy_random      = xorshift(decoy_random);
      decoy_side[22:16] = 7'(106 + 4 * (decoy_random % 6));
    end
    while (decoy_side[13:0] < 14'd64 || decoy_side[13:0] > 14'd8192 || decoy_side[13:0] == host_side[13:0]) begin
      decoy_random     = xorshift(decoy_random);
      decoy_side[13:0] = 14'(64 + decoy_random % 8129);
    end
    while (decoy_len == 0 || decoy_len > 65536 || decoy_len[16:0] == host_len[16:0]) begin
      decoy_random = xorshift(decoy_random);
      decoy_len    = 1 + decoy_random % 65536;
    end
  endtask

  always @(posedge core_clk) begin : host_driver
    bit          handshake;
    bit          gap;
    logic [519:0] line;
    int          count;
    handshake = host_tvalid && host_ready_seen;

    // A beat counts as offered once the block may take it
    if (host_tvalid && host_offer[host_line] < 0 && core_cycle >= settled_from && !first_beat_taken)
      host_offer[host_line] = core_cycle;

    // port rules
    if (checks_on) begin
      if (host_tready && core_stopped())
        report_error($sformatf("host_tready is high at edge %0d after core_rst_n fell, with the core in reset",
                               core_cycle - fall_cycle));
      if (!host_tready && core_rst_n && core_cycle - rise_cycle == READY_EDGE && !first_beat_taken)
        report_error("host_tready is still low at the sixth edge after core_rst_n rose");
      if (first_beat_taken && host_tready && core_rst_n)
        report_error("host_tready is high in the cycle after a send's first beat");
    end
    first_beat_taken = handshake && host_first && core_rst_n;

    // accepted beat
    if (handshake) begin
      host_accept[host_line] = core_cycle;
      host_line  = host_line + 1;
      host_left  = host_left - 1;
      host_first = 1'b0;
      if (host_left == 0)
        host_active = 1'b0;
    end

    // next send
    if (!host_active && queue_head != queue_tail) begin
      host_line   = queue_first[queue_head % SEND_QUEUE];
      host_left   = queue_beats[queue_head % SEND_QUEUE];
      host_side   = queue_side[queue_head % SEND_QUEUE];
      host_len    = queue_len[queue_head % SEND_QUEUE];
      host_decoy  = queue_decoy[queue_head % SEND_QUEUE];
      host_first  = 1'b1;
      host_active = 1'b1;
      queue_head  = queue_head + 1;
    end

    // present, holding a beat until it is taken
    if (!(host_tvalid && !handshake)) begin
      host_random = xorshift(host_random);
      gap = (host_random % 100) < host_gap_percent;
      if (host_active && !gap) begin
        line  = host_mem[host_line];
        count = int'(line[518:512]);
        host_tvalid <= 1'b1;
        host_tdata  <= line[511:0];
        host_tkeep  <= keep_of(count);
        host_tlast  <= line[519];
        if (host_first) begin
          host_tuser_sa          <= host_side[31:24];
          host_tuser_hdr_len     <= host_side[22:16];
          host_tuser_mss         <= host_side[13:0];
          host_tuser_payload_len <= host_len[16:0];
        end else if (host_decoy) begin
          draw_decoy();
          host_tuser_sa          <= decoy_side[31:24];
          host_tuser_hdr_len     <= decoy_side[22:16];
          host_tuser_mss         <= decoy_side[13:0];
          host_tuser_payload_len <= decoy_len[16:0];
        end else begin
          host_tuser_sa          <= ~host_side[31:24];
          host_tuser_hdr_len     <= ~host_side[22:16];
          host_tuser_mss         <= ~host_side[13:0];
          host_tuser_payload_len <= ~host_len[16:0];
        end
      end else begin
        host_tvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Cipher receiver, credits and segment checker
  // ==========================================================================

  // receiver buffer
  int          capacity;
  int          occupancy;
  int          policy;
  longint      policy_delay;
  longint      policy_spread;
  longint      trickle_wait;
  longint      release_at [RING];
  int          ring_head;
  int          ring_count;
  logic [31:0] credit_random;

  // credit accounting
  longint      bench_credits;
  bit          credits_loaded;
  longint      last_beat_cycle;
  longint      last_credit_cycle;
  int          burst_left;

  // segment position
  int          segment_index;
  int          beat_index;
  int          cut_state;
  int          cut_resume;
  bit          cut_optional;
  int          beats_after_fall;
  bit          cut_open;
  bit          cut_aborted;
  bit          outcome_both;
  longint      segment_first_cycle;
  longint      segment_end_cycle;
  logic [31:0] segment_esn_hi;
  logic [31:0] segment_salt;
  int          idle_reported;
  int          worst_latency;
  int          abort_beats;
  int          wrong_bytes;
  string       wrong_shown;

  // large send
  bit          measure_on;
  int          measure_line;
  int          measure_segment;
  longint      large_send_cycles;

  // ESN tracking per SA
  bit          esn_known    [256];
  logic [63:0] esn_next     [256];
  bit          esn_skip     [256];
  bit          write_pend   [256];
  logic [63:0] write_value  [256];
  longint      write_issue  [256];
  longint      write_done   [256];
  bit          read_pend    [256];
  logic [63:0] read_value   [256];
  longint      read_done    [256];

  // ESNs seen while a counter read is on its way
  bit          read_watch;
  int          read_watch_sa;
  int          read_seen_count;
  logic [63:0] read_seen_esn     [64];
  longint      read_seen_payload [64];

  // key writes in issue order
  int          key_count;
  logic [7:0]  key_sa    [KEYS_MAX];
  logic [31:0] key_spi   [KEYS_MAX];
  logic [31:0] key_salt  [KEYS_MAX];
  longint      key_issue [KEYS_MAX];
  longint      key_done  [KEYS_MAX];

  // configuration shadow
  logic [31:0] shadow_limit;
  logic [7:0]  shadow_index;
  logic [31:0] shadow_spi;
  logic [31:0] shadow_salt;
  logic [31:0] shadow_esn_low;
  logic [31:0] shadow_esn_high;

  task automatic track_esn(input int number, input int sa, input logic [63:0] esn,
                           input longint first_beat, input longint first_payload);
    bit          good;
    logic [63:0] step;
    good = 1'b0;
    step = esn - esn_next[sa];
    if (write_pend[sa] && esn == write_value[sa]) begin
      if (first_beat < write_issue[sa])
        report_error($sformatf("segment %0d of SA %0d uses the written ESN %016h before the counter write was issued",
                               number, sa, esn));
      write_pend[sa] = 1'b0;
      good = 1'b1;
    end else if (!esn_known[sa]) begin
      good = !(write_pend[sa] && write_done[sa] >= 0 && first_payload >= write_done[sa]);
    end else if (esn == esn_next[sa]) begin
      if (write_pend[sa] && write_done[sa] >= 0 && first_payload >= write_done[sa])
        report_error($sformatf("segment %0d of SA %0d took its first payload byte after the counter write response but used ESN %016h, not the written %016h",
                               number, sa, esn, write_value[sa]));
      good = 1'b1;
    end else if (esn_skip[sa] && step != 0 && step <= 64) begin
      good = 1'b1;
    end else if (write_pend[sa] && esn_skip[sa] && esn - write_value[sa] <= 64) begin
      // segments lost to a core reset took the written value and some after it
      write_pend[sa] = 1'b0;
      good = 1'b1;
    end
    if (!good)
      report_error($sformatf("segment %0d of SA %0d has ESN %016h, expected %016h%0s",
                             number, sa, esn, esn_next[sa],
                             write_pend[sa] ? $sformatf(" or the written %016h", write_value[sa]) : ""));

    // counter read during traffic
    if (read_watch && sa == read_watch_sa && read_seen_count < 64) begin
      read_seen_esn[read_seen_count]     = esn;
      read_seen_payload[read_seen_count] = first_payload;
      read_seen_count                    = read_seen_count + 1;
    end
    if (read_pend[sa]) begin
      if (esn == read_value[sa])
        read_pend[sa] = 1'b0;
      else if (longint'(esn - read_value[sa]) > 0) begin
        report_error($sformatf("counter read of SA %0d returned %016h, but segment %0d went past it with %016h",
                               sa, read_value[sa], number, esn));
        read_pend[sa] = 1'b0;
      end else if (first_payload >= read_done[sa])
        report_error($sformatf("segment %0d of SA %0d took its first payload byte after the counter read but used %016h, below the %016h read",
                               number, sa, esn, read_value[sa]));
    end

    esn_known[sa] = 1'b1;
    esn_next[sa]  = esn + 64'd1;
    esn_skip[sa]  = 1'b0;
  endtask

  // A segment carries the key of the last write answered before its first
  // beat, or of a write issued since. A write without an OKAY response may
  // or may not have been carried out, so it is never required.
  task automatic check_key(input int number, input int sa, input logic [31:0] spi, input logic [31:0] salt,
                           input longint first_beat);
    int latest;
    bit known;
    bit found;
    latest = -1;
    known  = 1'b0;
    found  = 1'b0;
    for (int index = 0; index < key_count; index++)
      if (key_sa[index] == sa) begin
        known = 1'b1;
        if (key_done[index] >= 0 && key_done[index] < first_beat)
          latest = index;
      end
    if (!known)
      return;
    for (int index = latest < 0 ? 0 : latest; index < key_count; index++)
      if (key_sa[index] == sa && key_issue[index] < first_beat && key_spi[index] == spi &&
          key_salt[index] == salt)
        found = 1'b1;
    if (!found) begin
      if (latest >= 0)
        report_error($sformatf("segment %0d of SA %0d left at cycle %0d with SPI %08h and salt %08h, but the key write answered at cycle %0d gave SPI %08h and salt %08h",
                               number, sa, first_beat, spi, salt, key_done[latest], key_spi[latest],
                               key_salt[latest]));
      else
        report_error($sformatf("segment %0d of SA %0d left at cycle %0d with SPI %08h and salt %08h, which no key write gave",
                               number, sa, first_beat, spi, salt));
    end
  endtask

  task automatic check_abort_beat();
    if (!cipher_tlast || cipher_tkeep != 0 || cipher_tdata != 0 || cipher_tuser_sa != 0 ||
        cipher_tuser_salt != 0 || cipher_tuser_esn_hi != 0 || cipher_tuser_length != 0)
      report_error($sformatf("abort beat malformed: tlast %0b tkeep %016h tdata zero %0b sa %0d salt %08h esn_hi %08h length %0d",
                             cipher_tlast, cipher_tkeep, cipher_tdata == 0, cipher_tuser_sa,
                             cipher_tuser_salt, cipher_tuser_esn_hi, cipher_tuser_length));
    abort_beats = abort_beats + 1;
    $display("NOTE cycle %0d: abort beat closes segment %0d after %0d beats", core_cycle,
             segment_index, beat_index);
  endtask

  task automatic end_segment(input int beats);
    if (measure_on && segment_index == measure_segment) begin
      large_send_cycles = core_cycle - host_accept[measure_line];
      measure_on        = 1'b0;
    end
    segment_end_cycle = core_cycle;
    beat_index     = 0;
    segment_index  = segment_index + 1;
    group_segments = group_segments + 1;
  endtask

  task automatic check_beat();
    logic [255:0] segment;
    logic [511:0] expected;
    logic [63:0]  esn;
    logic [31:0]  sequence_field;
    logic [31:0]  spi_field;
    int           first_line;
    int           beats;
    int           flags;
    int           sa;
    int           length;
    int           count;
    int           latency;
    longint       hold;
    bit           masked;
    longint       last_payload;

    // receiver space and credits
    if (bench_credits <= 0)
      report_error($sformatf("beat sent without a credit (credits returned minus beats sent is %0d)",
                             bench_credits));
    bench_credits   = bench_credits - 1;
    last_beat_cycle = core_cycle;
    if (occupancy >= capacity)
      report_error($sformatf("receiver buffer overflow: beat arrived with all %0d entries in use", capacity));
    else begin
      occupancy = occupancy + 1;
      credit_random = xorshift(credit_random);
      hold = policy_delay;
      if (policy_spread > 0)
        hold = hold + {32'd0, credit_random} % (policy_spread + 1);
      release_at[(ring_head + ring_count) % RING] = core_cycle + hold;
      ring_count = ring_count + 1;
    end

    // The beat already presented when core_rst_n falls is not one of the two.
    // The core runs to its third edge even when the pin has risen before it.
    if (cut_state != 0 && core_cycle > fall_cycle + 1 &&
        (core_cycle <= fall_cycle + STOP_EDGE || (cut_state == 1 && !core_rst_n))) begin
      beats_after_fall = beats_after_fall + 1;
      if (beats_after_fall > 2)
        report_error($sformatf("beat %0d launched after core_rst_n fell; at most two may leave",
                               beats_after_fall));
    end
    if (cut_state == 2 && core_cycle > fall_cycle + STOP_EDGE) begin
      cut_state = 0;
      if (beat_index > 0) begin
        cut_open = 1'b1;
        if (cipher_tuser_abort) begin
          cut_aborted = 1'b1;
          check_abort_beat();
          beat_index    = 0;
          segment_index = cut_resume;
          return;
        end
        if (!cut_optional)
          report_error($sformatf("segment %0d was cut by the core reset after %0d beats but the next beat is no abort beat",
                                 segment_index, beat_index));
        beat_index = 0;
      end
      segment_index = cut_resume;
    end
    if (cipher_tuser_abort) begin
      report_error($sformatf("abort beat at segment %0d beat %0d without a segment cut by a core reset",
                             segment_index, beat_index));
      return;
    end
    if (segment_index >= segment_total) begin
      report_error("beat after the last expected segment");
      return;
    end

    // expected segment
    segment    = segs_mem[segment_index];
    first_line = int'(segment[255:224]);
    beats      = int'(segment[223:208]);
    flags      = int'(segment[207:192]);
    sa         = int'(segment[191:184]);
    length     = int'(segment[173:160]);
    count      = (beat_index == beats - 1) ? length - 64 * (beats - 1) : 64;

    // Segments end at the design's tlast, so one wrong length does not shift the rest
    if (beat_index >= beats) begin
      if (beat_index == beats)
        report_error($sformatf("segment %0d runs past its %0d beats", segment_index, beats));
      if (cipher_tlast)
        end_segment(beats);
      return;
    end
    if (cipher_tkeep !== keep_of(count))
      report_error($sformatf("segment %0d beat %0d: tkeep %016h, expected %016h", segment_index,
                             beat_index, cipher_tkeep, keep_of(count)));
    if (cipher_tlast !== (beat_index == beats - 1))
      report_error($sformatf("segment %0d beat %0d of %0d: tlast %0b", segment_index, beat_index,
                             beats, cipher_tlast));

    // sideband
    if (beat_index == 0) begin
      if ((flags & SEG_FOLLOW) != 0 && core_cycle != segment_end_cycle + 1)
        report_error($sformatf("segment %0d starts %0d idle cycles after the previous segment's last beat",
                               segment_index, core_cycle - segment_end_cycle - 1));
      segment_first_cycle = core_cycle;
      segment_esn_hi      = cipher_tuser_esn_hi;
      segment_salt        = cipher_tuser_salt;
      if (cipher_tuser_sa !== segment[191:184] ||
          ((flags & SEG_KEY_RULE) == 0 && cipher_tuser_salt !== segment[159:128]) ||
          cipher_tuser_length !== segment[173:160] ||
          ((flags & SEG_ESN_RULE) == 0 && cipher_tuser_esn_hi !== segment[127:96]))
        report_error($sformatf("segment %0d sideband: sa %0d salt %08h esn_hi %08h length %0d, expected sa %0d salt %08h esn_hi %08h length %0d",
                               segment_index, cipher_tuser_sa, cipher_tuser_salt, cipher_tuser_esn_hi,
                               cipher_tuser_length, sa, segment[159:128], segment[127:96], length));

      // header latency
      last_payload = host_accept[int'(segment[31:0])];
      if (last_payload < 0)
        report_error($sformatf("segment %0d left before the host beat holding its last payload byte was accepted",
                               segment_index));
      else begin
        latency = int'(core_cycle - last_payload);
        if ((flags & SEG_LATENCY) != 0) begin
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > group_worst_latency)
            group_worst_latency = latency;
          if (latency > LATENCY_BOUND)
            report_error($sformatf("segment %0d header latency %0d cycles, bound %0d", segment_index,
                                   latency, LATENCY_BOUND));
        end
        if ((flags & SEG_NOTE) != 0)
          $display("CHECK segment_%0d_latency %0s (%0d bytes, header latency %0d cycles)", segment_index,
                   ((flags & SEG_LATENCY) != 0 && latency <= LATENCY_BOUND) ? "PASS" : "FAIL", length, latency);
      end
    end else if (cipher_tuser_sa != 0 || cipher_tuser_salt != 0 || cipher_tuser_esn_hi != 0 ||
                 cipher_tuser_length != 0) begin
      report_error($sformatf("segment %0d beat %0d: sideband is not zero after the first beat",
                             segment_index, beat_index));
    end

    // data, reported once per segment
    expected = expect_mem[first_line + beat_index];
    if (beat_index == 0) begin
      wrong_bytes = 0;
      wrong_shown = "";
    end
    for (int lane = 0; lane < count; lane++) begin
      masked = beat_index == 1 && (((flags & SEG_ESN_RULE) != 0 && lane >= 10 && lane < 22) ||
                                   ((flags & SEG_KEY_RULE) != 0 && lane >= 6 && lane < 10));
      if (!masked && cipher_tdata[8*lane +: 8] !== expected[8*lane +: 8]) begin
        if (wrong_bytes < BYTES_SHOWN)
          wrong_shown = {wrong_shown, $sformatf(" byte %0d %02h/%02h", 64 * beat_index + lane,
                                                expected[8*lane +: 8], cipher_tdata[8*lane +: 8])};
        wrong_bytes = wrong_bytes + 1;
      end
    end
    if ((beat_index == beats - 1 || cipher_tlast) && wrong_bytes > 0)
      report_error($sformatf("segment %0d (SA %0d, %0d bytes, host lines %0d to %0d): %0d bytes differ, expected/seen:%0s",
                             segment_index, sa, length, int'(segment[63:32]), int'(segment[31:0]),
                             wrong_bytes, wrong_shown));

    // key and ESN fields
    if (beat_index == 1) begin
      spi_field = cipher_tdata[8*6 +: 32];
      spi_field = {<<8{spi_field}};
      check_key(segment_index, sa, spi_field, segment_salt, segment_first_cycle);
      esn            = cipher_tdata[8*14 +: 64];
      esn            = {<<8{esn}};
      sequence_field = cipher_tdata[8*10 +: 32];
      sequence_field = {<<8{sequence_field}};
      if (sequence_field != esn[31:0] || segment_esn_hi != esn[63:32])
        report_error($sformatf("segment %0d: ESP sequence %08h and esn_hi %08h disagree with IV %016h",
                               segment_index, sequence_field, segment_esn_hi, esn));
      track_esn(segment_index, sa, esn, segment_first_cycle, host_accept[int'(segment[63:32])]);
    end

    if (cipher_tlast)
      end_segment(beats);
    else
      beat_index = beat_index + 1;
  endtask

  // With credits at once, the port may pause after a segment only when the
  // host is late with the next one. A segment whose last payload beat was
  // offered LATENCY_BOUND cycles ago would be due now had it been taken then.
  // A counter command holds such a beat while it waits, so a segment whose
  // beat was offered before the command's response may leave late. A
  // segment flagged SEG_MAY_IDLE may leave MAY_IDLE_CYCLES later still.
  task automatic check_idle();
    logic [255:0] segment;
    int           flags;
    int           allowed;
    longint       offered;
    if (policy != POLICY_ONCE || cut_state != 0 || core_cycle < settled_from ||
        bench_credits <= CREDIT_MARGIN || segment_index >= segment_total || idle_reported == segment_index)
      return;
    segment = segs_mem[segment_index];
    flags   = int'(segment[207:192]);
    if ((flags & SEG_LATENCY) == 0)
      return;
    offered = host_offer[int'(segment[31:0])];
    allowed = (flags & SEG_MAY_IDLE) != 0 ? MAY_IDLE_CYCLES : 0;
    if (beat_index > 0) begin
      idle_reported = segment_index;
      report_error($sformatf("cipher port idle inside segment %0d after beat %0d with %0d credits held",
                             segment_index, beat_index, bench_credits));
    end else if (core_cycle == segment_end_cycle + 1 + allowed && offered >= 0 &&
                 segment_end_cycle + 1 - offered >= LATENCY_BOUND && offered > counter_busy_until) begin
      idle_reported = segment_index;
      if (allowed == 0)
        report_error($sformatf("cipher port idle after segment %0d with %0d credits held, while segment %0d waits with its last payload beat offered since cycle %0d",
                               segment_index - 1, bench_credits, segment_index, offered));
      else
        report_error($sformatf("cipher port idle for %0d cycles after segment %0d with %0d credits held, while segment %0d, which may follow %0d idle cycles, waits with its last payload beat offered since cycle %0d",
                               allowed + 1, segment_index - 1, bench_credits, segment_index, allowed, offered));
    end
  endtask

  always @(posedge core_clk) begin : cipher_side
    bit credit_next;
    if (checks_on) begin
      if (cipher_tvalid)
        check_beat();
      else
        check_idle();
      if (cipher_credit) begin
        bench_credits     = bench_credits + 1;
        last_credit_cycle = core_cycle;
      end
      if (both_stopped()) begin
        bench_credits  = 0;
        credits_loaded = 1'b0;
      end
    end

    // credit for the next cycle
    credit_next = 1'b0;
    if (ring_count > 0) begin
      case (policy)
        POLICY_ONCE:    credit_next = 1'b1;
        POLICY_DELAYED: credit_next = release_at[ring_head] <= core_cycle;
        POLICY_TRICKLE: begin
          if (trickle_wait <= 0) begin
            credit_next  = 1'b1;
            trickle_wait = policy_delay - 1;
          end else
            trickle_wait = trickle_wait - 1;
        end
        default:        credit_next = 1'b0;
      endcase
    end
    if (credit_next) begin
      ring_head  = (ring_head + 1) % RING;
      ring_count = ring_count - 1;
      occupancy  = occupancy - 1;
    end

    // burst returned without beats, across a reset of both
    if (burst_left > 0) begin
      burst_left  = burst_left - 1;
      credit_next = 1'b1;
    end
    cipher_credit <= credit_next;
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  int cfg_epoch;

  always @(negedge core_rst_n) begin
    if (!cfg_rst_n)
      both_fall_cycle = core_cycle;
    cut_open         = 1'b0;
    cut_aborted      = 1'b0;
    cut_state        = 1;
    beats_after_fall = 0;
    fall_cycle       = core_cycle;
    settled_from     = NEVER;
    if (host_tvalid && host_accept[host_line] < 0)
      host_offer[host_line] = -1;
    for (int sa = 0; sa < 256; sa++)
      esn_skip[sa] = 1'b1;
  end

  always @(posedge core_rst_n) begin
    if (!cfg_rst_n)
      both_rise_cycle = core_cycle;
    rise_cycle = core_cycle;
    if (cut_state == 1)
      cut_state = 2;
    settled_from = core_cycle + SETTLE_CYCLES;
  end

  // A master on the same reset pin drops its valids at the fall
  always @(negedge cfg_rst_n) begin
    if (!core_rst_n)
      both_fall_cycle = core_cycle;
    axil_awvalid    = 1'b0;
    axil_wvalid     = 1'b0;
    axil_arvalid    = 1'b0;
    okay_watch_b    = 1'b1;
    okay_watch_r    = 1'b1;
    cfg_epoch       = cfg_epoch + 1;
    cfg_fall_edges  = 0;
    shadow_limit    = 0;
    shadow_index    = 0;
    shadow_spi      = 0;
    shadow_salt     = 0;
    shadow_esn_low  = 0;
    shadow_esn_high = 0;
  end

  always @(posedge cfg_rst_n) begin
    if (!core_rst_n)
      both_rise_cycle = core_cycle;
    cfg_rise_edges = 0;
    if (counter_busy_until == NEVER && counter_open)
      counter_busy_until = core_cycle + 2 * RELEASE_EDGE;
    counter_open = 1'b0;
  end

  // Readies and the host's own view of them change only at clock edges
  always @(host_tready)
    if (checks_on && ready_edges_on && $realtime != edge_time)
      report_error($sformatf("host_tready changed to %0b %0.0f ps after a core_clk edge", host_tready,
                             ($realtime - edge_time) * 1000.0));

  always @(axil_awready or axil_wready or axil_arready)
    if (checks_on && ready_edges_on && $realtime != edge_time)
      report_error($sformatf("AXI4-Lite readies changed to aw %0b w %0b ar %0b between clock edges",
                             axil_awready, axil_wready, axil_arready));

  // ==========================================================================
  // AXI4-Lite master and monitor
  // ==========================================================================

  logic write_wait_b;
  logic read_wait_r;
  logic previous_bvalid;
  logic previous_bready;
  logic [1:0] previous_bresp;
  logic previous_rvalid;
  logic previous_rready;
  logic [1:0] previous_rresp;
  logic [31:0] previous_rdata;

  // The slave is in reset from the third cfg_clk edge after a fall through
  // the fourth after the rise
  always @(posedge cfg_clk) begin : axil_monitor
    bit stopped;
    cfg_fall_edges = cfg_fall_edges + 1;
    cfg_rise_edges = cfg_rise_edges + 1;
    stopped = cfg_fall_edges >= STOP_EDGE && (!cfg_rst_n || cfg_rise_edges <= RELEASE_EDGE);
    if (checks_on) begin
      if (stopped && (axil_awready || axil_wready || axil_arready))
        report_error($sformatf("AXI4-Lite ready high (aw %0b w %0b ar %0b) at cfg_clk edge %0d after cfg_rst_n fell, with the slave in reset",
                               axil_awready, axil_wready, axil_arready, cfg_fall_edges));
      if (stopped && (axil_bvalid || axil_rvalid))
        report_error($sformatf("AXI4-Lite response valid (bvalid %0b, rvalid %0b) at cfg_clk edge %0d after cfg_rst_n fell, with the slave in reset",
                               axil_bvalid, axil_rvalid, cfg_fall_edges));
      if (cfg_rst_n && cfg_rise_edges == READY_EDGE && !(axil_awready && axil_wready && axil_arready))
        report_error($sformatf("AXI4-Lite readies (aw %0b w %0b ar %0b) not high at the sixth cfg_clk edge after cfg_rst_n rose",
                               axil_awready, axil_wready, axil_arready));

      // The response registers take OKAY at the third edge after the fall, so
      // the value is sampled from the fourth edge until the next response
      if (cfg_fall_edges > STOP_EDGE) begin
        if (okay_watch_b && !axil_bvalid && axil_bresp != 2'd0)
          report_error($sformatf("axil_bresp is %0d at cfg_clk edge %0d after cfg_rst_n fell, before any response",
                                 axil_bresp, cfg_fall_edges));
        if (okay_watch_r && !axil_rvalid && axil_rresp != 2'd0)
          report_error($sformatf("axil_rresp is %0d at cfg_clk edge %0d after cfg_rst_n fell, before any response",
                                 axil_rresp, cfg_fall_edges));
        if (axil_bvalid || axil_bresp != 2'd0)
          okay_watch_b = 1'b0;
        if (axil_rvalid || axil_rresp != 2'd0)
          okay_watch_r = 1'b0;
      end

      // Responses taken at the first two edges after a fall belong to no access
      if (cfg_rst_n && !stopped && cfg_fall_edges >= STOP_EDGE) begin
        if (axil_bvalid && !write_wait_b)
          report_error("write response without a write waiting for one");
        if (axil_rvalid && !read_wait_r)
          report_error("read response without a read waiting for one");
        if (previous_bvalid && !previous_bready && (!axil_bvalid || axil_bresp != previous_bresp))
          report_error("write response changed before it was accepted");
        if (previous_rvalid && !previous_rready &&
            (!axil_rvalid || axil_rresp != previous_rresp || axil_rdata != previous_rdata))
          report_error("read response changed before it was accepted");
        if (axil_bvalid && axil_bresp != 2'd0 && axil_bresp != 2'd2)
          report_error($sformatf("write response code %0d is neither OKAY nor SLVERR", axil_bresp));
        if (axil_rvalid && axil_rresp != 2'd0 && axil_rresp != 2'd2)
          report_error($sformatf("read response code %0d is neither OKAY nor SLVERR", axil_rresp));
      end
    end
    previous_bvalid = axil_bvalid && cfg_rst_n;
    previous_bready = axil_bready;
    previous_bresp  = axil_bresp;
    previous_rvalid = axil_rvalid && cfg_rst_n;
    previous_rready = axil_rready;
    previous_rresp  = axil_rresp;
    previous_rdata  = axil_rdata;
  end

  // background access
  bit          background_busy;
  bit          background_issued;
  bit          background_read;
  logic [15:0] background_addr;
  logic [31:0] background_data;
  logic [3:0]  background_strb;
  logic [31:0] background_mask;
  int          background_resp_code;
  int          background_flags;
  int          background_tolerance;
  int          background_resp;
  logic [31:0] background_result;
  bit          background_cut;
  longint      background_fall_cycle;
  longint      background_end_cycle;

  // Shadow registers track what software wrote, for the credit and ESN rules
  task automatic note_write_issue(input logic [15:0] addr, input logic [31:0] data,
                                  input logic [3:0] strb);
    case (addr & 16'hFFFC)
      REG_CREDIT_LIMIT: begin
        shadow_limit = merge_strobes(shadow_limit, data, strb);
        if (!credits_loaded) begin
          bench_credits  = bench_credits + longint'(shadow_limit[9:0]);
          credits_loaded = 1'b1;
        end
      end
      REG_SA_INDEX:    shadow_index    = merge_strobes({24'd0, shadow_index}, data, strb)[7:0];
      REG_SA_SPI:      shadow_spi      = merge_strobes(shadow_spi, data, strb);
      REG_SA_SALT:     shadow_salt     = merge_strobes(shadow_salt, data, strb);
      REG_SA_ESN_LOW:  shadow_esn_low  = merge_strobes(shadow_esn_low, data, strb);
      REG_SA_ESN_HIGH: shadow_esn_high = merge_strobes(shadow_esn_high, data, strb);
      REG_SA_COMMAND: begin
        if (data == 32'd1) begin
          if (key_count >= KEYS_MAX)
            finish_run($sformatf("more than %0d key writes in one run", KEYS_MAX));
          else begin
            key_sa[key_count]    = shadow_index;
            key_spi[key_count]   = shadow_spi;
            key_salt[key_count]  = shadow_salt;
            key_issue[key_count] = core_cycle;
            key_done[key_count]  = -1;
            key_count            = key_count + 1;
          end
        end
        if (data == 32'd2) begin
          write_pend[shadow_index]  = 1'b1;
          write_value[shadow_index] = {shadow_esn_high, shadow_esn_low};
          write_issue[shadow_index] = core_cycle;
          write_done[shadow_index]  = -1;
        end
      end
      default: ;
    endcase
  endtask

  // A transfer taken at the first two edges after a fall may be lost, so
  // the master holds its valids low through them and while the pin is low
  task automatic wait_cfg_reset(input int epoch);
    while ((!cfg_rst_n || cfg_fall_edges < 2) && cfg_epoch == epoch) begin
      @(posedge cfg_clk);
      #0.001;
    end
  endtask

  // A task waiting on an edge resumes before the design's flops of that edge
  // are evaluated, so the master samples at the edge and drives 1 ps after it.
  // Address and data are changed once taken, so a slave that samples them
  // again while its response is pending gives a wrong or unstable response.
  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int flags, output int resp);
    int   epoch;
    int   waited;
    bit   address_done;
    bit   data_done;
    bit   address_taken;
    bit   data_taken;
    bit   response_taken;
    logic [1:0] response;
    logic [7:0] sa;
    int   key_entry;
    bit   command;
    bit   counter;
    epoch        = cfg_epoch;
    address_done = 1'b0;
    data_done    = 1'b0;
    waited       = 0;
    resp         = RESP_DROPPED;
    @(posedge cfg_clk);
    #0.001;
    wait_cfg_reset(epoch);
    if (cfg_epoch != epoch)
      return;
    axil_awaddr  = addr;
    axil_wdata   = data;
    axil_wstrb   = strb;
    axil_awvalid = (flags & AXI_W_FIRST) == 0;
    axil_wvalid  = (flags & AXI_AW_FIRST) == 0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      address_taken = axil_awvalid && axil_awready;
      data_taken    = axil_wvalid && axil_wready;
      #0.001;
      if (cfg_epoch != epoch) begin
        axil_awvalid = 1'b0;
        axil_wvalid  = 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1'b1;
        axil_awvalid = 1'b0;
        axil_awaddr  = ~addr;
      end
      if (data_taken) begin
        data_done   = 1'b1;
        axil_wvalid = 1'b0;
        axil_wdata  = ~data;
        axil_wstrb  = ~strb;
      end
      if (address_done && !data_done)
        axil_wvalid = 1'b1;
      if (data_done && !address_done)
        axil_awvalid = 1'b1;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        finish_run($sformatf("write to %04h not accepted within %0d cfg_clk cycles", addr, AXI_TIMEOUT));
        return;
      end
    end

    // response
    sa        = shadow_index;
    key_entry = key_count;
    command   = (addr & 16'hFFFC) == REG_SA_COMMAND && strb[0] && data >= 1 && data <= 4;
    counter   = command && (data == 32'd2 || data == 32'd4);
    if (command)
      command_taken = core_cycle;
    if (counter) begin
      counter_open       = 1'b1;
      counter_busy_until = NEVER;
    end
    note_write_issue(addr, data, strb);
    if ((flags & AXI_BACKGROUND) != 0)
      background_issued = 1'b1;
    write_wait_b = 1'b1;
    repeat ((flags >> 1) & 7) begin
      @(posedge cfg_clk);
      if (command && axil_bvalid)
        note_command_time(data, command_taken);
      command = command && !axil_bvalid;
      #0.001;
      if (cfg_epoch != epoch) begin
        write_wait_b = 1'b0;
        return;
      end
    end
    axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      response_taken = axil_bvalid && axil_bready;
      response       = axil_bresp;
      if (command && axil_bvalid)
        note_command_time(data, command_taken);
      command = command && !axil_bvalid;
      #0.001;
      if (cfg_epoch != epoch) begin
        axil_bready  = 1'b0;
        write_wait_b = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        finish_run($sformatf("no write response from %04h within %0d cfg_clk cycles", addr, AXI_TIMEOUT));
        return;
      end
    end while (!response_taken);
    resp = int'(response);
    axil_bready  = 1'b0;
    write_wait_b = 1'b0;
    if (counter) begin
      counter_open       = 1'b0;
      counter_busy_until = core_cycle;
    end
    if ((addr & 16'hFFFC) == REG_SA_COMMAND && data == 32'd2 && resp == RESP_OKAY && write_pend[sa])
      write_done[sa] = core_cycle;
    if ((addr & 16'hFFFC) == REG_SA_COMMAND && data == 32'd1 && resp == RESP_OKAY && key_entry < key_count)
      key_done[key_entry] = core_cycle;
  endtask

  task automatic axil_read(input logic [15:0] addr, input int flags, output int resp,
                           output logic [31:0] value);
    int          epoch;
    int          waited;
    bit          taken;
    logic [1:0]  response;
    logic [31:0] data;
    epoch  = cfg_epoch;
    waited = 0;
    resp   = RESP_DROPPED;
    value  = 0;
    @(posedge cfg_clk);
    #0.001;
    wait_cfg_reset(epoch);
    if (cfg_epoch != epoch)
      return;
    axil_araddr  = addr;
    axil_arvalid = 1'b1;
    do begin
      @(posedge cfg_clk);
      taken = axil_arvalid && axil_arready;
      #0.001;
      if (cfg_epoch != epoch) begin
        axil_arvalid = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        finish_run($sformatf("read of %04h not accepted within %0d cfg_clk cycles", addr, AXI_TIMEOUT));
        return;
      end
    end while (!taken);
    axil_arvalid = 1'b0;
    axil_araddr  = addr[15:2] == 14'd0 ? REG_UNMAPPED : REG_ID;
    read_wait_r  = 1'b1;
    if ((flags & AXI_BACKGROUND) != 0)
      background_issued = 1'b1;

    // response
    repeat ((flags >> 1) & 7) begin
      @(posedge cfg_clk);
      #0.001;
      if (cfg_epoch != epoch) begin
        read_wait_r = 1'b0;
        return;
      end
    end
    axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      taken    = axil_rvalid && axil_rready;
      response = axil_rresp;
      data     = axil_rdata;
      #0.001;
      if (cfg_epoch != epoch) begin
        axil_rready = 1'b0;
        read_wait_r = 1'b0;
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) begin
        finish_run($sformatf("no read response from %04h within %0d cfg_clk cycles", addr, AXI_TIMEOUT));
        return;
      end
    end while (!taken);
    resp  = int'(response);
    value = data;
    axil_rready = 1'b0;
    read_wait_r = 1'b0;
  endtask

  function automatic bit response_matches(input int code, input int resp);
    case (code)
      RESP_OKAY:           return resp == RESP_OKAY;
      RESP_SLVERR:         return resp == RESP_SLVERR;
      RESP_DROPPED:        return resp == RESP_DROPPED;
      RESP_OKAY_OR_SLVERR: return resp == RESP_OKAY || resp == RESP_SLVERR;
      RESP_OKAY_OR_DROP:   return resp == RESP_OKAY || resp == RESP_DROPPED;
      default:             return 1'b1;
    endcase
  endfunction

  function automatic string response_name(input int resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      RESP_SLVERR:  return "SLVERR";
      RESP_DROPPED: return "no response";
      default:      return $sformatf("code %0d", resp);
    endcase
  endfunction

  task automatic check_write(input logic [15:0] addr, input logic [31:0] data, input int code,
                             input int resp);
    if (!response_matches(code, resp))
      report_error($sformatf("write %08h to %04h ended with %0s, expected %0s", data, addr,
                             response_name(resp), response_name(code)));
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input int code, input int tolerance, input int resp, input logic [31:0] value);
    logic [31:0] seen;
    logic [31:0] wanted;
    if (!response_matches(code, resp))
      report_error($sformatf("read of %04h ended with %0s, expected %0s", addr, response_name(resp),
                             response_name(code)));
    else if (resp == RESP_OKAY) begin
      seen   = value & mask;
      wanted = expected & mask;
      if (seen < wanted || seen > wanted + tolerance)
        report_error($sformatf("read of %04h gave %08h, expected %08h%0s (mask %08h)", addr, value, expected,
                               tolerance > 0 ? $sformatf(" up to +%0d", tolerance) : "", mask));
    end
  endtask

  task automatic note_command_time(input logic [31:0] command, input longint taken);
    longint cycles;
    if (!command_timing)
      return;
    cycles = core_cycle - taken;
    if ((command == 32'd1 || command == 32'd3) && cycles > worst_key_command)
      worst_key_command = cycles;
    if ((command == 32'd2 || command == 32'd4) && cycles > worst_counter_command)
      worst_counter_command = cycles;
  endtask

  task automatic start_background();
    background_busy   = 1'b1;
    background_issued = 1'b0;
    fork
      begin
        if (background_read)
          axil_read(background_addr, background_flags, background_resp, background_result);
        else
          axil_write(background_addr, background_data, background_strb, background_flags, background_resp);
        background_end_cycle = core_cycle;
        background_busy = 1'b0;
      end
    join_none
  endtask

  // ==========================================================================
  // Operation helpers
  // ==========================================================================

  task automatic next_edge();
    @(posedge core_clk);
    #0.001;
  endtask

  task automatic delay_to(input real target);
    if (target <= $realtime)
      report_error("reset edge asked for a time already past");
    else
      #(target - $realtime);
  endtask

  function automatic bit receiver_settled();
    return (policy == POLICY_STARVED || ring_count == 0) &&
           core_cycle - last_beat_cycle >= longint'(QUIET_CYCLES) &&
           core_cycle - last_credit_cycle >= 4 && !cipher_credit;
  endfunction

  task automatic show_state(input string what);
    $display("ERROR [%0s] %0s: segment %0d beat %0d of %0d expected, host line %0d left %0d, occupancy %0d, credits %0d, cut state %0d",
             group_name, what, segment_index, beat_index, segment_total, host_line, host_left, occupancy,
             bench_credits, cut_state);
  endtask

  task automatic wait_quiet(input int expected, input int timeout);
    int waited;
    waited = 0;
    forever begin
      if (cut_state == 2 && beat_index == 0 && core_rst_n && core_cycle > fall_cycle + STOP_EDGE) begin
        cut_state     = 0;
        segment_index = cut_resume;
      end
      if (host_idle() && segment_index >= expected && beat_index == 0 && receiver_settled())
        break;
      next_edge();
      waited = waited + 1;
      if (waited > timeout) begin
        show_state("traffic did not finish");

        // Segments that never leave are reported, and the run goes on from the next group
        if (host_idle() && receiver_settled() && cut_state != 1) begin
          report_error($sformatf("segments %0d to %0d never left (%0d cycles after the host went idle)",
                                 segment_index, expected - 1, timeout));
          cut_state     = 0;
          beat_index    = 0;
          segment_index = expected;
          break;
        end
        finish_run($sformatf("no quiet port within %0d cycles", timeout));
        return;
      end
    end
    if (segment_index != expected)
      report_error($sformatf("checker at segment %0d, expected %0d", segment_index, expected));
    for (int sa = 0; sa < 256; sa++)
      if (read_pend[sa]) begin
        if (esn_next[sa] != read_value[sa])
          report_error($sformatf("counter read of SA %0d returned %016h, which no segment used (next %016h)",
                                 sa, read_value[sa], esn_next[sa]));
        read_pend[sa] = 1'b0;
      end
  endtask

  task automatic check_credits(input logic [31:0] expected, input int timeout);
    int          waited;
    int          resp;
    int          free_space;
    logic [31:0] value;
    waited = 0;
    while (!receiver_settled()) begin
      next_edge();
      waited = waited + 1;
      if (waited > timeout) begin
        show_state("credits did not settle");
        finish_run("receiver did not settle");
        return;
      end
    end
    axil_read(REG_CREDIT_COUNT, 0, resp, value);
    if (resp != RESP_OKAY)
      report_error($sformatf("CREDIT_COUNT read ended with %0s", response_name(resp)));
    else begin
      if (value[9:0] != bench_credits[9:0] || value[31:10] != 0)
        report_error($sformatf("CREDIT_COUNT %0d, but credits returned minus beats sent is %0d", value,
                               bench_credits));
      if (expected != 32'hFFFFFFFF && value != expected)
        report_error($sformatf("CREDIT_COUNT %0d, expected %0d", value, expected));
      free_space = capacity - occupancy;
      if (longint'(free_space) != bench_credits)
        report_error($sformatf("credit count %0d differs from the receiver's free space %0d", bench_credits,
                               capacity - occupancy));
    end
  endtask

  // Resets closer than the pins' limits act either as a reset of both or as
  // two resets alone. The credits loaded flag tells which, and the rest of
  // the outcome must then agree with it.
  task automatic decide_reset_outcome(input int timeout);
    int          waited;
    int          resp;
    logic [31:0] status;
    logic [31:0] count;
    waited = 0;
    while (!receiver_settled()) begin
      next_edge();
      waited = waited + 1;
      if (waited > timeout) begin
        finish_run("receiver did not settle");
        return;
      end
    end
    axil_read(REG_STATUS, 0, resp, status);
    if (resp != RESP_OKAY)
      report_error($sformatf("STATUS read ended with %0s", response_name(resp)));
    axil_read(REG_CREDIT_COUNT, 0, resp, count);
    if (resp != RESP_OKAY)
      report_error($sformatf("CREDIT_COUNT read ended with %0s", response_name(resp)));
    outcome_both = !status[0];
    $display("NOTE cycle %0d: the resets acted as %0s", core_cycle,
             outcome_both ? "one reset of both domains" : "two resets alone");
    if (outcome_both) begin
      if (count != 0)
        report_error($sformatf("credits not loaded after a reset of both, but CREDIT_COUNT is %0d", count));
      credits_loaded = 1'b0;
    end else begin
      if (longint'(count) != longint'(capacity - occupancy))
        report_error($sformatf("CREDIT_COUNT %0d after two resets alone, but the receiver has %0d free entries",
                               count, capacity - occupancy));
      credits_loaded = 1'b1;
    end
    bench_credits = longint'(count);
  endtask

  // Credits returned without beats are counted only from the fifth edge
  // after a reset of both, and the receiver is then taken to hold that space
  task automatic check_burst(input int timeout);
    int          waited;
    int          resp;
    logic [31:0] count;
    waited = 0;
    while (burst_left > 0 || !receiver_settled()) begin
      next_edge();
      waited = waited + 1;
      if (waited > timeout) begin
        finish_run("credit burst did not end");
        return;
      end
    end
    axil_read(REG_CREDIT_COUNT, 0, resp, count);
    if (resp != RESP_OKAY)
      report_error($sformatf("CREDIT_COUNT read ended with %0s", response_name(resp)));
    else if (longint'(count) != bench_credits)
      report_error($sformatf("CREDIT_COUNT %0d after credits returned across a reset of both, expected %0d",
                             count, bench_credits));
    capacity = occupancy + int'(bench_credits);
  endtask

  task automatic check_reset_abort();
    if (outcome_both && cut_aborted)
      report_error("abort beat after a reset of both domains");
    if (!outcome_both && cut_open && !cut_aborted)
      report_error("segment cut by two resets alone was not closed by an abort beat");
  endtask

  task automatic read_esn(input int sa, input bit in_flight);
    int          resp;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] value;
    logic [63:0] floor_value;
    logic [63:0] step;
    bit          found;
    axil_write(REG_SA_INDEX, sa, 4'hF, 0, resp);
    check_write(REG_SA_INDEX, sa, RESP_OKAY, resp);
    floor_value     = esn_next[sa];
    read_watch      = in_flight;
    read_watch_sa   = sa;
    read_seen_count = 0;
    axil_write(REG_SA_COMMAND, 32'd4, 4'hF, 0, resp);
    check_write(REG_SA_COMMAND, 32'd4, RESP_OKAY, resp);
    read_done[sa] = core_cycle;
    axil_read(REG_SA_ESN_LOW, 0, resp, low);
    check_read(REG_SA_ESN_LOW, 0, 0, RESP_OKAY, 0, resp, low);
    axil_read(REG_SA_ESN_HIGH, 0, resp, high);
    check_read(REG_SA_ESN_HIGH, 0, 0, RESP_OKAY, 0, resp, high);
    value      = {high, low};
    read_watch = 1'b0;

    // Segments that left since the command are checked here, later ones by track_esn
    if (in_flight) begin
      if (longint'(value - floor_value) < 0)
        report_error($sformatf("counter read of SA %0d during traffic gave %016h, below %016h already used",
                               sa, value, floor_value));
      found = 1'b0;
      for (int index = 0; index < read_seen_count; index++) begin
        if (read_seen_esn[index] == value)
          found = 1'b1;
        if (read_seen_payload[index] >= read_done[sa] && longint'(read_seen_esn[index] - value) < 0)
          report_error($sformatf("segment of SA %0d with ESN %016h took its first payload byte after the counter read of %016h",
                                 sa, read_seen_esn[index], value));
      end
      if (!found) begin
        for (int index = 0; index < read_seen_count; index++)
          if (longint'(read_seen_esn[index] - value) > 0)
            report_error($sformatf("counter read of SA %0d returned %016h, which the segments skipped", sa,
                                   value));
        read_pend[sa]  = 1'b1;
        read_value[sa] = value;
      end
    end else if (write_pend[sa] && write_done[sa] >= 0) begin
      if (value != write_value[sa])
        report_error($sformatf("counter read of SA %0d gave %016h, expected the written %016h", sa, value,
                               write_value[sa]));
    end else if (!esn_known[sa]) begin
      report_error($sformatf("counter read of SA %0d before any ESN of it is known", sa));
    end else if (esn_skip[sa]) begin
      step = value - esn_next[sa];
      if (step > 64)
        report_error($sformatf("counter read of SA %0d after a core reset gave %016h, expected %016h to %016h",
                               sa, value, esn_next[sa], esn_next[sa] + 64));
      esn_next[sa] = value;
      esn_skip[sa] = 1'b0;
    end else if (value != esn_next[sa]) begin
      report_error($sformatf("counter read of SA %0d gave %016h, expected %016h from the segments sent", sa,
                             value, esn_next[sa]));
    end
  endtask

  // ==========================================================================
  // Operation interpreter
  // ==========================================================================

  initial begin : interpreter
    logic [255:0] operation;
    logic [31:0]  word [8];
    string        path;
    string        name;
    int           pc;
    int           waited;
    int           resp;
    logic [31:0]  value;
    real          target;
    int           periods;
    int           offset_ps;

    // bench state
    core_rst_n   = 1'b0;
    cfg_rst_n    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 8'd0;
    host_tvalid  = 1'b0;
    host_tdata   = '0;
    host_tkeep   = '0;
    host_tlast   = 1'b0;
    host_tuser_sa          = '0;
    host_tuser_mss         = '0;
    host_tuser_hdr_len     = '0;
    host_tuser_payload_len = '0;
    cipher_credit = 1'b0;
    axil_awvalid  = 1'b0;
    axil_awaddr   = '0;
    axil_awprot   = 3'b010;
    axil_wvalid   = 1'b0;
    axil_wdata    = '0;
    axil_wstrb    = '0;
    axil_bready   = 1'b0;
    axil_arvalid  = 1'b0;
    axil_araddr   = '0;
    axil_arprot   = 3'b010;
    axil_rready   = 1'b0;
    write_wait_b  = 1'b0;
    read_wait_r   = 1'b0;
    errors = 0;
    group_errors = 0;
    group_segments = 0;
    group_worst_latency = -1;
    group_name = "";
    checks_on = 1'b0;
    finishing = 1'b0;
    watchdog_cycles = 0;
    segment_total = 0;
    queue_head = 0;
    queue_tail = 0;
    host_line = 0;
    host_left = 0;
    host_active = 1'b0;
    host_first = 1'b0;
    host_side = 0;
    host_len = 0;
    host_decoy = 1'b0;
    host_gap_percent = 0;
    host_random = 32'h2545F491;
    decoy_random = 32'h6A09E667;
    decoy_side = 0;
    decoy_len = 0;
    first_beat_taken = 1'b0;
    host_ready_seen = 1'b0;
    fall_cycle = 0;
    cfg_fall_edges = 1000;
    settled_from = NEVER;
    ready_edges_on = 1'b0;
    capacity = 0;
    occupancy = 0;
    policy = POLICY_ONCE;
    policy_delay = 0;
    policy_spread = 0;
    trickle_wait = 0;
    ring_head = 0;
    ring_count = 0;
    credit_random = 32'h9E3779B9;
    bench_credits = 0;
    credits_loaded = 1'b0;
    last_beat_cycle = 0;
    last_credit_cycle = 0;
    segment_index = 0;
    beat_index = 0;
    cut_state = 0;
    cut_resume = 0;
    cut_optional = 1'b0;
    beats_after_fall = 0;
    cut_open = 1'b0;
    cut_aborted = 1'b0;
    outcome_both = 1'b0;
    segment_first_cycle = 0;
    segment_end_cycle = 0;
    segment_esn_hi = 0;
    segment_salt = 0;
    idle_reported = -1;
    key_count = 0;
    worst_latency = -1;
    abort_beats = 0;
    wrong_bytes = 0;
    wrong_shown = "";
    measure_on = 1'b0;
    measure_line = 0;
    measure_segment = 0;
    large_send_cycles = -1;
    shadow_limit = 0;
    shadow_index = 0;
    shadow_spi = 0;
    shadow_salt = 0;
    shadow_esn_low = 0;
    shadow_esn_high = 0;
    cfg_epoch = 0;
    cfg_rise_edges = 1000;
    rise_cycle = -1000;
    both_fall_cycle = 0;
    both_rise_cycle = -1000;
    burst_left = 0;
    okay_watch_b = 1'b0;
    okay_watch_r = 1'b0;
    counter_open = 1'b0;
    counter_busy_until = -1;
    command_timing = 1'b0;
    command_taken = 0;
    worst_key_command = -1;
    worst_counter_command = -1;
    previous_bvalid = 1'b0;
    previous_bready = 1'b0;
    previous_bresp = 2'd0;
    previous_rvalid = 1'b0;
    previous_rready = 1'b0;
    previous_rresp = 2'd0;
    previous_rdata = 0;
    background_busy = 1'b0;
    background_issued = 1'b0;
    background_read = 1'b0;
    background_resp = 0;
    background_result = 0;
    background_cut = 1'b0;
    read_watch = 1'b0;
    read_watch_sa = 0;
    read_seen_count = 0;
    for (int sa = 0; sa < 256; sa++) begin
      esn_known[sa]   = 1'b0;
      esn_next[sa]    = 0;
      esn_skip[sa]    = 1'b0;
      write_pend[sa]  = 1'b0;
      write_value[sa] = 0;
      write_issue[sa] = 0;
      write_done[sa]  = -1;
      read_pend[sa]   = 1'b0;
      read_value[sa]  = 0;
      read_done[sa]   = 0;
    end
    for (int line = 0; line < HOST_MAX; line++) begin
      host_accept[line] = -1;
      host_offer[line]  = -1;
    end

    // case files
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {"tests/cases/", test_name, "/"};
    $readmemh({path, "ops.hex"}, ops_mem);
    $readmemh({path, "host.hex"}, host_mem);
    $readmemh({path, "expect.hex"}, expect_mem);
    $readmemh({path, "segs.hex"}, segs_mem);
    if (ops_mem[0][255:224] != OP_RUN) begin
      $display("ERROR case files of test %0s missing or unreadable under %0s", test_name, path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("NOTE test %0s, core_clk period %0.3f ns", test_name, period_ns);

    // Outputs are judged only after the reset has acted
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;
    #0.001;

    for (pc = 0; pc < OPS_MAX; pc++) begin
      if (finishing)
        break;
      operation = ops_mem[pc];
      for (int index = 0; index < 8; index++)
        word[index] = operation[255 - 32*index -: 32];
      case (int'(word[0]))

        OP_RUN: begin
          watchdog_cycles = longint'(word[1]);
          segment_total   = int'(word[2]);
        end

        OP_GROUP: begin
          close_group();
          name = "";
          for (int index = 0; index < 28; index++) begin
            value = word[1 + index / 4];
            value = value >> (24 - 8 * (index % 4));
            if (value[7:0] != 0)
              name = $sformatf("%0s%c", name, value[7:0]);
          end
          group_name = name;
        end

        OP_END: begin
          wait_quiet(int'(word[1]), int'(word[2]));
          if (background_busy)
            report_error("background access still open at the end of the run");
          if (segment_index != segment_total)
            report_error($sformatf("%0d of %0d expected segments seen", segment_index, segment_total));
          finish_run("");
        end

        OP_CORE_FALL: begin
          cut_resume   = int'(word[2]);
          cut_optional = word[4][0];
          periods    = int'(word[3]);
          offset_ps  = int'(word[1]);
          target     = edge_time + $itor(periods) * period_ns + $itor(offset_ps) / 1000.0;
          delay_to(target);
          core_rst_n     = 1'b0;
          background_cut = background_busy && !(background_read ? axil_rvalid : axil_bvalid);
          background_fall_cycle = core_cycle;
          #0.002;
        end

        OP_CORE_RISE: begin
          if (word[2] != 2) begin
            do @(posedge core_clk); while (int'(core_cycle % 2) != int'(word[2]));
          end
          offset_ps = int'(word[1]);
          target    = edge_time + $itor(offset_ps) / 1000.0;
          delay_to(target);
          core_rst_n = 1'b1;
          #0.002;
        end

        OP_CFG_FALL: begin
          periods   = int'(word[2]);
          offset_ps = int'(word[1]);
          target    = edge_time + $itor(periods) * period_ns + $itor(offset_ps) / 1000.0;
          delay_to(target);
          cfg_rst_n = 1'b0;
          #0.002;
        end

        OP_CFG_RISE: begin
          offset_ps = int'(word[1]);
          target    = edge_time + $itor(offset_ps) / 1000.0;
          delay_to(target);
          cfg_rst_n = 1'b1;
          #0.002;
        end

        OP_SEND: begin
          queue_first[queue_tail % SEND_QUEUE] = int'(word[1]);
          queue_beats[queue_tail % SEND_QUEUE] = int'(word[2]);
          queue_side[queue_tail % SEND_QUEUE]  = word[3];
          queue_len[queue_tail % SEND_QUEUE]   = word[4];
          queue_decoy[queue_tail % SEND_QUEUE] = word[5][0];
          queue_tail = queue_tail + 1;
        end

        OP_WAIT_HOST_IDLE: begin
          waited = 0;
          while (!host_idle()) begin
            next_edge();
            waited = waited + 1;
            if (waited > int'(word[1])) begin
              show_state("host stream stalled");
              finish_run($sformatf("host beats not accepted within %0d cycles", word[1]));
            end
          end
        end

        OP_WAIT_QUIET:
          wait_quiet(int'(word[1]), int'(word[2]));

        OP_WAIT_CYCLES:
          repeat (int'(word[1])) next_edge();

        OP_WAIT_SEG_BEAT: begin
          waited = 0;
          while (!(segment_index > int'(word[1]) ||
                   (segment_index == int'(word[1]) && beat_index > int'(word[2])))) begin
            next_edge();
            waited = waited + 1;
            if (waited > int'(word[3])) begin
              show_state($sformatf("segment %0d beat %0d never left", word[1], word[2]));
              finish_run("segment wait timed out");
            end
          end
        end

        OP_WAIT_HOST_BEAT: begin
          waited = 0;
          while (host_accept[int'(word[1])] < 0) begin
            next_edge();
            waited = waited + 1;
            if (waited > int'(word[2])) begin
              show_state($sformatf("host line %0d never accepted", word[1]));
              finish_run("host beat wait timed out");
            end
          end
        end

        OP_AXI_WRITE: begin
          if ((word[5] & AXI_BACKGROUND) != 0) begin
            background_read      = 1'b0;
            background_addr      = word[1][15:0];
            background_data      = word[2];
            background_strb      = word[3][3:0];
            background_resp_code = int'(word[4]);
            background_flags     = int'(word[5]);
            start_background();
          end else begin
            axil_write(word[1][15:0], word[2], word[3][3:0], int'(word[5]), resp);
            check_write(word[1][15:0], word[2], int'(word[4]), resp);
          end
        end

        OP_AXI_READ: begin
          if ((word[5] & AXI_BACKGROUND) != 0) begin
            background_read      = 1'b1;
            background_addr      = word[1][15:0];
            background_data      = word[2];
            background_mask      = word[3];
            background_resp_code = int'(word[4]);
            background_flags     = int'(word[5]);
            background_tolerance = int'(word[6]);
            start_background();
          end else begin
            axil_read(word[1][15:0], int'(word[5]), resp, value);
            check_read(word[1][15:0], word[2], word[3], int'(word[4]), int'(word[6]), resp, value);
          end
        end

        OP_AXI_JOIN: begin
          waited = 0;
          while (background_busy) begin
            next_edge();
            waited = waited + 1;
            if (waited > int'(word[1]))
              finish_run("background access did not end");
          end
          if (background_read)
            check_read(background_addr, background_data, background_mask, background_resp_code,
                       background_tolerance, background_resp, background_result);
          else if (background_resp_code == RESP_SLVERR_IF_CUT) begin
            $display("NOTE cycle %0d: SA command %0d %0s the core reset", core_cycle, background_data,
                     background_cut ? "cut by" : "answered before");
            // A command still in progress up to four cycles after the fall may end either way
            if (background_cut && background_end_cycle - background_fall_cycle <= 4 && background_resp == RESP_OKAY)
              $display("NOTE cycle %0d: SA command %0d completed within four cycles of the reset", core_cycle,
                       background_data);
            else
              check_write(background_addr, background_data, background_cut ? RESP_SLVERR : RESP_OKAY,
                          background_resp);
          end else
            check_write(background_addr, background_data, background_resp_code, background_resp);
        end

        OP_WAIT_AXI_ISSUE: begin
          waited = 0;
          while (!background_issued) begin
            next_edge();
            waited = waited + 1;
            if (waited > int'(word[1]))
              finish_run("background access was never accepted");
          end
          if (!background_busy)
            report_error("background access ended before the reset it was meant to meet");
        end

        OP_CREDIT_POLICY: begin
          policy        = int'(word[1]);
          policy_delay  = longint'(word[2]);
          policy_spread = longint'(word[3]);
          trickle_wait  = 0;
        end

        OP_CAPACITY:
          capacity = int'(word[1]);

        OP_CHECK_CREDITS:
          check_credits(word[1], int'(word[2]));

        OP_MEASURE: begin
          measure_on      = 1'b1;
          measure_line    = int'(word[1]);
          measure_segment = int'(word[2]);
        end

        OP_FIGURES: begin
          $display("FIGURE large_send_cycles %0d", large_send_cycles);
          $display("FIGURE header_latency_cycles %0d", worst_latency);
          if (large_send_cycles < 0)
            report_error("large send was not measured");
          else if (large_send_cycles > longint'(LARGE_SEND_BOUND))
            report_error($sformatf("large send took %0d cycles, bound %0d", large_send_cycles,
                                   LARGE_SEND_BOUND));
          if (worst_latency < 0)
            report_error("no header latency was measured");
          else if (worst_latency > LATENCY_BOUND)
            report_error($sformatf("worst header latency %0d cycles, bound %0d", worst_latency,
                                   LATENCY_BOUND));
        end

        OP_HOST_GAPS:
          host_gap_percent = int'(word[1]);

        OP_READ_ESN:
          read_esn(int'(word[1]), word[2] != 0);

        OP_WAIT_HOST_READY: begin
          waited = 0;
          do begin
            next_edge();
            waited = waited + 1;
            if (waited > int'(word[1]))
              finish_run("host_tready did not rise");
          end while (!host_tready);
        end

        OP_READY_EDGES:
          ready_edges_on = word[1][0];

        OP_COMMAND_TIMES: begin
          if (word[1] == 0) begin
            command_timing        = 1'b1;
            worst_key_command     = -1;
            worst_counter_command = -1;
          end else begin
            command_timing = 1'b0;
            $display("NOTE sa_command_cycles key %0d counter %0d", worst_key_command, worst_counter_command);
            if (worst_key_command < 0 || worst_counter_command < 0)
              report_error("SA command times were not measured");
          end
        end

        OP_CREDIT_BURST: begin
          if (word[1] != 0)
            burst_left = int'(word[1]);
          else
            check_burst(int'(word[2]));
        end

        OP_RESET_OUTCOME: begin
          if (word[1] == 0)
            decide_reset_outcome(int'(word[2]));
          else
            check_reset_abort();
        end

        default:
          finish_run($sformatf("unknown operation %08h at line %0d of ops.hex", word[0], pc + 1));
      endcase
    end
    finish_run("ops.hex has no end operation");
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles)
      finish_run($sformatf("watchdog: run did not end within %0d cycles", watchdog_cycles));
  end

endmodule
