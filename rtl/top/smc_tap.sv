module smc_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic bist_start,
  input  logic bist_done,
  input  logic [7:0] bist_fail,
  input  logic [7:0] bist_bank_done
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1534_3001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // bist status from the core clock
  // done is synchronized, and the result bits are kept in a tck register that follows them while
  // the synchronized done is low and holds them while it is high
  // a new run changes them only while done is low, and a core reset clears them while the
  // synchronized done may still be high for up to three tck periods, which the held copy covers
  logic done_sync;
  logic [7:0] held_fail;
  logic [7:0] held_bank_done;
  logic [16:0] status;

  smc_sync u_done_sync (
    .clk(tck),
    .d(bist_done),
    .q(done_sync)
  );

  always_ff @(posedge tck) begin
    if (!done_sync) begin
      held_fail <= bist_fail;
      held_bank_done <= bist_bank_done;
    end
  end

  assign status = {held_bank_done & {8{done_sync}}, held_fail & {8{done_sync}}, done_sync};

  // data registers
  // idcode and bist status share one shift register, bypass and bist control use its bit 0
  logic [31:0] dr;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr <= IDCODE_VALUE;
        IR_BIST_STATUS: dr[16:0] <= status;
        default: dr[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr <= {tdi, dr[31:1]};
        IR_BIST_STATUS: dr[16:0] <= {tdi, dr[16:1]};
        default: dr[0] <= tdi;
      endcase
    end
  end

  // update and output on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start <= 1'b0;
      tdo <= 1'b0;
    end else begin
      bist_start <= (state == UPDATE_DR) && (ir == IR_BIST_CTRL) && dr[0];
      if (state == SHIFT_IR) begin
        tdo <= ir_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= dr[0];
      end else begin
        tdo <= 1'b0;
      end
    end
  end

  // every run tests all eight banks, so a captured done always comes with all eight bank bits
  // verilator lint_off SYNCASYNCNET
  bist_status_consistent: assert property (@(posedge tck) disable iff (trst_n !== 1'b1)
    ((state == CAPTURE_DR) && (ir == IR_BIST_STATUS) && done_sync) |-> (held_bank_done == 8'hFF));
  // verilator lint_on SYNCASYNCNET

endmodule
