// ----------------------------------------------------------------------------
// spi_master.sv  Host SPI master, mode 0, for the testbench
// ----------------------------------------------------------------------------

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  wire  spi_miso
);

  localparam logic [7:0] WRITE_COMMAND = 8'h02;
  localparam logic [7:0] READ_COMMAND  = 8'h03;
  localparam int         DUMMY_BITS    = 16;
  localparam int         MAX_WORDS     = 64;

  // Frame kinds that the engine shifts
  localparam int FRAME_WRITE = 0;
  localparam int FRAME_READ  = 1;
  localparam int FRAME_RAW   = 2;

  real     period_ns = 50.0;
  bit      in_use;
  bit      abort_request;
  realtime last_raise;
  realtime last_request;
  realtime last_rise;
  int      rises;
  event    rise_event;
  int      dummy_errors;

  // Request to the frame engine
  bit          pending;
  int          frame_kind;
  logic [7:0]  frame_command;
  logic [15:0] frame_address;
  int          frame_bits;
  logic [63:0] frame_raw;
  logic [31:0] frame_words [MAX_WORDS];

  initial begin
    spi_sck       = 1'b0;
    spi_cs_n      = 1'b1;
    spi_mosi      = 1'b0;
    abort_request = 1'b0;
    pending       = 1'b0;
    last_raise    = 0;
    last_request  = 0;
    last_rise     = 0;
    rises         = 0;
    dummy_errors  = 0;
    void'($value$plusargs("spi_period_ns=%f", period_ns));
  end

  // ==========================================================================
  // Frame engine
  // ==========================================================================

  // spi_cs_n stays high for at least one period, then falls half a period ahead of the first rise.
  task automatic select();
    realtime high_for;
    high_for = $realtime - last_raise;
    if (high_for < period_ns)
      #(period_ns - high_for);
    abort_request = 1'b0;
    rises         = 0;
    spi_cs_n      = 1'b0;
  endtask

  // Raised on the last falling edge, the earliest legal time
  task automatic deselect();
    if (!spi_cs_n)
      last_raise = $realtime;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // miso is read just before the rise, so it holds the bit that the previous rise launched.
  // After an abort request the frame ends at once and the remaining bits are skipped.
  task automatic shift(input logic out_bit, output logic in_bit);
    in_bit = 1'b0;
    if (abort_request) begin
      deselect();
      return;
    end
    spi_mosi = out_bit;
    #(period_ns / 2.0);
    in_bit  = spi_miso;
    spi_sck   = 1'b1;
    last_rise = $realtime;
    rises     = rises + 1;
    -> rise_event;
    #(period_ns / 2.0);
    spi_sck = 1'b0;
  endtask

  // Header, then frame_bits data bits out of frame_words, or in from miso after the dummy bits
  always begin
    logic        in_bit;
    logic [63:0] header;
    logic [31:0] word;
    int          header_bits;

    wait (pending);
    select();
    if (frame_kind == FRAME_RAW) begin
      header      = frame_raw;
      header_bits = frame_bits;
    end else begin
      header      = {frame_command, frame_address, 40'd0};
      header_bits = frame_kind == FRAME_READ ? 24 + DUMMY_BITS : 24;
    end

    for (int i = 0; i < header_bits; i++) begin
      shift(header[63-i], in_bit);
      if (i == 23)
        last_request = $realtime - period_ns / 2.0;
      if (i > 24 && in_bit !== 1'b0 && frame_kind == FRAME_READ && !abort_request)
        dummy_errors++;
    end

    if (frame_kind != FRAME_RAW) begin
      for (int i = 0; i < frame_bits; i++) begin
        word = frame_words[i / 32];
        shift(word[31 - i % 32], in_bit);
        word[31 - i % 32]   = in_bit;
        if (frame_kind == FRAME_READ)
          frame_words[i / 32] = word;
      end
    end

    deselect();
    pending = 1'b0;
  end

  // ==========================================================================
  // Host tasks
  // ==========================================================================

  task automatic acquire();
    while (in_use)
      wait (!in_use);
    in_use = 1'b1;
  endtask

  task automatic release_bus();
    in_use = 1'b0;
  endtask

  task automatic run_frame(input int kind, input logic [7:0] command, input logic [15:0] address,
                           input int bits);
    frame_kind    = kind;
    frame_command = command;
    frame_address = address;
    frame_bits    = bits;
    pending       = 1'b1;
    wait (!pending);
  endtask

  task automatic write_burst(input logic [15:0] address, input logic [31:0] data [$]);
    acquire();
    foreach (data[i])
      frame_words[i] = data[i];
    run_frame(FRAME_WRITE, WRITE_COMMAND, address, 32 * data.size());
    release_bus();
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    acquire();
    frame_words[0] = data;
    run_frame(FRAME_WRITE, WRITE_COMMAND, address, 32);
    release_bus();
  endtask

  // The 16 dummy bits read as zero; the first data bit is launched on the last dummy rise.
  task automatic read_burst(input logic [15:0] address, input int count, output logic [31:0] data [$]);
    acquire();
    run_frame(FRAME_READ, READ_COMMAND, address, 32 * count);
    data.delete();
    for (int i = 0; i < count; i++)
      data.push_back(frame_words[i]);
    release_bus();
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    acquire();
    run_frame(FRAME_READ, READ_COMMAND, address, 32);
    data = frame_words[0];
    release_bus();
  endtask

  // A write-format frame with any command, cut after a number of data bits
  task automatic partial(input logic [7:0] command, input logic [15:0] address,
                         input logic [31:0] data, input int data_bits);
    acquire();
    frame_words[0] = data;
    run_frame(FRAME_WRITE, command, address, data_bits);
    release_bus();
  endtask

  // A burst whose last word is cut
  task automatic cut_burst(input logic [15:0] address, input logic [31:0] data [$], input int data_bits);
    acquire();
    foreach (data[i])
      frame_words[i] = data[i];
    run_frame(FRAME_WRITE, WRITE_COMMAND, address, data_bits);
    release_bus();
  endtask

  // The first bits of a frame, most significant first
  task automatic raw(input logic [63:0] value, input int bits);
    acquire();
    frame_raw = value;
    run_frame(FRAME_RAW, 8'h00, 16'h0000, bits);
    release_bus();
  endtask

  // Bits clocked with spi_cs_n high, as for another device on a shared bus
  task automatic deselected(input logic [63:0] value, input int bits);
    acquire();
    for (int i = 0; i < bits; i++) begin
      spi_mosi = value[63-i];
      #(period_ns / 2.0);
      spi_sck = 1'b1;
      #(period_ns / 2.0);
      spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    release_bus();
  endtask

endmodule
