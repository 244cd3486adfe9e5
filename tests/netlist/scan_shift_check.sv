`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 8,
  parameter int LENGTH [CHAINS] = '{default: 1},
  parameter bit INVERTS [CHAINS] = '{default: 0},
  parameter bit TRACED [CHAINS] = '{default: 1},
  parameter int LONGEST = 1,
  parameter int PATTERN = 128
) (
  input  logic clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int SHIFTS = LONGEST + PATTERN;

  logic sent [CHAINS][SHIFTS + 1];
  logic seen [CHAINS][SHIFTS + 1];
  logic [31:0] lfsr [CHAINS];
  int shift;
  int passed;
  int failed;

  // each chain gets its own maximal-length sequence, so two chains crossed show as failures
  function automatic logic [31:0] next_state(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // the shift after which the last PATTERN bits seen match what was sent, or -1
  function automatic int delay_found(int chain, bit invert);
    for (int delay = 0; delay <= SHIFTS - PATTERN + 1; delay++) begin
      bit match = 1;
      for (int at = SHIFTS - PATTERN + 1; at <= SHIFTS && match; at++)
        if (seen[chain][at] !== (sent[chain][at - delay] ^ invert))
          match = 0;
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      for (int at = 0; at <= SHIFTS; at++) begin
        sent[chain][at] = lfsr[chain][0];
        lfsr[chain] = next_state(lfsr[chain]);
      end
    end
    foreach (scan_in[chain])
      scan_in[chain] = sent[chain][0];

    // drive on the falling edge, look at the output before the next shift
    for (shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][shift] = scan_out[chain];
        scan_in[chain] = sent[chain][shift];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int first_wrong = -1;
      automatic string polarity = INVERTS[chain] ? "inverting" : "not inverting";
      for (int at = LENGTH[chain]; at <= SHIFTS; at++)
        if (seen[chain][at] !== (sent[chain][at - LENGTH[chain]] ^ INVERTS[chain])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = at;
        end
      if (wrong == 0 && TRACED[chain]) begin
        passed++;
        $display("chain %0d: %0d flops, %s, pattern returned after %0d shifts: pass", chain, LENGTH[chain], polarity, LENGTH[chain]);
      end else begin
        automatic int delay = delay_found(chain, INVERTS[chain]);
        automatic int delay_inverse = delay_found(chain, !INVERTS[chain]);
        string found;
        if (delay >= 0)
          found = $sformatf("the pattern returns after %0d shifts", delay);
        else if (delay_inverse >= 0)
          found = $sformatf("the pattern returns with the other polarity after %0d shifts", delay_inverse);
        else
          found = "the pattern never returns";
        failed++;
        if (!TRACED[chain])
          $display("chain %0d: %0d flops, %s, FAIL: netlist not as stitched, %0d of %0d bits differ, %s", chain, LENGTH[chain], polarity, wrong, SHIFTS - LENGTH[chain] + 1, found);
        else
          $display("chain %0d: %0d flops, %s, FAIL: %0d of %0d bits differ from shift %0d on, %s", chain, LENGTH[chain], polarity, wrong, SHIFTS - LENGTH[chain] + 1, first_wrong, found);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
