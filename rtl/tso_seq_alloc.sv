// ----------------------------------------------------------------------------
// tso_seq_alloc.sv
// SA key table and sequence number allocator
// ----------------------------------------------------------------------------

module tso_seq_alloc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  input  logic        alloc_request,
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_sa,
  output logic        alloc_grant,
  output logic        alloc_done,
  output logic [63:0] alloc_esn,
  output logic [31:0] alloc_spi,
  output logic [31:0] alloc_salt,
  output logic        key_written,
  output logic        counter_waiting,

  input  logic        sa_req_toggle,
  input  logic [2:0]  sa_req_command,
  input  logic [7:0]  sa_req_index,
  input  logic [31:0] sa_req_spi,
  input  logic [31:0] sa_req_salt,
  input  logic [63:0] sa_req_esn,
  output logic        sa_ack_toggle,
  output logic [31:0] sa_ack_spi,
  output logic [31:0] sa_ack_salt,
  output logic [63:0] sa_ack_esn
);

  localparam logic [2:0] WRITE_KEY     = 3'd1;
  localparam logic [2:0] WRITE_COUNTER = 3'd2;
  localparam logic [2:0] READ_KEY      = 3'd3;
  localparam logic [2:0] READ_COUNTER  = 3'd4;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // Operations on the counter table are at least two cycles apart. The
  // write-back then always finds a free macro cycle before the next operation
  // replaces the forwarding register, and the forwarding register covers the
  // one older operation whose write may still be pending. Key commands use
  // neither, so they take any cycle without a segment and hold nothing off.
  // A counter command also gives way to a segment's request in the same
  // cycle, so that the grant always follows the request directly and a
  // launch never waits for it.
  logic        issued_last;
  logic        command_busy;
  logic        command_pending;
  logic        command_counter;
  logic        issue_segment;
  logic        issue_command;
  logic        issue_any;
  logic [7:0]  issue_sa;
  logic        command_write_key;
  logic        command_write_counter;
  logic        command_read_key;
  logic        command_read_counter;

  // The two sides clear their toggles at different edges when the
  // configuration domain is reset, so no command is taken during that reset.
  assign command_pending = (sa_req_toggle != sa_ack_toggle) & !command_busy & cfg_rst_n;

  assign issue_segment = rst_n & !issued_last & alloc_valid;
  assign issue_command = rst_n & !((issued_last | alloc_request) & command_counter) & !alloc_valid & command_pending;
  assign issue_any     = issue_segment | issue_command;
  assign issue_sa      = alloc_valid ? alloc_sa : sa_req_index;
  assign alloc_grant   = issue_segment;

  assign command_write_key     = sa_req_command == WRITE_KEY;
  assign command_write_counter = sa_req_command == WRITE_COUNTER;
  assign command_read_key      = sa_req_command == READ_KEY;
  assign command_read_counter  = sa_req_command == READ_COUNTER;
  assign command_counter       = command_write_counter | command_read_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_last <= 1'b0;
    end else begin
      issued_last <= issue_segment | (issue_command & command_counter);
    end
  end

  // Back-to-back segments can keep the counter table busy for a whole send.
  // A waiting counter command therefore makes the host input hold the beats
  // that end a segment, and the free cycle that it needs follows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_waiting <= 1'b0;
    end else begin
      counter_waiting <= command_pending & command_counter & !issue_command;
    end
  end

  // --------------------------------------------------------------------------
  // Operation pipeline
  // --------------------------------------------------------------------------

  // Table effects follow the core reset only. The acknowledge path is also
  // cleared by a configuration reset, so a command taken before that reset
  // still completes but never answers.
  logic        stage1_valid;
  logic        stage1_segment;
  logic        stage1_set_counter;
  logic        stage1_read_counter;
  logic        stage1_write_key;
  logic        stage1_ack;
  logic [7:0]  stage1_sa;
  logic        stage2_valid;
  logic        stage2_segment;
  logic        stage2_set_counter;
  logic        stage2_read_counter;
  logic        stage2_ack;
  logic [7:0]  stage2_sa;
  logic [63:0] command_esn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_any;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n) begin
      command_busy <= 1'b0;
      stage1_ack   <= 1'b0;
      stage2_ack   <= 1'b0;
    end else begin
      command_busy <= issue_command | (command_busy & !stage2_ack);
      stage1_ack   <= issue_command;
      stage2_ack   <= stage1_ack;
    end
  end

  always_ff @(posedge clk) begin
    stage1_segment      <= issue_segment;
    stage1_set_counter  <= issue_command & command_write_counter;
    stage1_read_counter <= issue_command & command_read_counter;
    stage1_write_key    <= issue_command & command_write_key;
    stage1_sa           <= issue_sa;
    stage2_segment      <= stage1_segment;
    stage2_set_counter  <= stage1_set_counter;
    stage2_read_counter <= stage1_read_counter;
    stage2_sa           <= stage1_sa;
  end

  // Held from issue, so a configuration reset cannot change a taken command
  always_ff @(posedge clk) begin
    if (issue_command) begin
      command_esn <= sa_req_esn;
    end
  end

  // --------------------------------------------------------------------------
  // Key table
  // --------------------------------------------------------------------------

  logic        key_enable;
  logic        key_write;
  logic [63:0] key_read_data;
  logic [63:0] key_q;

  assign key_enable = issue_segment | (issue_command & (command_write_key | command_read_key));
  assign key_write  = issue_command & command_write_key;

  tso_sram_256x64 u_key_table (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write),
    .address    (issue_sa),
    .write_data ({sa_req_spi, sa_req_salt}),
    .read_data  (key_read_data)
  );

  always_ff @(posedge clk) begin
    key_q <= key_read_data;
  end

  // --------------------------------------------------------------------------
  // Counter table
  // --------------------------------------------------------------------------

  logic        counter_read;
  logic        counter_write;
  logic        counter_enable;
  logic [63:0] counter_read_data;
  logic [63:0] counter_q;
  logic        forward_valid;
  logic        forward_dirty;
  logic [7:0]  forward_sa;
  logic [63:0] forward_esn;
  logic        forward_match;
  logic [63:0] current_esn;
  logic [63:0] current_next;
  logic        forward_load;

  assign counter_read   = issue_segment | (issue_command & command_read_counter);
  assign counter_write  = forward_dirty & !counter_read;
  assign counter_enable = counter_read | counter_write;

  tso_sram_256x64 u_counter_table (
    .clk        (clk),
    .enable     (counter_enable),
    .write      (counter_write),
    .address    (counter_read ? issue_sa : forward_sa),
    .write_data (forward_esn),
    .read_data  (counter_read_data)
  );

  always_ff @(posedge clk) begin
    counter_q <= counter_read_data;
  end

  // Forward and increment
  assign forward_match = forward_valid & (forward_sa == stage2_sa);
  assign current_esn   = forward_match ? forward_esn : counter_q;

  // Both sources are incremented before the select, so the SA compare and
  // the 64-bit carry run side by side in the one-cycle loop.
  assign current_next  = forward_match ? forward_esn + 64'd1 : counter_q + 64'd1;
  assign forward_load  = stage2_valid & (stage2_segment | stage2_set_counter);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
      forward_dirty <= 1'b0;
    end else begin
      forward_valid <= forward_valid | forward_load;
      forward_dirty <= forward_load | (forward_dirty & !counter_write);
    end
  end

  always_ff @(posedge clk) begin
    if (forward_load) begin
      forward_sa  <= stage2_sa;
      forward_esn <= stage2_set_counter ? command_esn : current_next;
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [63:0] ack_data;

  assign alloc_done = stage2_valid & stage2_segment;
  assign alloc_esn  = current_esn;
  assign alloc_spi  = key_q[63:32];
  assign alloc_salt = key_q[31:0];

  // A key write also patches the header register one cycle after issue, so
  // that it lands with or after the answer of any segment that read the old
  // entry. The key fields are still valid then, because a configuration reset
  // clears them no sooner than the third cycle after issue.
  assign key_written = stage1_valid & stage1_write_key;

  always_ff @(posedge clk) begin
    if (!rst_n || !cfg_rst_n) begin
      sa_ack_toggle <= 1'b0;
    end else if (stage2_ack) begin
      sa_ack_toggle <= !sa_ack_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_ack) begin
      ack_data <= stage2_read_counter ? current_esn : key_q;
    end
  end

  assign sa_ack_spi  = ack_data[63:32];
  assign sa_ack_salt = ack_data[31:0];
  assign sa_ack_esn  = ack_data;

endmodule
