module smc_axi_regs #(
  parameter int MERGE_ENTRIES = 56
) (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_hold_n,

  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,

  input  logic all_tiles_idle,
  input  logic draining,
  input  logic testing,
  input  logic busy,
  input  logic [7:0] result_fail,
  input  logic [7:0] result_bank_done,
  input  logic result_done,
  input  logic [31:0] count_probes,
  input  logic [31:0] count_cresp,
  input  logic [31:0] count_resp_drop,
  input  logic [31:0] count_beat_drop,
  input  logic [31:0] count_lines,
  input  logic [4:0] error,

  output logic bist_start,
  output logic [4:0] clear_count,
  output logic [4:0] clear_error
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h004;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h005;
  localparam logic [9:0] ADDR_ERR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_CNT_PROBES = 10'h010;
  localparam logic [9:0] ADDR_CNT_CRESP = 10'h011;
  localparam logic [9:0] ADDR_CNT_RESP_DROP = 10'h012;
  localparam logic [9:0] ADDR_CNT_BEAT_DROP = 10'h013;
  localparam logic [9:0] ADDR_CNT_LINES = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h534D_4301;
  localparam logic [5:0] CONFIG_ENTRIES = 6'(MERGE_ENTRIES);
  localparam logic [5:0] CONFIG_BEATS = 6'(smc_pkg::LINK_BEATS);
  localparam logic [3:0] CONFIG_CREDITS = 4'(smc_pkg::PROBE_CREDITS);

  // protection and the unused byte lanes have no effect on any register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] unused_awprot;
  logic [2:0] unused_arprot;
  logic [26:0] unused_wdata;
  logic [2:0] unused_wstrb;
  logic [3:0] unused_addr_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_awprot = s_axi_awprot;
  assign unused_arprot = s_axi_arprot;
  assign unused_wdata = s_axi_wdata[31:5];
  assign unused_wstrb = s_axi_wstrb[3:1];
  assign unused_addr_low = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // write address and data
  logic aw_held;
  logic w_held;
  logic select_bist;
  logic select_error;
  logic [4:0] select_count;
  logic [4:0] write_bits;
  logic write_lane0;
  logic bvalid;
  logic write_pulse;
  logic [9:0] aw_word;

  assign aw_word = s_axi_awaddr[11:2];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
      write_pulse <= 1'b0;
    end else begin
      write_pulse <= aw_held && w_held;
      if (aw_held && w_held) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        bvalid <= 1'b1;
      end else begin
        if (s_axi_awvalid && s_axi_awready) begin
          aw_held <= 1'b1;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          w_held <= 1'b1;
        end
        if (s_axi_bready) begin
          bvalid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      select_bist <= aw_word == ADDR_BIST_CTRL;
      select_error <= aw_word == ADDR_ERR_STATUS;
      select_count[0] <= aw_word == ADDR_CNT_PROBES;
      select_count[1] <= aw_word == ADDR_CNT_CRESP;
      select_count[2] <= aw_word == ADDR_CNT_RESP_DROP;
      select_count[3] <= aw_word == ADDR_CNT_BEAT_DROP;
      select_count[4] <= aw_word == ADDR_CNT_LINES;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_bits <= s_axi_wdata[4:0];
      write_lane0 <= s_axi_wstrb[0];
    end
  end

  // nothing is taken while the core domain is in reset, since the registers behind the slave
  // would lose the write or read as 0
  // The hold is the last stage of the core reset synchronizer's chain for the slave, an axi_clk
  // flop that scan_mode holds released. It falls at the first axi_clk edge after the chain's first
  // stage has taken the port's fall (E1), which is E2 or E3, so no transfer completes at an
  // axi_clk edge after Ed (E3). It rises at the first axi_clk edge after R1, so transfers resume
  // at the first axi_clk edge after Rd (R3).
  assign s_axi_awready = axi_rst_n && core_hold_n && !aw_held && !bvalid;
  assign s_axi_wready = axi_rst_n && core_hold_n && !w_held && !bvalid;
  assign s_axi_bvalid = axi_rst_n && bvalid;
  assign s_axi_bresp = 2'b00;

  // write actions into the core clock
  // write_pulse is high for one axi_clk period, which covers two core edges, so only its first
  // core cycle acts. The selects and data stay put until the response has been taken.
  logic write_seen;
  logic core_write;

  always_ff @(posedge core_clk) begin
    write_seen <= write_pulse;
  end

  assign core_write = core_rst_n && write_pulse && !write_seen;
  assign bist_start = core_write && select_bist && write_lane0 && write_bits[0];
  assign clear_count = {5{core_write}} & select_count;
  assign clear_error = {5{core_write && select_error && write_lane0}} & write_bits;

  // reads
  // every core value read here is one core_clk register sampled on an axi_clk edge, which is also a
  // core edge, so all bits of a counter come from the same core cycle
  logic rvalid;
  logic [31:0] read_value;

  always_comb begin
    case (s_axi_araddr[11:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = {12'd0, CONFIG_CREDITS, 2'd0, CONFIG_BEATS, 2'd0, CONFIG_ENTRIES};
      ADDR_STATUS: read_value = {29'd0, testing, draining, all_tiles_idle};
      ADDR_BIST_STATUS: read_value = {14'd0, busy, result_done, result_bank_done, result_fail};
      ADDR_ERR_STATUS: read_value = {27'd0, error};
      ADDR_CNT_PROBES: read_value = count_probes;
      ADDR_CNT_CRESP: read_value = count_cresp;
      ADDR_CNT_RESP_DROP: read_value = count_resp_drop;
      ADDR_CNT_BEAT_DROP: read_value = count_beat_drop;
      ADDR_CNT_LINES: read_value = count_lines;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      rvalid <= 1'b0;
    end else if (s_axi_arvalid && s_axi_arready) begin
      rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_arready = axi_rst_n && core_hold_n && !rvalid;
  assign s_axi_rvalid = axi_rst_n && rvalid;
  assign s_axi_rresp = 2'b00;

  // a transfer needs the core's reset stage released: none completes after Ed, or at Rd or earlier
  no_transfer_in_core_reset: assert property (@(posedge axi_clk) disable iff (axi_rst_n !== 1'b1)
    ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready))
    |-> core_rst_n);

endmodule
