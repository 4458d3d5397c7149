// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST registers.
// The state machine and the shift registers run on the rising edge of TCK. The
// instruction, the MBIST start level and TDO change on the falling edge, as the
// standard asks. The MBIST result is read only once the synchronized done flag
// is seen, so the result bus is static whenever it is captured. The core reset
// clears that flag as well as TRST does, because it also clears the result.
module dr_tap #(
  parameter logic [31:0] IDCODE = 32'h1D501001
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        core_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [72:0] mbist_result
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0] INSTR_IDCODE       = 4'h1;
  localparam logic [3:0] INSTR_MBIST_CTRL   = 4'h4;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h5;

  tap_state_t state;
  tap_state_t next_state;

  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic bypass_shift;
  logic [31:0] idcode_shift;
  logic control_shift;
  logic [73:0] status_shift;
  logic done_rst_n;
  logic done_tck;
  logic select_idcode;
  logic select_control;
  logic select_status;
  logic data_out;

  // State machine
  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction decode, every other code selects BYPASS
  assign select_idcode = (instruction == INSTR_IDCODE);
  assign select_control = (instruction == INSTR_MBIST_CTRL);
  assign select_status = (instruction == INSTR_MBIST_STATUS);

  // Done flag into TCK, cleared by TRST and by the core reset
  // The core reset clears the flag at once, ahead of the clk edge that clears the result, so a
  // capture never takes the cleared result behind a stale done. Its release comes two clk edges
  // after rst_n rises, when done is already low.
  assign done_rst_n = trst_n && core_rst_n;

  dr_sync #(
    .WIDTH(1)
  ) u_done_sync (
    .clk(tck),
    .rst_n(done_rst_n),
    .d(mbist_done),
    .q(done_tck)
  );

  // Instruction shift register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // Data shift registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_shift <= 1'b0;
      idcode_shift <= '0;
      control_shift <= 1'b0;
      status_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
      idcode_shift <= IDCODE;
      control_shift <= mbist_start;
      // Result bits are taken only behind the synchronized done flag
      status_shift <= done_tck ? {mbist_result, 1'b1} : '0;
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
      if (select_idcode) begin
        idcode_shift <= {tdi, idcode_shift[31:1]};
      end
      if (select_control) begin
        control_shift <= tdi;
      end
      if (select_status) begin
        status_shift <= {tdi, status_shift[73:1]};
      end
    end
  end

  // Instruction and start level, updated on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTR_IDCODE;
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTR_IDCODE;
      mbist_start <= 1'b0;
    end else begin
      if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
      if (state == UPDATE_DR && select_control) begin
        mbist_start <= control_shift;
      end
    end
  end

  // Serial output
  always_comb begin
    if (select_idcode) begin
      data_out = idcode_shift[0];
    end else if (select_control) begin
      data_out = control_shift;
    end else if (select_status) begin
      data_out = status_shift[0];
    end else begin
      data_out = bypass_shift;
    end
  end

  // TDO is driven low outside the shift states because the port has no enable
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
