// ----------------------------------------------------------------------------
// tso_stage.sv
// Staging buffer banks, segment queue and read port
// ----------------------------------------------------------------------------

module tso_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         line_valid,
  output logic         line_ready,
  input  logic [511:0] line_data,
  input  logic [6:0]   line_count,
  input  logic         line_segment_first,
  input  logic         line_segment_last,
  input  logic         line_send_first,
  input  logic         line_send_last,

  input  logic         sum_valid,
  input  logic [15:0]  sum,

  output logic         seg_valid,
  output logic         seg_done,
  output logic [1:0]   seg_slot,
  output logic [13:0]  seg_bytes,
  output logic [15:0]  seg_sum,
  output logic         seg_first,
  output logic         seg_last,
  input  logic         seg_pop,

  input  logic         rd_valid,
  input  logic [1:0]   rd_slot,
  input  logic [6:0]   rd_line,
  output logic [511:0] rd_data
);

  // --------------------------------------------------------------------------
  // Segment queue
  // --------------------------------------------------------------------------

  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  used;
  logic [1:0]  sum_pointer;
  logic [1:0]  write_slot;
  logic [6:0]  line_counter;
  logic [3:0]  started;
  logic [3:0]  complete;
  logic [3:0]  sum_known;
  logic [15:0] slot_sum   [4];
  logic [13:0] slot_bytes [4];
  logic [3:0]  slot_first;
  logic [3:0]  slot_last;

  logic [1:0]  write_valid;
  logic [1:0]  write_fire;
  logic        write_bank;
  logic [3:0]  first_bank;
  logic        line_fire;
  logic [1:0]  line_slot;
  logic [6:0]  line_index;
  logic        allocate;

  assign line_ready = !(line_segment_first & used[2]);
  assign line_fire  = line_valid & line_ready;
  assign allocate   = line_fire & line_segment_first;
  assign line_slot  = line_segment_first ? tail : write_slot;
  assign line_index = line_segment_first ? 7'd0 : line_counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= 2'd0;
      tail        <= 2'd0;
      used        <= 3'd0;
      sum_pointer <= 2'd0;
      started     <= 4'd0;
      complete    <= 4'd0;
      sum_known   <= 4'd0;
    end else begin
      used <= used + {2'd0, allocate} - {2'd0, seg_pop};
      if (allocate) begin
        tail               <= tail + 2'd1;
        started[tail]      <= 1'b1;
        complete[tail]     <= 1'b0;
        sum_known[tail]    <= 1'b0;
      end
      if (line_fire && line_segment_last) begin
        complete[line_slot] <= 1'b1;
      end
      if (sum_valid) begin
        sum_pointer            <= sum_pointer + 2'd1;
        sum_known[sum_pointer] <= 1'b1;
      end
      if (seg_pop) begin
        head          <= head + 2'd1;
        started[head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_fire) begin
      write_slot   <= line_slot;
      line_counter <= line_index + 7'd1;
    end
    if (allocate) begin
      slot_first[tail] <= line_send_first;
      first_bank[tail] <= write_bank;
    end
    if (line_fire && line_segment_last) begin
      slot_bytes[line_slot] <= {line_index, 6'd0} + {7'd0, line_count};
      slot_last[line_slot]  <= line_send_last;
    end
    if (sum_valid) begin
      slot_sum[sum_pointer] <= sum;
    end
  end

  // The sum of the head segment is taken straight from the checksum unit in
  // the cycle that it arrives, which saves a cycle of header latency.
  logic sum_arriving;

  assign sum_arriving = sum_valid & (sum_pointer == head);
  assign seg_valid    = started[head];
  assign seg_done     = started[head] & complete[head] & (sum_known[head] | sum_arriving);
  assign seg_slot     = head;
  assign seg_bytes    = slot_bytes[head];
  assign seg_sum      = sum_known[head] ? slot_sum[head] : sum;
  assign seg_first = slot_first[head];
  assign seg_last  = slot_last[head];

  // --------------------------------------------------------------------------
  // Write registers
  // --------------------------------------------------------------------------

  // Lines take the two banks in turn, whatever their segment, and each bank
  // has its own write register. The reads of a segment alternate banks too,
  // with a free cycle between segments, so a read never holds a bank for two
  // cycles in a row. A bank's register was loaded two lines ago and has had
  // two cycles to write, so it is free or writing when its next line comes,
  // and line_ready need not wait for the read.
  logic [1:0][1:0]   write_slot_q;
  logic [1:0][6:0]   write_line_q;
  logic [1:0][511:0] write_data_q;
  logic [1:0]   bank_read;
  logic         read_bank_now;

  assign read_bank_now = first_bank[rd_slot] ^ rd_line[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank  <= 1'b0;
      write_valid <= 2'b00;
    end else begin
      if (line_fire) begin
        write_bank <= !write_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (line_fire && write_bank == 1'(bank)) begin
          write_valid[bank] <= 1'b1;
        end else if (write_fire[bank]) begin
          write_valid[bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    logic write_clk;

    assign write_fire[bank] = write_valid[bank] & !bank_read[bank];

    tso_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (line_fire & (write_bank == 1'(bank))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_slot_q[bank] <= line_slot;
      write_line_q[bank] <= line_index;
      write_data_q[bank] <= line_data;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [1:0]   bank_enable;
  logic [7:0]   bank_address [2];
  logic [255:0] bank_low_out [2];
  logic [255:0] bank_high_out [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank]    = rd_valid & (read_bank_now == 1'(bank));
      bank_enable[bank]  = bank_read[bank] | write_fire[bank];
      bank_address[bank] = bank_read[bank] ? {rd_slot, rd_line[6:1]} : {write_slot_q[bank], write_line_q[bank][6:1]};
    end
  end

  tso_sram_256x256 u_bank0_low (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (!bank_read[0]),
    .address    (bank_address[0]),
    .write_data (write_data_q[0][255:0]),
    .read_data  (bank_low_out[0])
  );

  tso_sram_256x256 u_bank0_high (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (!bank_read[0]),
    .address    (bank_address[0]),
    .write_data (write_data_q[0][511:256]),
    .read_data  (bank_high_out[0])
  );

  tso_sram_256x256 u_bank1_low (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (!bank_read[1]),
    .address    (bank_address[1]),
    .write_data (write_data_q[1][255:0]),
    .read_data  (bank_low_out[1])
  );

  tso_sram_256x256 u_bank1_high (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (!bank_read[1]),
    .address    (bank_address[1]),
    .write_data (write_data_q[1][511:256]),
    .read_data  (bank_high_out[1])
  );

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // A line still in its write register is not in the macro yet. It stays
  // there for the next cycle because the read blocks its write, so it is
  // copied into a register of its own then.
  logic         forward;
  logic         read_pending;
  logic         read_bank;
  logic         forward_pending;
  logic [511:0] bank0_data;
  logic [511:0] bank1_data;
  logic [511:0] forward_data;
  logic         bank0_clk;
  logic         bank1_clk;
  logic         forward_clk;

  assign forward = rd_valid & write_valid[read_bank_now] & (write_slot_q[read_bank_now] == rd_slot)
                 & (write_line_q[read_bank_now] == rd_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      forward_pending <= 1'b0;
    end else begin
      read_pending    <= rd_valid & !forward;
      forward_pending <= forward;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_bank <= read_bank_now;
    end
  end

  // Select copies, one per group of eight byte lanes. Kept apart so that
  // each is placed by its own lanes of the 512-bit read mux.
  (* keep *) logic [7:0] select_bank;
  (* keep *) logic [7:0] select_forward;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      if (read_pending || forward_pending) begin
        select_bank[g]    <= read_bank;
        select_forward[g] <= forward_pending;
      end
    end
  end

  tso_clock_gate u_bank0_read_gate (
    .clk         (clk),
    .enable      (read_pending & !read_bank),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  tso_clock_gate u_bank1_read_gate (
    .clk         (clk),
    .enable      (read_pending & read_bank),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  tso_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (forward_pending),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0_data <= {bank_high_out[0], bank_low_out[0]};
  end

  always_ff @(posedge bank1_clk) begin
    bank1_data <= {bank_high_out[1], bank_low_out[1]};
  end

  always_ff @(posedge forward_clk) begin
    forward_data <= write_data_q[read_bank];
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      if (select_forward[g]) begin
        rd_data[64 * g +: 64] = forward_data[64 * g +: 64];
      end else if (select_bank[g]) begin
        rd_data[64 * g +: 64] = bank1_data[64 * g +: 64];
      end else begin
        rd_data[64 * g +: 64] = bank0_data[64 * g +: 64];
      end
    end
  end

endmodule
