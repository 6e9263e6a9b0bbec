// Memory test four-state check
`timescale 1ns / 1ps

package mbist_xcheck_pkg;
  localparam int MACROS = 10;

  // Macro pins are judged once this is set
  bit checking = 0;

  // Edges at which each macro first sampled a new A_BIST_EN
  int entry_edge[MACROS] = '{default: -1};
  int exit_edge[MACROS] = '{default: -1};
  int entries[MACROS];
  int exits[MACROS];
  int pin_unknowns = 0;
endpackage

// Watch the test port and the enables of every macro
module mbist_xcheck_probe (
  input A_CLK,
  input A_MEN,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN
);
  import mbist_xcheck_pkg::*;

  int bank = -1;
  int edges = 0;
  logic clock_before = 1'bx;
  logic enable_before = 1'bx;

  // Count the macro's clock edges and note each new A_BIST_EN
  // No gate stands in front of a macro's clock, so its rising edges are
  // those of clk_core, and a rise from the unknown start counts as the first,
  // as in the bench. The pins are read at the falling edge, away from the
  // registers that drive them, and belong to the rising edge that follows.
  always @(A_CLK) begin
    if (clock_before !== 1'b1 && A_CLK === 1'b1)
      edges++;
    if (clock_before === 1'b1 && A_CLK === 1'b0 && checking && bank >= 0 && bank < MACROS) begin
      if ($isunknown({A_MEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})) begin
        pin_unknowns++;
        if (pin_unknowns <= 20)
          $display("mbist_xcheck: macro %0d has A_MEN %b A_BIST_EN %b A_BIST_MEN %b A_BIST_WEN %b A_BIST_REN %b before edge %0d",
                   bank, A_MEN, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, edges + 1);
      end
      if (enable_before === 1'b0 && A_BIST_EN === 1'b1) begin
        entries[bank]++;
        entry_edge[bank] = edges + 1;
      end
      if (enable_before === 1'b1 && A_BIST_EN === 1'b0) begin
        exits[bank]++;
        exit_edge[bank] = edges + 1;
      end
      enable_before = A_BIST_EN;
    end
    clock_before = A_CLK;
  end

  // Take the bank number from the instance path
  initial begin
    string path;
    int at;
    path = $sformatf("%m");
    at = -1;
    for (int i = 0; i + 4 <= path.len(); i++)
      if (path.substr(i, i + 3) == "slot") at = i + 4;
    if (at >= 0) begin
      while (at < path.len() && (path[at] < "0" || path[at] > "9")) at++;
      while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
        bank = (bank < 0 ? 0 : 10 * bank) + (path[at] - "0");
        at++;
      end
    end
    if (bank < 0 || bank >= MACROS)
      $error("mbist_xcheck: no bank number in the instance path %s", path);
  end
endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist mbist_xcheck_probe xcheck_probe (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_BIST_EN  (A_BIST_EN),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_WEN (A_BIST_WEN),
  .A_BIST_REN (A_BIST_REN)
);

module mbist_xcheck_tb;
  import mbist_xcheck_pkg::*;
  import sram_macro_pkg::*;

  // Reset lengths and the edges at which registers are reset
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int CORE_RESET_EDGE = 5;
  localparam int CFG_RESET_EDGE = 8;
  localparam int MAX_REPORTS = 20;

  // Registers
  localparam bit [7:0] ADDR_ID = 8'h00;
  localparam bit [7:0] ADDR_CTRL = 8'h04;
  localparam bit [7:0] ADDR_STATUS = 8'h10;
  localparam bit [7:0] ADDR_MBIST_CTRL = 8'h20;
  localparam bit [7:0] ADDR_MBIST_STATUS = 8'h24;
  localparam bit [7:0] ADDR_MBIST_FAIL = 8'h28;

  // Default test: every macro, both backgrounds
  localparam bit [31:0] MBIST_START = 32'h03FF_0031;
  localparam int PASSES = 20;
  localparam int TEST_CYCLES = 2562 * PASSES + 4;
  localparam int WRITES_PER_PASS = 1280;

  // Planted fault: macro 5, word 0x5A, bit 37 stuck at 0
  // March C- first reads it wrong in element 2 of the solid pass.
  localparam int FAULT_MACRO = 5;
  localparam int FAULT_ADDRESS = 8'h5A;
  localparam int FAULT_BIT = 37;
  localparam bit [31:0] STATUS_PASS = 32'h0000_0002;
  localparam bit [31:0] STATUS_FAIL = 32'h0000_0006 | (32'h1 << (16 + FAULT_MACRO));
  localparam bit [15:0] RECORD_FAIL = {1'b0, 3'd2, 4'(FAULT_MACRO), 8'(FAULT_ADDRESS)};

  // Time limits in clk_core cycles
  localparam int HANDSHAKE_LIMIT = 200;
  localparam int TEST_LIMIT = TEST_CYCLES + 2000;

  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [71:0] desc_data = '0;
  wire desc_ready;
  logic slot_strobe = 1'b0;
  wire chip_valid;
  wire [255:0] chip_data;
  wire [5:0] chip_cell;
  wire chip_first;
  wire chip_last;
  logic chip_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  fleurance dut (
    .clk_core      (clk_core),
    .cfg_clk       (cfg_clk),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .slot_strobe   (slot_strobe),
    .chip_valid    (chip_valid),
    .chip_data     (chip_data),
    .chip_cell     (chip_cell),
    .chip_first    (chip_first),
    .chip_last     (chip_last),
    .chip_ready    (chip_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Drive both clocks from one time base
  // cfg_clk toggles in the same statement group as the rising clk_core, so
  // its edges coincide with every second clk_core edge without a delta between them.
  real period_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $error("mbist_xcheck: no clk_core period, give +period_ns=NS");
      $finish;
    end
    $display("mbist_xcheck: both resets low from time 0, clk_core period %0.4f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Count the edges of each domain
  int core_edges = 0;
  int cfg_edges = 0;

  always @(posedge clk_core) core_edges <= core_edges + 1;
  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  // Release each reset after its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("mbist_xcheck: rst_core_n released after %0d clk_core edges at %0.2f ns", CORE_RESET_CYCLES, $realtime);
  end

  initial begin
    repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    rst_cfg_n = 1'b1;
    $display("mbist_xcheck: rst_cfg_n released after %0d cfg_clk edges at %0.2f ns", CFG_RESET_CYCLES, $realtime);
  end

  // Check the control outputs in the middle of each clk_core cycle
  // chip_data is judged only while chip_valid is high, and s_axi_rdata only
  // while s_axi_rvalid is high.
  int unknowns = 0;
  int core_checked = 0;
  int cfg_checked = 0;
  int errors = 0;

  task automatic judge(input string name, input bit unknown, input string value);
    if (unknown) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS)
        $display("mbist_xcheck: %s is %s at %0.2f ns (clk_core edge %0d)", name, value, $realtime, core_edges);
    end
  endtask

  always @(negedge clk_core) begin
    if (core_edges >= CORE_RESET_EDGE) begin
      judge("desc_ready", $isunknown(desc_ready), $sformatf("%b", desc_ready));
      judge("chip_valid", $isunknown(chip_valid), $sformatf("%b", chip_valid));
      judge("chip_cell", $isunknown(chip_cell), $sformatf("%b", chip_cell));
      judge("chip_first", $isunknown(chip_first), $sformatf("%b", chip_first));
      judge("chip_last", $isunknown(chip_last), $sformatf("%b", chip_last));
      judge("scan_out", $isunknown(scan_out), $sformatf("%b", scan_out));
      if (chip_valid === 1'b1)
        judge("chip_data", $isunknown(chip_data), $sformatf("%h", chip_data));
      core_checked++;
    end
    if (cfg_edges >= CFG_RESET_EDGE) begin
      judge("s_axi_awready", $isunknown(s_axi_awready), $sformatf("%b", s_axi_awready));
      judge("s_axi_wready", $isunknown(s_axi_wready), $sformatf("%b", s_axi_wready));
      judge("s_axi_arready", $isunknown(s_axi_arready), $sformatf("%b", s_axi_arready));
      judge("s_axi_bvalid", $isunknown(s_axi_bvalid), $sformatf("%b", s_axi_bvalid));
      judge("s_axi_bresp", $isunknown(s_axi_bresp), $sformatf("%b", s_axi_bresp));
      judge("s_axi_rvalid", $isunknown(s_axi_rvalid), $sformatf("%b", s_axi_rvalid));
      judge("s_axi_rresp", $isunknown(s_axi_rresp), $sformatf("%b", s_axi_rresp));
      if (s_axi_rvalid === 1'b1)
        judge("s_axi_rdata", $isunknown(s_axi_rdata), $sformatf("%h", s_axi_rdata));
      cfg_checked++;
    end
  end

  // Report a failed expectation
  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("mbist_xcheck: ERROR %s", text);
  endtask

  // Wait for the middle of the clk_core cycle before a rising cfg_clk edge
  // Inputs change and outputs are read there, away from every clock edge.
  task automatic before_cfg_edge();
    do @(negedge clk_core); while (cfg_clk !== 1'b0);
  endtask

  // Write one register as software does
  // The handshake edge is the clk_core edge of the cfg_clk edge that accepts
  // the write.
  task automatic axi_write(input bit [7:0] address, input bit [31:0] data, output int handshake);
    int waited;
    before_cfg_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    handshake = -1;
    while (handshake < 0) begin
      before_cfg_edge();
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        handshake = core_edges + 1;
      else if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("write of %h to %h not accepted", data, address));
        finish_run();
      end
    end
    before_cfg_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("no response to the write of %h to %h", data, address));
        finish_run();
      end
      before_cfg_edge();
    end
    if (s_axi_bresp !== 2'b00)
      fail($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
  endtask

  // Read one register as software does
  task automatic axi_read(input bit [7:0] address, output logic [31:0] data, output int accepted);
    int waited;
    before_cfg_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    accepted = -1;
    while (accepted < 0) begin
      before_cfg_edge();
      if (s_axi_arready === 1'b1)
        accepted = core_edges + 1;
      else if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("read of %h not accepted", address));
        finish_run();
      end
    end
    before_cfg_edge();
    s_axi_arvalid = 1'b0;
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      if (++waited > HANDSHAKE_LIMIT) begin
        fail($sformatf("no data for the read of %h", address));
        finish_run();
      end
      before_cfg_edge();
    end
    data = s_axi_rdata;
    if ($isunknown(data))
      fail($sformatf("read of %h returned %h", address, data));
    if (s_axi_rresp !== 2'b00)
      fail($sformatf("read of %h answered %b", address, s_axi_rresp));
  endtask

  // Stop the core and wait until nothing is on its way
  task automatic stop_core();
    logic [31:0] value;
    int handshake, accepted, tries;
    axi_write(ADDR_CTRL, 32'h0000_0006, handshake);
    tries = 0;
    do begin
      axi_read(ADDR_STATUS, value, accepted);
      if (++tries > 50) begin
        fail($sformatf("STATUS still reads %h", value));
        finish_run();
      end
    end while (value[1:0] !== 2'b00);
    $display("mbist_xcheck: core stopped, STATUS %h", value);
  endtask

  // Run the default test and poll until BUSY falls
  // BUSY falls after edge S + TEST_CYCLES. A read accepted at edge R returns
  // the status after edge R - 1, so the last read that saw BUSY and the first
  // that did not bound the falling edge.
  int start_edge = -1;
  int busy_edge = -1;
  int done_edge = -1;
  int polls = 0;
  logic [31:0] final_status;
  logic [31:0] final_record;

  task automatic run_test();
    logic [31:0] value;
    int handshake, accepted;
    axi_write(ADDR_MBIST_CTRL, MBIST_START, handshake);
    start_edge = handshake + 1;
    $display("mbist_xcheck: MBIST_CTRL %h written at edge %0d, start seen at edge %0d", MBIST_START, handshake, start_edge);
    forever begin
      axi_read(ADDR_MBIST_STATUS, value, accepted);
      polls++;
      if (value[0] === 1'b1)
        busy_edge = accepted;
      else if (value[0] === 1'b0 && busy_edge >= 0) begin
        done_edge = accepted;
        break;
      end
      else if (busy_edge < 0 && accepted > start_edge + 20) begin
        fail($sformatf("BUSY never rose, MBIST_STATUS %h", value));
        break;
      end
      if (accepted > start_edge + TEST_LIMIT) begin
        fail($sformatf("BUSY still high %0d cycles after the start", accepted - start_edge));
        finish_run();
      end
    end
    axi_read(ADDR_MBIST_STATUS, final_status, accepted);
    axi_read(ADDR_MBIST_FAIL, final_record, accepted);
  endtask

  // Judge the macros' view of the test
  task automatic check_macros(input bit fault);
    int length;
    for (int m = 0; m < MACROS; m++) begin
      if (entries[m] != 1 || exits[m] != 1)
        fail($sformatf("macro %0d entered test mode %0d times and left it %0d times", m, entries[m], exits[m]));
      if (entry_edge[m] != entry_edge[0] || exit_edge[m] != exit_edge[0])
        fail($sformatf("macro %0d saw A_BIST_EN at edges %0d to %0d, macro 0 at %0d to %0d",
                       m, entry_edge[m], exit_edge[m], entry_edge[0], exit_edge[0]));
      if (bist_writes[m] != 2 * WRITES_PER_PASS || bist_reads[m] != 2 * WRITES_PER_PASS)
        fail($sformatf("macro %0d took %0d writes and %0d reads, expected %0d each",
                       m, bist_writes[m], bist_reads[m], 2 * WRITES_PER_PASS));
      if (solid_writes[m][0] != WRITES_PER_PASS || board_writes[m][1] != WRITES_PER_PASS)
        fail($sformatf("macro %0d took %0d solid and %0d checkerboard writes in March C- order, expected %0d each",
                       m, solid_writes[m][0], board_writes[m][1], WRITES_PER_PASS));
      if (odd_write_data[m] != 0)
        fail($sformatf("macro %0d took %0d writes of other data", m, odd_write_data[m]));
      if (functional_in_test[m] != 0)
        fail($sformatf("macro %0d took %0d functional accesses in test mode", m, functional_in_test[m]));
    end
    if (fault && planted[FAULT_MACRO] != 1)
      fail($sformatf("the macro model planted the fault %0d times", planted[FAULT_MACRO]));
    if (!fault && planted.sum() != 0)
      fail("the macro model planted a fault in the clean run");

    // Derive the test length from the macros' entry and exit
    // A_BIST_EN is first sampled at S + 1 and last at X + 2, and BUSY falls
    // after X + 3.
    if (entry_edge[0] < 0 || exit_edge[0] < 0) begin
      $display("mbist_xcheck: FIGURE cycles none");
      fail("the macros did not enter and leave test mode");
      return;
    end
    length = exit_edge[0] + 1 - start_edge;
    $display("mbist_xcheck: FIGURE cycles %0d", length);
    if (entry_edge[0] != start_edge + 1)
      fail($sformatf("the macros entered test mode at edge %0d, expected %0d", entry_edge[0], start_edge + 1));
    if (length != TEST_CYCLES)
      fail($sformatf("the test took %0d cycles, expected %0d", length, TEST_CYCLES));
    if (!(start_edge + length > busy_edge - 1 && start_edge + length <= done_edge - 1))
      fail($sformatf("BUSY fell after edge %0d, outside the reads at edges %0d and %0d",
                     start_edge + length, busy_edge, done_edge));
  endtask

  // Report and finish
  task automatic finish_run();
    $display("mbist_xcheck: %0d clk_core and %0d cfg_clk samples, %0d unknown outputs, %0d unknown macro pins",
             core_checked, cfg_checked, unknowns, pin_unknowns);
    $display("mbist_xcheck: FIGURE unknowns %0d", unknowns + pin_unknowns);
    if (core_checked == 0 || cfg_checked == 0)
      fail("the outputs were never sampled");
    if (unknowns > 0)
      fail($sformatf("%0d unknown control output values after reset", unknowns));
    if (pin_unknowns > 0)
      fail($sformatf("%0d unknown macro enables after reset", pin_unknowns));
    if (errors > MAX_REPORTS)
      $display("mbist_xcheck: %0d more errors", errors - MAX_REPORTS);
    if (errors > 0)
      $error("mbist_xcheck: FAIL, %0d errors", errors);
    else
      $display("mbist_xcheck: PASS");
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    wait (core_edges == TEST_LIMIT + 5000);
    fail($sformatf("no end after %0d clk_core cycles", core_edges));
    finish_run();
  end

  initial begin
    logic [31:0] value;
    int accepted;
    bit fault;
    fault_t stuck;

    // Plant the fault through the macro model
    fault = $test$plusargs("sram_faults");
    if (fault) begin
      planned.delete();
      stuck.kind = FAULT_STUCK_0;
      stuck.macro = FAULT_MACRO;
      stuck.address = FAULT_ADDRESS;
      stuck.other = 0;
      stuck.bit_index = FAULT_BIT;
      stuck.value = 0;
      stuck.state = 0;
      planned.push_back(stuck);
      $display("mbist_xcheck: fault planted, macro %0d word %0d bit %0d stuck at 0", FAULT_MACRO, FAULT_ADDRESS, FAULT_BIT);
    end

    // Judge the macro pins from the reset edge, and the A_BIST_EN rule once both resets are over
    wait (core_edges == CORE_RESET_EDGE);
    @(negedge clk_core);
    checking = 1;
    wait (core_edges == 20);
    @(negedge clk_core);
    rule_excused = 0;
    if (instances != MACROS)
      fail($sformatf("%0d macro models found, expected %0d", instances, MACROS));

    // Run the test as software does
    axi_read(ADDR_ID, value, accepted);
    $display("mbist_xcheck: ID %h", value);
    axi_read(ADDR_MBIST_STATUS, value, accepted);
    if (value !== 32'h0)
      fail($sformatf("MBIST_STATUS reads %h after reset, expected 0", value));
    axi_read(ADDR_MBIST_FAIL, value, accepted);
    if (value !== 32'h0)
      fail($sformatf("MBIST_FAIL reads %h after reset, expected 0", value));
    stop_core();
    run_test();
    $display("mbist_xcheck: FIGURE status %h", final_status);
    $display("mbist_xcheck: FIGURE record %h", final_record[15:0]);
    $display("mbist_xcheck: BUSY fell between the reads at edges %0d and %0d, %0d reads", busy_edge, done_edge, polls);

    // Judge the result
    if (fault) begin
      if (final_status !== STATUS_FAIL)
        fail($sformatf("MBIST_STATUS reads %h, expected %h", final_status, STATUS_FAIL));
      if (final_record !== {16'h0, RECORD_FAIL})
        fail($sformatf("MBIST_FAIL reads %h, expected %h", final_record, RECORD_FAIL));
    end
    else if (final_status !== STATUS_PASS)
      fail($sformatf("MBIST_STATUS reads %h, expected %h", final_status, STATUS_PASS));
    if (rule_violations != 0)
      fail($sformatf("%0d breaches of the A_BIST_EN rule", rule_violations));
    check_macros(fault);
    repeat (20) before_cfg_edge();
    finish_run();
  end

endmodule
