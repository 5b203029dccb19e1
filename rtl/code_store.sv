// ----------------------------------------------------------------------------
// code_store.sv  E1-C code memory ports, arbiter and read bus
// ----------------------------------------------------------------------------

module code_store
  import lualaba_pkg::*;
#(
  parameter int LANES           = 4,
  parameter int HOST_WAIT_LIMIT = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      bist_active,
  input  code_request_t [LANES-1:0] request,
  output logic [LANES-1:0]          request_ready,
  output code_response_t            response,
  input  logic                      host_valid,
  input  logic                      host_write,
  input  logic [4:0]                host_code,
  input  logic [5:0]                host_word,
  input  logic [63:0]               host_wdata,
  output logic                      host_done,
  output logic [63:0]               host_rdata,
  output logic [3:0]                mem_men,
  output logic [3:0]                mem_wen,
  output logic [3:0]                mem_ren,
  output logic [3:0][8:0]           mem_addr,
  output logic [63:0]               mem_din,
  input  logic [3:0][63:0]          mem_dout
);

  // ==========================================================================
  // Lane request slots
  // ==========================================================================

  // A lane's request is taken into its own slot, so request_ready comes
  // straight from a flop and no path runs from a lane back to it.
  logic [LANES-1:0]          slot_valid;
  logic [LANES-1:0][4:0]     slot_code;
  logic [LANES-1:0][5:0]     slot_word;
  logic [LANES-1:0][2:0]     slot_tag;
  logic [LANES-1:0]          slot_served;
  logic [LANES-1:0]          accept;

  // The slot fields load only on an accepted request
  logic slot_clock;

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (|accept),
    .scan_en   (scan_en),
    .gated_clk (slot_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic slot_next;

    assign accept[lane] = request[lane].valid & request_ready[lane];
    assign slot_next    = accept[lane] | (slot_valid[lane] & ~slot_served[lane]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[lane]    <= 1'b0;
        request_ready[lane] <= 1'b0;
      end else begin
        slot_valid[lane]    <= slot_next;
        request_ready[lane] <= ~slot_next & ~bist_active;
      end
    end

    always_ff @(posedge slot_clock or negedge rst_n) begin
      if (!rst_n) begin
        slot_code[lane] <= '0;
        slot_word[lane] <= '0;
        slot_tag[lane]  <= '0;
      end else if (accept[lane]) begin
        slot_code[lane] <= request[lane].code_number;
        slot_word[lane] <= request[lane].word;
        slot_tag[lane]  <= request[lane].tag;
      end
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic             lane_any;
  logic [2:0]       lane_pick;
  logic [LANES-1:0] lane_onehot;
  logic [4:0]       lane_code;
  logic [5:0]       lane_word;
  logic [2:0]       lane_tag;
  logic [2:0]       last_lane;
  logic             host_busy;
  logic             host_eligible;
  logic             host_force;
  logic [3:0]       host_wait;
  logic             grant_host;
  logic             grant_lane;
  logic             grant;
  logic             grant_write;
  logic [4:0]       grant_code;
  logic [5:0]       grant_word;

  // Round robin from the lane after the last one served
  always_comb begin
    int candidate;

    lane_any    = 1'b0;
    lane_pick   = '0;
    lane_onehot = '0;
    for (int step = 1; step <= LANES; step++) begin
      candidate = int'(last_lane) + step;
      if (candidate >= LANES) begin
        candidate = candidate - LANES;
      end
      for (int index = 0; index < LANES; index++) begin
        if (!lane_any && index == candidate && slot_valid[index]) begin
          lane_any           = 1'b1;
          lane_pick          = 3'(index);
          lane_onehot[index] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    lane_code = '0;
    lane_word = '0;
    lane_tag  = '0;
    for (int index = 0; index < LANES; index++) begin
      if (lane_onehot[index]) begin
        lane_code = slot_code[index];
        lane_word = slot_word[index];
        lane_tag  = slot_tag[index];
      end
    end
  end

  // The host goes when no lane waits, or after HOST_WAIT_LIMIT cycles. Six
  // cycles of waiting and four of pipeline keep host_done within 12 cycles.
  assign host_eligible = host_valid & ~host_busy & ~bist_active;
  assign host_force    = host_wait == 4'(HOST_WAIT_LIMIT);
  assign grant_host    = host_eligible & (~lane_any | host_force);
  assign grant_lane    = lane_any & ~grant_host & ~bist_active;
  assign grant         = grant_host | grant_lane;
  assign grant_write   = grant_host & host_write;
  assign grant_code    = grant_host ? host_code : lane_code;
  assign grant_word    = grant_host ? host_word : lane_word;
  assign slot_served   = grant_lane ? lane_onehot : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= 3'(LANES - 1);
    end else if (grant_lane) begin
      last_lane <= lane_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait <= '0;
    end else if (host_eligible && !grant_host) begin
      host_wait <= host_wait + 4'd1;
    end else begin
      host_wait <= '0;
    end
  end

  // Busy from the grant through the host_done cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
    end else if (grant_host) begin
      host_busy <= 1'b1;
    end else if (host_done) begin
      host_busy <= 1'b0;
    end
  end

  // ==========================================================================
  // Memory pins
  // ==========================================================================

  // Addresses and write data load only on a grant, which needs a waiting
  // slot or a host request
  logic pin_clock;

  clock_gate u_pin_gate (
    .clk       (clk),
    .enable    ((|slot_valid) || host_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clock)
  );

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    logic selected;

    assign selected = grant & (grant_code[4:3] == 2'(memory));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_men[memory] <= 1'b0;
        mem_wen[memory] <= 1'b0;
        mem_ren[memory] <= 1'b0;
      end else begin
        mem_men[memory] <= selected;
        mem_wen[memory] <= selected & grant_write;
        mem_ren[memory] <= selected & ~grant_write;
      end
    end

    always_ff @(posedge pin_clock or negedge rst_n) begin
      if (!rst_n) begin
        mem_addr[memory] <= '0;
      end else if (selected) begin
        mem_addr[memory] <= {grant_code[2:0], grant_word};
      end
    end
  end

  always_ff @(posedge pin_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_din <= '0;
    end else if (grant_write) begin
      mem_din <= host_wdata;
    end
  end

  // ==========================================================================
  // Access pipeline
  // ==========================================================================

  typedef struct packed {
    logic       valid;
    logic       host;
    logic       write;
    logic [2:0] lane;
    logic [2:0] tag;
    logic [1:0] memory;
  } access_t;

  access_t access_pins;
  access_t access_dout;
  access_t access_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pins <= '0;
      access_dout <= '0;
      access_read <= '0;
    end else begin
      access_pins.valid  <= grant;
      access_pins.host   <= grant_host;
      access_pins.write  <= grant_write;
      access_pins.lane   <= lane_pick;
      access_pins.tag    <= lane_tag;
      access_pins.memory <= grant_code[4:3];
      access_dout        <= access_pins;
      access_read        <= access_dout;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [3:0][63:0] dout_pins;
  logic [3:0]       dout_clock;
  logic             data_clock;

  // One register at each macro's pins. It loads in the cycle in which its
  // macro's DOUT holds a read, and only the response reads it.
  for (genvar memory = 0; memory < 4; memory++) begin : g_dout
    logic [63:0] dout_word;

    clock_gate u_dout_gate (
      .clk       (clk),
      .enable    (access_dout.valid && !access_dout.write && access_dout.memory == 2'(memory)),
      .scan_en   (scan_en),
      .gated_clk (dout_clock[memory])
    );

    always_ff @(posedge dout_clock[memory] or negedge rst_n) begin
      if (!rst_n) begin
        dout_word <= '0;
      end else begin
        dout_word <= mem_dout[memory];
      end
    end

    assign dout_pins[memory] = dout_word;
  end

  // Shared response and host read register
  logic        response_valid;
  logic [2:0]  response_lane;
  logic [2:0]  response_tag;
  logic [63:0] response_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_lane  <= '0;
      response_tag   <= '0;
      host_done      <= 1'b0;
    end else begin
      response_valid <= access_read.valid & ~access_read.host;
      response_lane  <= access_read.lane;
      response_tag   <= access_read.tag;
      host_done      <= access_read.valid & access_read.host;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (access_read.valid && !access_read.write),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= dout_pins[access_read.memory];
    end
  end

  assign response = '{
    valid: response_valid,
    lane:  response_lane,
    tag:   response_tag,
    data:  response_data
  };

  assign host_rdata = response_data;

endmodule
