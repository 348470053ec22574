// ----------------------------------------------------------------------------
// tso_cfg.sv
// AXI4-Lite slave and configuration registers
// ----------------------------------------------------------------------------

module tso_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic [9:0]  credit_limit,
  output logic        credit_written,
  input  logic [9:0]  credit_count,
  input  logic        credit_loaded,
  input  logic [31:0] send_count,
  input  logic [31:0] segment_count,
  input  logic [31:0] drop_count,
  input  logic [31:0] length_error_count,

  output logic        sa_req_toggle,
  output logic [2:0]  sa_req_command,
  output logic [7:0]  sa_req_index,
  output logic [31:0] sa_req_spi,
  output logic [31:0] sa_req_salt,
  output logic [63:0] sa_req_esn,
  input  logic        sa_ack_toggle,
  input  logic [31:0] sa_ack_spi,
  input  logic [31:0] sa_ack_salt,
  input  logic [63:0] sa_ack_esn
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [13:0] ID_WORD           = 14'h0000;
  localparam logic [13:0] CREDIT_LIMIT_WORD = 14'h0001;
  localparam logic [13:0] CREDIT_COUNT_WORD = 14'h0002;
  localparam logic [13:0] STATUS_WORD       = 14'h0003;
  localparam logic [13:0] SEND_WORD         = 14'h0004;
  localparam logic [13:0] SEGMENT_WORD      = 14'h0005;
  localparam logic [13:0] DROP_WORD         = 14'h0006;
  localparam logic [13:0] LENGTH_ERROR_WORD = 14'h0007;
  localparam logic [13:0] SA_INDEX_WORD     = 14'h0010;
  localparam logic [13:0] SA_SPI_WORD       = 14'h0011;
  localparam logic [13:0] SA_SALT_WORD      = 14'h0012;
  localparam logic [13:0] SA_ESN_LOW_WORD   = 14'h0013;
  localparam logic [13:0] SA_ESN_HIGH_WORD  = 14'h0014;
  localparam logic [13:0] SA_COMMAND_WORD   = 14'h0015;

  localparam logic [31:0] ID_VALUE = 32'h54534F01;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  localparam logic [2:0] READ_KEY     = 3'd3;
  localparam logic [2:0] READ_COUNTER = 3'd4;

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  logic        awready_q;
  logic        wready_q;
  logic        address_held;
  logic        data_held;
  logic [13:0] held_address;
  logic [31:0] held_data;
  logic [3:0]  held_strobe;
  logic        address_take;
  logic        data_take;
  logic        execute;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [31:0] write_mask;

  // Readies and response valids are gated by the synchronised reset and not
  // by the pin, to avoid a handshake that the master and the slave see
  // differently.
  assign axil_awready = awready_q & rst_n;
  assign axil_wready  = wready_q & rst_n;
  assign address_take = axil_awvalid & axil_awready;
  assign data_take    = axil_wvalid & axil_wready;

  // A write runs in the cycle that completes its address and data
  assign execute       = (address_held | address_take) & (data_held | data_take);
  assign write_address = address_held ? held_address : axil_awaddr[15:2];
  assign write_data    = data_held ? held_data : axil_wdata;
  assign write_strobe  = data_held ? held_strobe : axil_wstrb;
  assign write_mask    = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge clk) begin
    if (address_take) begin
      held_address <= axil_awaddr[15:2];
    end
  end

  always_ff @(posedge clk) begin
    if (data_take) begin
      held_data   <= axil_wdata;
      held_strobe <= axil_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic       write_known;
  logic [2:0] command_value;
  logic       command_write;
  logic       command_valid;
  logic       command_start;
  logic       command_refused;

  always_comb begin
    case (write_address)
      ID_WORD, CREDIT_LIMIT_WORD, CREDIT_COUNT_WORD, STATUS_WORD,
      SEND_WORD, SEGMENT_WORD, DROP_WORD, LENGTH_ERROR_WORD,
      SA_INDEX_WORD, SA_SPI_WORD, SA_SALT_WORD, SA_ESN_LOW_WORD,
      SA_ESN_HIGH_WORD, SA_COMMAND_WORD: write_known = 1'b1;
      default:                           write_known = 1'b0;
    endcase
  end

  assign command_value   = write_strobe[0] ? write_data[2:0] : 3'd0;
  assign command_write   = execute & (write_address == SA_COMMAND_WORD);
  assign command_valid   = (command_value >= 3'd1) & (command_value <= 3'd4);
  assign command_start   = command_write & command_valid & core_rst_n;
  assign command_refused = command_write & !(command_valid & core_rst_n);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [31:0] sa_esn_low;
  logic [31:0] sa_esn_high;
  logic        command_busy;
  logic        command_done;
  logic        command_cut;

  assign sa_req_esn = {sa_esn_high, sa_esn_low};

  // A core reset clears the acknowledge toggle, so it is checked first and
  // a matching toggle pair is never taken as completion after one.
  assign command_cut  = command_busy & !core_rst_n;
  assign command_done = command_busy & core_rst_n & (sa_ack_toggle == sa_req_toggle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_limit   <= 10'd0;
      credit_written <= 1'b0;
      sa_req_index   <= 8'd0;
      sa_req_spi     <= 32'd0;
      sa_req_salt    <= 32'd0;
      sa_esn_low     <= 32'd0;
      sa_esn_high    <= 32'd0;
      sa_req_command <= 3'd0;
    end else begin
      if (execute && write_address == CREDIT_LIMIT_WORD) begin
        credit_limit   <= (credit_limit & ~write_mask[9:0]) | (write_data[9:0] & write_mask[9:0]);
        credit_written <= 1'b1;
      end
      if (execute && write_address == SA_INDEX_WORD) begin
        sa_req_index <= (sa_req_index & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
      end
      if ((execute && write_address == SA_SPI_WORD) || (command_done && sa_req_command == READ_KEY)) begin
        sa_req_spi <= command_done ? sa_ack_spi : (sa_req_spi & ~write_mask) | (write_data & write_mask);
      end
      if ((execute && write_address == SA_SALT_WORD) || (command_done && sa_req_command == READ_KEY)) begin
        sa_req_salt <= command_done ? sa_ack_salt : (sa_req_salt & ~write_mask) | (write_data & write_mask);
      end
      if ((execute && write_address == SA_ESN_LOW_WORD) || (command_done && sa_req_command == READ_COUNTER)) begin
        sa_esn_low <= command_done ? sa_ack_esn[31:0] : (sa_esn_low & ~write_mask) | (write_data & write_mask);
      end
      if ((execute && write_address == SA_ESN_HIGH_WORD) || (command_done && sa_req_command == READ_COUNTER)) begin
        sa_esn_high <= command_done ? sa_ack_esn[63:32] : (sa_esn_high & ~write_mask) | (write_data & write_mask);
      end
      if (command_start) begin
        sa_req_command <= command_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // SA command handshake
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      sa_req_toggle <= 1'b0;
    end else if (command_start) begin
      sa_req_toggle <= !sa_req_toggle;
    end
  end

  logic busy_next;

  assign busy_next = command_start | (command_busy & !command_done & !command_cut);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
    end else begin
      command_busy <= busy_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write response
  // --------------------------------------------------------------------------

  logic bvalid_q;
  logic respond;
  logic bvalid_next;
  logic address_held_next;
  logic data_held_next;
  assign respond           = (execute & !command_start) | command_done | command_cut;
  assign bvalid_next       = (bvalid_q & !axil_bready) | respond;
  assign axil_bvalid       = bvalid_q & rst_n;
  assign address_held_next = (address_held | address_take) & !execute;
  assign data_held_next    = (data_held | data_take) & !execute;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_q     <= 1'b0;
      address_held <= 1'b0;
      data_held    <= 1'b0;
      awready_q    <= 1'b0;
      wready_q     <= 1'b0;
    end else begin
      bvalid_q     <= bvalid_next;
      address_held <= address_held_next;
      data_held    <= data_held_next;
      awready_q    <= !address_held_next & !bvalid_next & !busy_next;
      wready_q     <= !data_held_next & !bvalid_next & !busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bresp <= OKAY;
    end else if (respond) begin
      axil_bresp <= (command_cut | command_refused | (execute & !write_known)) ? SLVERR : OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        arready_q;
  logic        rvalid_q;
  logic        read_take;
  logic        rvalid_next;
  logic [13:0] read_address;
  logic [31:0] read_value;
  logic        read_known;

  assign axil_arready = arready_q & rst_n;
  assign read_take    = axil_arvalid & axil_arready;
  assign read_address = axil_araddr[15:2];
  assign rvalid_next  = (rvalid_q & !axil_rready) | read_take;
  assign axil_rvalid  = rvalid_q & rst_n;

  always_comb begin
    read_known = 1'b1;
    case (read_address)
      ID_WORD:           read_value = ID_VALUE;
      CREDIT_LIMIT_WORD: read_value = {22'd0, credit_limit};
      CREDIT_COUNT_WORD: read_value = {22'd0, credit_count};
      STATUS_WORD:       read_value = {29'd0, !core_rst_n, command_busy, credit_loaded};
      SEND_WORD:         read_value = send_count;
      SEGMENT_WORD:      read_value = segment_count;
      DROP_WORD:         read_value = drop_count;
      LENGTH_ERROR_WORD: read_value = length_error_count;
      SA_INDEX_WORD:     read_value = {24'd0, sa_req_index};
      SA_SPI_WORD:       read_value = sa_req_spi;
      SA_SALT_WORD:      read_value = sa_req_salt;
      SA_ESN_LOW_WORD:   read_value = sa_esn_low;
      SA_ESN_HIGH_WORD:  read_value = sa_esn_high;
      SA_COMMAND_WORD:   read_value = 32'd0;
      default: begin
        read_value = 32'd0;
        read_known = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q    <= 1'b0;
      arready_q   <= 1'b0;
    end else begin
      rvalid_q    <= rvalid_next;
      arready_q   <= !rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      axil_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rresp <= OKAY;
    end else if (read_take) begin
      axil_rresp <= read_known ? OKAY : SLVERR;
    end
  end

endmodule
