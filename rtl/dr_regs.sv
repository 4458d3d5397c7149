// Register file: identification, cuts, layer constants, status and event counters.
// Configuration registers are written on the AXI clock. The counters run on the core
// clock, because their increments are one-cycle pulses there. The AXI clock is the core
// clock with every second edge removed, so both sides read each other directly, and a
// counter is cleared only at the second core edge of the write, which is the AXI edge.
module dr_regs
  import dr_pkg::*;
#(
  // Layer constants at reset, the refit design's defaults, layer 5 first
  parameter logic [191:0] LAYER_GEOM_RESET = {
    32'h04004000, 32'h00CD1C9D, 32'h000403C4, 32'h0077EA2A, 32'h01EDD394, 32'h0400C000
  },
  parameter logic [191:0] LAYER_ERR_RESET = {
    32'h40000040, 32'h40000040, 32'h40000040, 32'h01000040, 32'h01000040, 32'h01000040
  }
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,

  input  logic         reg_write,
  input  logic [11:0]  reg_write_address,
  input  logic [31:0]  reg_write_data,
  input  logic [3:0]   reg_write_strobe,
  output logic         reg_write_error,
  input  logic         reg_read,
  input  logic [11:0]  reg_read_address,
  output logic [31:0]  reg_read_data,
  output logic         reg_read_error,

  output logic [2:0]   cfg_min_hits,
  output logic [1:0]   cfg_max_sweeps,
  output logic [191:0] cfg_layer_geom,
  output logic [191:0] cfg_layer_err,

  input  logic         status_event_in_chain,
  input  logic         status_mbist_active,
  input  logic         status_mbist_requested,

  input  logic         count_events_in,
  input  logic         count_candidates_in,
  input  logic         count_candidates_dropped,
  input  logic         count_candidates_outside,
  input  logic         count_events_truncated,
  input  logic         count_events_out,
  input  logic         count_survivors_out,
  input  logic         count_refits_one,
  input  logic         count_refits_two,
  input  logic         count_sweeps
);

  localparam int LAYERS = 6;
  localparam int COUNTERS = 10;

  // Word addresses (byte address / 4)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_PARAMS = 10'h001;
  localparam logic [9:0] WORD_CUTS = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_LAYER_GEOM = 10'h004;
  localparam logic [9:0] WORD_LAYER_ERR = 10'h00C;
  localparam logic [9:0] WORD_COUNTER = 10'h020;

  localparam logic [31:0] ID_VALUE = 32'h44520100;
  localparam logic [31:0] PARAMS_VALUE = {8'(INBUF_DEPTH), 8'(CAPACITY), 8'd8, 8'(CELLS_PER_TILE)};

  localparam logic [2:0] MIN_HITS_LOW = 3'd4;
  localparam logic [2:0] MIN_HITS_HIGH = 3'd6;
  localparam logic [1:0] MAX_SWEEPS_LOW = 2'd1;

  logic local_rst_n;
  logic write_enable;
  logic [9:0] write_word;
  logic [9:0] read_word;
  logic [2:0] written_min_hits;
  logic [1:0] written_max_sweeps;
  logic [COUNTERS-1:0] counter_increment;
  logic [COUNTERS-1:0] increment_q;
  logic [COUNTERS-1:0] clear_armed;
  logic [COUNTERS-1:0] counter_clear;
  logic [7:0] counter_byte [COUNTERS][4];
  logic [2:0] byte_full [COUNTERS];
  logic [3:0] byte_carry [COUNTERS];
  logic [31:0] read_value;
  logic read_mapped;

  // Own copy of the core reset, to keep its tree off the counters' carry paths
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // An address that is not word aligned is unmapped
  assign write_enable = reg_write && (reg_write_address[1:0] == 2'b00);
  assign write_word = reg_write_address[11:2];
  assign read_word = reg_read_address[11:2];

  // Cuts, clamped into their legal ranges
  assign written_min_hits = reg_write_data[2:0];
  assign written_max_sweeps = reg_write_data[5:4];

  always_ff @(posedge axi_clk) begin
    if (!local_rst_n) begin
      cfg_min_hits <= MIN_HITS_RESET;
      cfg_max_sweeps <= MAX_SWEEPS_RESET;
    end else if (write_enable && write_word == WORD_CUTS && reg_write_strobe[0]) begin
      if (written_min_hits < MIN_HITS_LOW) begin
        cfg_min_hits <= MIN_HITS_LOW;
      end else if (written_min_hits > MIN_HITS_HIGH) begin
        cfg_min_hits <= MIN_HITS_HIGH;
      end else begin
        cfg_min_hits <= written_min_hits;
      end
      if (written_max_sweeps < MAX_SWEEPS_LOW) begin
        cfg_max_sweeps <= MAX_SWEEPS_LOW;
      end else begin
        cfg_max_sweeps <= written_max_sweeps;
      end
    end
  end

  // Layer constants, byte writes
  always_ff @(posedge axi_clk) begin
    if (!local_rst_n) begin
      cfg_layer_geom <= LAYER_GEOM_RESET;
      cfg_layer_err <= LAYER_ERR_RESET;
    end else if (write_enable) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (write_word == WORD_LAYER_GEOM + 10'(layer) && reg_write_strobe[lane]) begin
            cfg_layer_geom[32*layer+8*lane +: 8] <= reg_write_data[8*lane +: 8];
          end
          if (write_word == WORD_LAYER_ERR + 10'(layer) && reg_write_strobe[lane]) begin
            cfg_layer_err[32*layer+8*lane +: 8] <= reg_write_data[8*lane +: 8];
          end
        end
      end
    end
  end

  // Counters in address order
  assign counter_increment = {
    count_sweeps,
    count_refits_two,
    count_refits_one,
    count_survivors_out,
    count_events_out,
    count_events_truncated,
    count_candidates_outside,
    count_candidates_dropped,
    count_candidates_in,
    count_events_in
  };

  // A write is held for one AXI cycle, two core cycles. The first core edge arms the clear
  // and the second, the AXI edge that ends the write, applies it. A read at that edge then
  // still sees the count before the clear.
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!local_rst_n) begin
        clear_armed[index] <= 1'b0;
      end else begin
        clear_armed[index] <= write_enable && (write_word == WORD_COUNTER + 10'(index));
      end
    end
  end

  assign counter_clear = clear_armed & {COUNTERS{reg_write}};

  // The increments come from all over the core, so they are registered here first
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= counter_increment;
    end
  end

  // Each counter is four bytes. A byte's carry out is a register that is set as the byte
  // reaches all ones, so the longest carry in one cycle is eight bits, and every byte still
  // moves at the same edge as the increment.
  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      byte_carry[index][0] = 1'b1;
      for (int part = 1; part < 4; part++) begin
        byte_carry[index][part] = byte_carry[index][part-1] && byte_full[index][part-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!local_rst_n || counter_clear[index]) begin
        for (int part = 0; part < 4; part++) begin
          counter_byte[index][part] <= '0;
        end
        byte_full[index] <= '0;
      end else if (increment_q[index]) begin
        for (int part = 0; part < 4; part++) begin
          if (byte_carry[index][part]) begin
            counter_byte[index][part] <= counter_byte[index][part] + 8'd1;
          end
        end
        for (int part = 0; part < 3; part++) begin
          if (byte_carry[index][part]) begin
            byte_full[index][part] <= (counter_byte[index][part] == 8'hFE);
          end
        end
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    read_mapped = 1'b0;
    if (reg_read_address[1:0] == 2'b00) begin
      if (read_word == WORD_ID) begin
        read_value = ID_VALUE;
        read_mapped = 1'b1;
      end
      if (read_word == WORD_PARAMS) begin
        read_value = PARAMS_VALUE;
        read_mapped = 1'b1;
      end
      if (read_word == WORD_CUTS) begin
        read_value = {26'd0, cfg_max_sweeps, 1'b0, cfg_min_hits};
        read_mapped = 1'b1;
      end
      if (read_word == WORD_STATUS) begin
        read_value = {29'd0, status_mbist_requested, status_mbist_active, status_event_in_chain};
        read_mapped = 1'b1;
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (read_word == WORD_LAYER_GEOM + 10'(layer)) begin
          read_value = cfg_layer_geom[32*layer +: 32];
          read_mapped = 1'b1;
        end
        if (read_word == WORD_LAYER_ERR + 10'(layer)) begin
          read_value = cfg_layer_err[32*layer +: 32];
          read_mapped = 1'b1;
        end
      end
      for (int index = 0; index < COUNTERS; index++) begin
        if (read_word == WORD_COUNTER + 10'(index)) begin
          read_value = {counter_byte[index][3], counter_byte[index][2], counter_byte[index][1], counter_byte[index][0]};
          read_mapped = 1'b1;
        end
      end
    end
  end

  assign reg_read_data = reg_read ? read_value : '0;
  assign reg_read_error = reg_read && !read_mapped;

  // Write decode, only for the response
  always_comb begin
    reg_write_error = 1'b1;
    if (reg_write_address[1:0] != 2'b00) begin
      reg_write_error = 1'b1;
    end else if (write_word <= WORD_STATUS) begin
      reg_write_error = 1'b0;
    end else if (write_word >= WORD_LAYER_GEOM && write_word < WORD_LAYER_GEOM + 10'(LAYERS)) begin
      reg_write_error = 1'b0;
    end else if (write_word >= WORD_LAYER_ERR && write_word < WORD_LAYER_ERR + 10'(LAYERS)) begin
      reg_write_error = 1'b0;
    end else if (write_word >= WORD_COUNTER && write_word < WORD_COUNTER + 10'(COUNTERS)) begin
      reg_write_error = 1'b0;
    end
  end

endmodule
