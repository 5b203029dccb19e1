// ----------------------------------------------------------------------------
// fe_driver.sv  Front-end sample source, time mark and capture tracker
// ----------------------------------------------------------------------------

module fe_driver (
  input  wire        fe_clk,
  output logic [1:0] fe_i,
  output logic [1:0] fe_q,
  output logic       fe_en,
  output logic       time_mark
);

  localparam int BLOCK_SAMPLES = 4096;
  localparam int STREAM_WORDS  = 262144;

  // Settings

  real period_ns = 30.547;
  real launch_ns = 3.0;
  bit  from_case;

  // Case stream, restarted at sample 0 on each fe_en rise

  logic [31:0] stream [0:STREAM_WORDS-1];
  int          stream_rise;
  int          launched;
  realtime     enable_time;
  realtime     rise_time;

  // Capture tracker for the pseudo-random stream

  int unsigned rise;
  bit          enable_seen;
  bit          capture_hold;
  int          fill;
  int unsigned fill_first;
  int unsigned block_first [$];
  realtime     block_done  [$];

  initial begin
    fe_i         = 2'b00;
    fe_q         = 2'b00;
    fe_en        = 1'b0;
    time_mark    = 1'b0;
    stream_rise  = -1;
    launched     = 0;
    rise         = 0;
    enable_seen  = 1'b0;
    capture_hold = 1'b0;
    fill         = 0;
    void'($value$plusargs("fe_launch_ns=%f", launch_ns));
  end

  // Pseudo-random sample for every fe_clk rise

  function automatic logic [3:0] noise(input int unsigned index);
    logic [31:0] x;
    x = index * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[3:0];
  endfunction

  function automatic logic [3:0] stream_sample(input int index);
    logic [31:0] word;
    word = stream[index / 8];
    return word[4 * (index % 8) +: 4];
  endfunction

  // Launch after each rise

  always @(posedge fe_clk) begin
    logic [3:0] sample;
    bit         drive;

    rise      = rise + 1;
    rise_time = $realtime;

    // Capture tracker: the pins at this rise hold the sample launched after the previous one.
    if (!from_case) begin
      if (enable_seen && !capture_hold) begin
        if (fill == 0)
          fill_first = rise - 1;
        fill = fill + 1;
        if (fill == BLOCK_SAMPLES) begin
          block_first.push_back(fill_first);
          block_done.push_back($realtime);
          fill = 0;
        end
      end else begin
        fill = 0;
      end
    end
    enable_seen = fe_en;

    // Next sample
    drive = 1'b1;
    if (!from_case) begin
      sample = noise(rise);
    end else if (stream_rise >= 0) begin
      stream_rise = stream_rise + 1;
      sample      = stream_sample(launched);
    end else begin
      drive = 1'b0;
    end

    if (drive) begin
      #(launch_ns);
      {fe_i, fe_q} = sample;
      if (from_case)
        launched = launched + 1;
    end
  end

  // Enable and time mark

  // fe_en changes half a period after a rise, clear of both edges.
  task automatic set_enable(input bit value);
    @(posedge fe_clk);
    #(period_ns / 2.0);
    fe_en = value;
    if (value) begin
      stream_rise = 0;
      launched    = 0;
      enable_time = $realtime;
    end else begin
      stream_rise = -1;
    end
  endtask

  // Rises after sample-1 has been launched, so that sample is captured on the second rise after the mark.
  task automatic mark(input int sample, input int phase, output bit late);
    realtime start;
    realtime window;
    late = 1'b0;
    if (stream_rise < 0 || stream_rise > sample) begin
      late = 1'b1;
      return;
    end
    wait (stream_rise == sample);
    if (sample == 0) begin
      start  = enable_time + 1.0;
      window = rise_time + period_ns - 1.0 - start;
    end else begin
      start  = rise_time + 1.0;
      window = period_ns - 2.0;
    end
    #(start + window * phase / 256.0 - $realtime);
    time_mark = 1'b1;
    #100;
    time_mark = 1'b0;
  endtask

  // Rises midway between the rises that capture samples index - 2 and index - 1 of the bank being written,
  // so that sample index is captured on the second rise after the mark.
  task automatic mark_index(input int index);
    wait (fill == index - 1);
    #(period_ns / 2.0);
    time_mark = 1'b1;
    #100;
    time_mark = 1'b0;
  endtask

  task automatic wait_sample(input int sample);
    wait (launched > sample);
  endtask

  // Moves block k and everything captured after it to the true first sample of block k.
  task automatic realign(input int k, input int unsigned first);
    int shift;
    shift = int'(first) - int'(block_first[k]);
    for (int j = k; j < block_first.size(); j++) begin
      block_first[j] = block_first[j] + shift;
      block_done[j]  = block_done[j] + shift * period_ns;
    end
    fill       = fill - shift;
    fill_first = fill_first + shift;
  endtask

  // Restarts the tracker from a block event seen in the design at the given rise.
  task automatic resync(input int unsigned completion_rise);
    fill       = rise - completion_rise;
    fill_first = completion_rise;
  endtask

  // Expected sums over one block for the bench's test channels. Their carrier advances an eighth of a cycle
  // a sample and a block is a whole number of cycles, so sample k of every block has phase index k mod 8.

  localparam int COS_TABLE [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SIN_TABLE [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  function automatic int level(input logic sign, input logic magnitude);
    return (sign ? -1 : 1) * (magnitude ? 3 : 1);
  endfunction

  function automatic void block_sums(input int unsigned first, output int sum_i, output int sum_q);
    logic [3:0] sample;
    int         value_i;
    int         value_q;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < BLOCK_SAMPLES; k++) begin
      sample  = noise(first + k);
      value_i = level(sample[3], sample[2]);
      value_q = level(sample[1], sample[0]);
      sum_i  += value_i * COS_TABLE[k % 8] + value_q * SIN_TABLE[k % 8];
      sum_q  += value_q * COS_TABLE[k % 8] - value_i * SIN_TABLE[k % 8];
    end
  endfunction

endmodule
