`timescale 1ns/1ps

module smc_top_tap_tb;

  localparam int RESET_CYCLES = 16;
  localparam int BIST_POLLS = 16;
  localparam int BANKS = 8;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNASSIGNED = 4'b0101;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;

  // the AXI clock rises with every other core clock edge, in the same time step
  initial forever begin
    #0.476 core_clk = 1'b1;
    axi_clk = 1'b1;
    #0.476 core_clk = 1'b0;
    #0.476 core_clk = 1'b1;
    #0.476 core_clk = 1'b0;
    axi_clk = 1'b0;
  end

  always #20 tap_tck = ~tap_tck;

  smc_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .home_probe_valid('0),
    .home_probe_ready(),
    .home_probe_data('0),
    .home_cresp_valid(),
    .home_cresp_data(),
    .home_ret_valid(),
    .home_ret_ready('1),
    .home_ret_data(),
    .quad_probe_valid(),
    .quad_probe_data(),
    .quad_probe_credit('0),
    .quad_resp_valid('0),
    .quad_resp_data('0),
    .quad_data_valid('0),
    .quad_data_data('0),
    .quad_data_tag('0),
    .quad_data_credit(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_awprot('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b1),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_arprot('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b1),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_trst_n(tap_trst_n),
    .tap_tdo(tap_tdo),
    .scan_in('0),
    .scan_out(),
    .scan_en(1'b0),
    .scan_mode(1'b0)
  );

  // results
  int passed;
  int failed;

  function automatic void report(string name, bit good, string detail);
    if (good) begin
      passed++;
      $display("check %s: %s: pass", name, detail);
    end else begin
      failed++;
      $display("check %s: FAIL: %s", name, detail);
    end
  endfunction

  // TAP master: TMS and TDI change on the falling edge of TCK, TDO is taken on the rising edge
  int ir_scans;
  int ir_captures_wrong;
  int idle_steps;
  int idle_tdo_high;

  task automatic step(bit tms, bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // TDO must be low outside Shift-IR and Shift-DR
  task automatic move(bit tms);
    logic tdo;
    step(tms, 1'b0, tdo);
    idle_steps++;
    if (tdo !== 1'b0)
      idle_tdo_high++;
  endtask

  // TRST released in the low phase of TCK with TMS low, so the next rising edge enters Run-Test/Idle
  task automatic trst_pulse();
    @(posedge tap_tck);
    tap_tms = 1'b0;
    tap_trst_n = 1'b0;
    @(negedge tap_tck);
    #10 tap_trst_n = 1'b1;
    @(posedge tap_tck);
  endtask

  task automatic tms_reset();
    repeat (5)
      move(1'b1);
    move(1'b0);
  endtask

  // each scan starts and ends in Run-Test/Idle
  task automatic instruction(logic [3:0] code);
    logic [3:0] captured;
    logic tdo;
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    move(1'b1);
    move(1'b0);
    ir_scans++;
    if (captured !== 4'b0001) begin
      ir_captures_wrong++;
      $display("%t: Capture-IR shifted out %b before instruction %b, expected 0001", $realtime, captured, code);
    end
  endtask

  task automatic data(int length, logic [63:0] shifted_in, output logic [63:0] shifted_out);
    logic tdo;
    shifted_out = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1, shifted_in[index], tdo);
      shifted_out[index] = tdo;
    end
    move(1'b1);
    move(1'b0);
  endtask

  // a 32-bit register shifted 64 times returns its capture, then what went in
  task automatic check_idcode(string name, logic [31:0] expected);
    logic [31:0] pattern = 32'h6c8e_9cf5;
    logic [63:0] seen;
    data(64, {32'h0, pattern}, seen);
    report(name, seen === {pattern, expected},
      $sformatf("captured %08h against %08h, then %08h of the %08h shifted in", seen[31:0], expected, seen[63:32], pattern));
  endtask

  // a one-bit register returns its capture of 0, then the pattern one shift late
  task automatic check_bypass(string name);
    logic [15:0] pattern = 16'hb38f;
    logic [63:0] seen;
    data(16, {48'h0, pattern}, seen);
    report(name, seen[15:0] === {pattern[14:0], 1'b0},
      $sformatf("shifted out %04h for %04h shifted in", seen[15:0], pattern));
  endtask

  task automatic check_tap_rules();
    report("capture-ir", ir_captures_wrong == 0,
      $sformatf("%0d of %0d instruction scans shifted out 0001 from Capture-IR", ir_scans - ir_captures_wrong, ir_scans));
    report("tdo-idle", idle_tdo_high == 0,
      $sformatf("TDO high at %0d of %0d rising edges outside the shift states", idle_tdo_high, idle_steps));
  endtask

  // IDCODE and BYPASS
  task automatic run_idcode(logic [31:0] idcode);
    check_idcode("idcode-trst", idcode);
    instruction(IR_BYPASS);
    check_bypass("bypass-1111");
    instruction(IR_UNASSIGNED);
    check_bypass("bypass-0101");
    tms_reset();
    check_idcode("idcode-tms-reset", idcode);
    instruction(IR_BYPASS);
    instruction(IR_IDCODE);
    check_idcode("idcode-selected", idcode);
    check_tap_rules();
  endtask

  // BIST_STATUS, shifted eight times more than its length so that a marker shows its length
  task automatic read_status(output logic [16:0] status, output bit length_good);
    logic [7:0] marker = 8'ha5;
    logic [63:0] seen;
    data(25, {56'h0, marker}, seen);
    status = seen[16:0];
    length_good = seen[24:17] === marker;
  endtask

  // BIST started and read through the TAP
  task automatic run_bist();
    logic [63:0] seen;
    logic [16:0] status;
    bit length_good;
    int wrong_length;
    realtime started;
    int polls;

    instruction(IR_BIST_STATUS);
    read_status(status, length_good);
    report("status-reset", status === 17'h0 && length_good,
      $sformatf("BIST_STATUS %05h after the core reset, %0s", status, length_good ? "17 bits long" : "not 17 bits long"));

    instruction(IR_BIST_CTRL);
    data(1, 64'h1, seen);
    started = $realtime;

    instruction(IR_BIST_STATUS);
    polls = 0;
    wrong_length = 0;
    do begin
      read_status(status, length_good);
      polls++;
      if (!length_good)
        wrong_length++;
    end while (status[0] !== 1'b1 && polls < BIST_POLLS);
    report("done", status[0] === 1'b1 && wrong_length == 0,
      $sformatf("done %b at read %0d, %0.1f ns after Update-DR of BIST_CTRL, %0d reads not 17 bits long",
        status[0], polls, $realtime - started, wrong_length));

    for (int bank = 0; bank < BANKS; bank++)
      report($sformatf("bank-%0d", bank), length_good && status[0] === 1'b1 && status[1 + bank] === 1'b0 && status[9 + bank] === 1'b1,
        $sformatf("fail %b, done %b%0s", status[1 + bank], status[9 + bank], length_good ? "" : ", read from a register not 17 bits long"));
    check_tap_rules();
  endtask

  initial begin
    string run;
    logic [31:0] idcode;

    $timeformat(-9, 3, " ns", 10);
    passed = 0;
    failed = 0;
    idcode = 32'h1534_3001;
    void'($value$plusargs("idcode=%h", idcode));
    if (!$value$plusargs("run=%s", run))
      run = "";

    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    trst_pulse();

    case (run)
      "idcode": run_idcode(idcode);
      "bist": run_bist();
      default: $display("unknown run '%s', give +run=idcode or +run=bist", run);
    endcase

    $display("%0d checks passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $error("%0d TAP checks failed", failed);
    $finish;
  end

endmodule
