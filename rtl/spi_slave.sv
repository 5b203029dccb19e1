// ----------------------------------------------------------------------------
// spi_slave.sv  SPI frame engine and request holding register
// ----------------------------------------------------------------------------

module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request_toggle,
  output logic        hold_write,
  output logic        hold_late,
  output logic [15:0] hold_address,
  output logic [31:0] hold_data,
  input  logic        acknowledge_toggle,
  input  logic [31:0] read_data
);

  localparam logic [1:0] FIELD_COMMAND = 2'd0;
  localparam logic [1:0] FIELD_ADDRESS = 2'd1;
  localparam logic [1:0] FIELD_DUMMY   = 2'd2;
  localparam logic [1:0] FIELD_DATA    = 2'd3;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  typedef struct packed {
    logic        write;
    logic        late;
    logic [15:0] address;
    logic [31:0] data;
  } holding_t;

  logic        frame_rst_n;
  logic        frame_active;
  logic [1:0]  field;
  logic [4:0]  bit_count;
  logic [31:0] shift_register;
  logic [1:0]  field_now;
  logic [4:0]  count_now;
  logic [31:0] shift_now;
  logic        frame_write;
  logic        frame_read;
  logic [15:0] next_address;
  logic        acknowledge_seen;
  holding_t    holding_register;

  logic        field_end;
  logic [31:0] word_in;
  logic        command_end;
  logic        address_end;
  logic        word_load;
  logic        word_late;
  logic        request_read;
  logic        request_write;
  logic [15:0] request_address;
  logic        address_step;

  // ==========================================================================
  // Acknowledge from the core
  // ==========================================================================

  sync_2ff u_acknowledge_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // ==========================================================================
  // Field decode
  // ==========================================================================

  always_comb begin
    case (field_now)
      FIELD_COMMAND: field_end = count_now == 5'd7;
      FIELD_DATA:    field_end = count_now == 5'd31;
      default:       field_end = count_now == 5'd15;
    endcase
  end

  assign word_in     = {shift_now[30:0], spi_mosi};
  assign command_end = field_end && field_now == FIELD_COMMAND;
  assign address_end = field_end && field_now == FIELD_ADDRESS;

  // A read word is loaded on the rise on which the host samples the bit
  // before it, at the end of the dummy field and of every data word.
  assign word_load = frame_read && field_end && field_now[1];
  assign word_late = acknowledge_seen != request_toggle;

  // Requests
  assign request_read    = (address_end && frame_read) || word_load;
  assign request_write   = frame_write && field_end && field_now == FIELD_DATA;
  assign request_address = address_end ? word_in[15:0] : next_address;

  // ==========================================================================
  // Frame start
  // ==========================================================================

  // The fall of spi_cs_n releases this one flop alone, half a period ahead
  // of the first rise. Until that rise has set it, the bit counter and
  // shift register read as cleared, so their own clear needs no recovery
  // from spi_cs_n.
  assign frame_rst_n = rst_n & ~spi_cs_n;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_active <= 1'b0;
    end else begin
      frame_active <= 1'b1;
    end
  end

  assign field_now = frame_active ? field : FIELD_COMMAND;
  assign count_now = frame_active ? bit_count : 5'd0;
  assign shift_now = frame_active ? shift_register : 32'd0;

  // ==========================================================================
  // Bit counter and shift register
  // ==========================================================================

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      field          <= FIELD_COMMAND;
      bit_count      <= '0;
      shift_register <= '0;
    end else begin
      bit_count <= field_end ? 5'd0 : count_now + 5'd1;

      if (field_end) begin
        case (field_now)
          FIELD_COMMAND: field <= FIELD_ADDRESS;
          FIELD_ADDRESS: field <= frame_read ? FIELD_DUMMY : FIELD_DATA;
          default:       field <= FIELD_DATA;
        endcase
      end else begin
        field <= field_now;
      end

      // Cleared at every other field end so that miso stays low outside read data
      if (word_load) begin
        shift_register <= word_late ? '1 : read_data;
      end else if (field_end && field_now != FIELD_COMMAND) begin
        shift_register <= '0;
      end else begin
        shift_register <= word_in;
      end
    end
  end

  assign spi_miso = shift_now[31];

  // ==========================================================================
  // Frame command, address counter and holding register
  // ==========================================================================

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_write      <= 1'b0;
      frame_read       <= 1'b0;
      next_address     <= '0;
      address_step     <= 1'b0;
      request_toggle   <= 1'b0;
      holding_register <= '0;
    end else begin
      if (command_end) begin
        frame_write <= word_in[7:0] == COMMAND_WRITE;
        frame_read  <= word_in[7:0] == COMMAND_READ;
      end

      // The live mosi bit goes only into flops, because its input budget
      // leaves well under a nanosecond; a read's first step follows a bit later
      address_step <= address_end && frame_read;
      if (address_end) begin
        next_address <= word_in[15:0];
      end else if (address_step || request_read || request_write) begin
        next_address <= next_address + 16'd1;
      end

      if (request_read || request_write) begin
        request_toggle           <= ~request_toggle;
        holding_register.write   <= request_write;
        holding_register.late    <= word_load && word_late;
        holding_register.address <= request_address;
      end

      if (request_write) begin
        holding_register.data <= word_in;
      end
    end
  end

  assign hold_write   = holding_register.write;
  assign hold_late    = holding_register.late;
  assign hold_address = holding_register.address;
  assign hold_data    = holding_register.data;

endmodule
