// ----------------------------------------------------------------------------
// program_runner.sv  Runs a test case's host program over SPI
// ----------------------------------------------------------------------------

module program_runner;

  localparam int PROGRAM_OPS  = 65536;
  localparam int BLOCK_REG    = 16'h0005;
  localparam int STATUS_REG   = 16'h0002;
  localparam int CYCLES_REG   = 16'h000A;
  localparam int BUSY_REG     = 16'h000B;
  localparam int LATENCY_REG  = 16'h000C;
  localparam real POLL_NS     = 20000.0;

  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_CHECK       = 8'h02;
  localparam logic [7:0] OP_WAIT_BLOCK  = 8'h03;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h04;
  localparam logic [7:0] OP_WAIT_US     = 8'h05;
  localparam logic [7:0] OP_FIGURE_BUSY = 8'h06;
  localparam logic [7:0] OP_FIGURE_LAT  = 8'h07;
  localparam logic [7:0] OP_FE_ENABLE   = 8'h08;
  localparam logic [7:0] OP_TIME_MARK   = 8'h09;
  localparam logic [7:0] OP_WAIT_SAMPLE = 8'h0A;

  logic [127:0] program_ops [0:PROGRAM_OPS-1];
  string        case_root = "tests/cases";
  bit           verbose;

  initial begin
    void'($value$plusargs("case_root=%s", case_root));
    verbose = $test$plusargs("verbose");
  end

  function automatic bit exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  // Loading

  task automatic load(input string name);
    string folder;
    folder = {case_root, "/", name};
    if (!exists({folder, "/program.hex"}))
      lualaba_tb.fail($sformatf("case %s has no program.hex in %s", name, folder));

    // An unfilled line reads as an unknown op, so a program without END fails.
    for (int i = 0; i < PROGRAM_OPS; i++)
      program_ops[i] = '1;
    $readmemh({folder, "/program.hex"}, program_ops);

    if (exists({folder, "/samples.hex"})) begin
      for (int i = 0; i < lualaba_tb.fe.STREAM_WORDS; i++)
        lualaba_tb.fe.stream[i] = '0;
      $readmemh({folder, "/samples.hex"}, lualaba_tb.fe.stream);
      lualaba_tb.fe.from_case = 1'b1;
    end
  endtask

  // Running

  task automatic run(input string name);
    logic [127:0] op;
    logic [7:0]   code;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  mask;
    logic [39:0]  arg;
    logic [31:0]  value;
    logic [31:0]  busy;
    realtime      deadline;
    bit           late;
    string        where;

    load(name);

    for (int n = 0; n < PROGRAM_OPS; n++) begin
      op      = program_ops[n];
      code    = op[127:120];
      address = op[119:104];
      data    = op[103:72];
      mask    = op[71:40];
      arg     = op[39:0];
      where   = $sformatf("case %s op %0d", name, n);
      if (verbose)
        lualaba_tb.note($sformatf("%s: %032h", where, op));

      case (code)
        OP_END: begin
          lualaba_tb.note($sformatf("case %s: %0d ops done", name, n));
          return;
        end

        OP_WRITE:
          lualaba_tb.spi.write(address, data);

        OP_CHECK: begin
          lualaba_tb.spi.read(address, value);
          if ((value & mask) !== (data & mask))
            lualaba_tb.fail($sformatf("%s CHECK of 0x%04h: read %s, expected %s under mask %s",
                                      where, address, hex(value), hex(data), hex(mask)));
        end

        // The block number is compared modulo 2^16, so a wrapped number is not taken as older.
        OP_WAIT_BLOCK: begin
          forever begin
            lualaba_tb.spi.read(BLOCK_REG, value);
            if (((value[15:0] - data[15:0]) & 16'hFFFF) < 16'h8000)
              break;
            #(POLL_NS);
          end
        end

        OP_WAIT_STATUS: begin
          deadline = $realtime + arg * lualaba_tb.BLOCK_SAMPLES * lualaba_tb.fe_period_ns;
          forever begin
            lualaba_tb.spi.read(STATUS_REG, value);
            if ((value & mask) != 0)
              break;
            if ($realtime > deadline)
              lualaba_tb.fail($sformatf("%s WAIT_STATUS: STATUS %s has no bit of %s after %0d blocks",
                                        where, hex(value), hex(mask), arg));
            #(POLL_NS);
          end
        end

        OP_WAIT_US:
          #(arg * 1000.0);

        OP_FIGURE_BUSY: begin
          lualaba_tb.spi.read(CYCLES_REG, value);
          lualaba_tb.spi.read(BUSY_REG, busy);
          if (value == 0)
            lualaba_tb.fail($sformatf("%s FIGURE_BUSY: CYCLES reads 0", where));
          $display("FIGURE busy_pct %0.2f", 100.0 * busy / value);
        end

        OP_FIGURE_LAT: begin
          lualaba_tb.spi.read(LATENCY_REG, value);
          $display("FIGURE epoch_latency_cycles %0d", value[7:0]);
          if (mask[0] && value[7:0] !== data[7:0])
            lualaba_tb.fail($sformatf("%s FIGURE_LAT: LATENCY[7:0] is %0d, expected %0d",
                                      where, value[7:0], data[7:0]));
        end

        OP_FE_ENABLE:
          lualaba_tb.fe.set_enable(data[0]);

        OP_TIME_MARK: begin
          lualaba_tb.fe.mark(int'(arg), int'(data[7:0]), late);
          if (late)
            lualaba_tb.fail($sformatf("%s TIME_MARK: sample %0d is not ahead of the stream", where, arg));
        end

        OP_WAIT_SAMPLE: begin
          if (lualaba_tb.fe.stream_rise < 0 && lualaba_tb.fe.launched <= arg)
            lualaba_tb.fail($sformatf("%s WAIT_SAMPLE: the stream is not running", where));
          lualaba_tb.fe.wait_sample(int'(arg));
        end

        default:
          lualaba_tb.fail($sformatf("%s: unknown op 0x%02h (no END before it?)", where, code));
      endcase
    end
    lualaba_tb.fail($sformatf("case %s has no END", name));
  endtask

endmodule
