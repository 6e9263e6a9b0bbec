// Slot bank beside its reference
`timescale 1ns / 1ps

module slot_bank_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int MAX_REPORTS = 10;
  localparam int PROGRESS_CYCLES = 5000;

  // Shared inputs of both units
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        read = 1'b0;
  logic [7:0]  read_address = '0;
  logic        write = 1'b0;
  logic [7:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic        write_pending = 1'b0;
  logic        bist_select = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_memory_enable = 1'b0;
  logic        bist_write_enable = 1'b0;
  logic        bist_read_enable = 1'b0;
  logic [7:0]  bist_address = '0;
  logic        bist_data = 1'b0;
  logic        bist_read_done = 1'b0;
  wire  [63:0] read_data;
  wire  [63:0] reference_read_data;

  slot_bank bank (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .read               (read),
    .read_address       (read_address),
    .write              (write),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_pending      (write_pending),
    .read_data          (read_data),
    .bist_select        (bist_select),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_read_done     (bist_read_done)
  );

  slot_bank_reference reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .read               (read),
    .read_address       (read_address),
    .write              (write),
    .write_address      (write_address),
    .write_data         (write_data),
    .read_data          (reference_read_data),
    .bist_select        (bist_select),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_read_done     (bist_read_done)
  );

  // Generate the stimulus from a seeded xorshift
  // The bench keeps its own generator, so that a seed gives the same stimulus
  // in every simulator.
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return low + int'(random64() % (64'(high) - 64'(low) + 64'd1));
  endfunction

  function automatic bit chance(int unsigned percent);
    return random64() % 64'd100 < 64'(percent);
  endfunction

  // Run the clock
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  // Counters of the run
  bit checking = 1'b0;
  int cycles = 20000;
  int seed = 1;
  int compared = 0;
  int reads = 0;
  int writes = 0;
  int macro_reads = 0;
  int macro_writes = 0;
  int pending_idle = 0;
  int din_differs_on_read = 0;
  int test_cycles = 0;
  int unknown_cycles = 0;
  bit read_data_known = 1'b0;
  int data_changes = 0;
  logic [63:0] last_read_data;
  int mismatches = 0;

  task automatic report(string name, logic [63:0] value, logic [63:0] expected);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("unit-bank: MISMATCH %s is %0h, reference %0h at cycle %0d (%0.2f ns)",
               name, value, expected, compared, $realtime);
  endtask

  // Compare both units in the middle of every cycle
  // Inputs change 1 ns after the rising edge, so the macro pins here are the
  // values that the macro samples at the next edge.
  always @(negedge clk) begin
    if (checking) begin
      compared++;
      if (read_data !== reference_read_data)
        report("read_data", read_data, reference_read_data);
      if (read_data !== last_read_data)
        data_changes++;
      last_read_data = read_data;
      if (!$isunknown(reference_read_data))
        read_data_known = 1'b1;
      else if (read_data_known)
        unknown_cycles++;
      if (bank.memory.macro.A_MEN === 1'b1 || reference.memory.macro.A_MEN === 1'b1) begin
        if (bank.memory.macro.A_MEN !== reference.memory.macro.A_MEN)
          report("A_MEN", 64'(bank.memory.macro.A_MEN), 64'(reference.memory.macro.A_MEN));
        if (bank.memory.macro.A_WEN !== reference.memory.macro.A_WEN)
          report("A_WEN", 64'(bank.memory.macro.A_WEN), 64'(reference.memory.macro.A_WEN));
        if (bank.memory.macro.A_REN !== reference.memory.macro.A_REN)
          report("A_REN", 64'(bank.memory.macro.A_REN), 64'(reference.memory.macro.A_REN));
        if (bank.memory.macro.A_ADDR !== reference.memory.macro.A_ADDR)
          report("A_ADDR", 64'(bank.memory.macro.A_ADDR), 64'(reference.memory.macro.A_ADDR));

        // Compare A_DIN and A_BM on writes only, since the macro reads A_DIN on a write alone
        if (bank.memory.macro.A_WEN === 1'b1) begin
          macro_writes++;
          if (bank.memory.macro.A_DIN !== reference.memory.macro.A_DIN)
            report("A_DIN", bank.memory.macro.A_DIN, reference.memory.macro.A_DIN);
          if (bank.memory.macro.A_BM !== reference.memory.macro.A_BM)
            report("A_BM", bank.memory.macro.A_BM, reference.memory.macro.A_BM);
        end else if (bank.memory.macro.A_REN === 1'b1) begin
          macro_reads++;
          if (bank.memory.macro.A_DIN !== reference.memory.macro.A_DIN)
            din_differs_on_read++;
        end
      end
    end
  end

  // Choose the traffic of one phase
  // pending_mode 0 holds write_pending equal to write, 1 holds it high and 2
  // raises it at random besides every write. A narrow address window makes
  // reads find recently written words.
  int phase_left = 0;
  int pending_mode = 0;
  int read_percent = 30;
  int write_percent = 30;
  int pending_percent = 50;
  logic [7:0] window_base = '0;
  logic [7:0] window_mask = 8'hff;

  task automatic new_phase();
    phase_left = pick(50, 600);
    pending_mode = pick(0, 2);
    read_percent = pick(0, 60);
    write_percent = pick(0, 100 - read_percent);
    pending_percent = pick(10, 90);
    window_base = 8'(random64());
    window_mask = chance(50) ? 8'h07 : 8'hff;
  endtask

  function automatic logic [7:0] address_in_window();
    return window_base + (8'(random64()) & window_mask);
  endfunction

  // Drive one functional cycle
  // read and write are never high together, and write_pending is high in
  // every cycle with a write.
  task automatic drive_traffic();
    int unsigned roll;
    if (phase_left == 0)
      new_phase();
    phase_left--;
    roll = pick(0, 99);
    read = roll < read_percent;
    write = !read && roll < read_percent + write_percent;
    read_address = address_in_window();
    write_address = address_in_window();
    write_data = random64();
    case (pending_mode)
      0: write_pending = write;
      1: write_pending = 1'b1;
      default: write_pending = write || chance(pending_percent);
    endcase
    if (read)
      reads++;
    if (write)
      writes++;
    if (write_pending && !write)
      pending_idle++;
  endtask

  // Drive the test inputs at random
  task automatic drive_test();
    test_cycles++;
    test_mode = chance(30);
    scan_en = chance(10);
    bist_enable = chance(70);
    bist_select = chance(50);
    bist_memory_enable = chance(50);
    bist_write_enable = chance(50);
    bist_read_enable = !bist_write_enable && chance(50);
    bist_address = address_in_window();
    bist_data = chance(50);
    bist_read_done = chance(30);
  endtask

  task automatic idle_test();
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_enable = 1'b0;
    bist_select = 1'b0;
    bist_memory_enable = 1'b0;
    bist_write_enable = 1'b0;
    bist_read_enable = 1'b0;
    bist_read_done = 1'b0;
  endtask

  // Fill both arrays with the same words
  // Reads then return known data from the first cycle, where an unwritten
  // word would read as unknown in both units and compare equal.
  task automatic fill_arrays();
    logic [63:0] word;
    for (int address = 0; address < 256; address++) begin
      word = random64();
      bank.memory.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
      reference.memory.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
    end
  endtask

  // Run reset, traffic, a test phase and a second reset
  int test_start;
  int test_length;
  int middle;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    if (random_state == 64'd0)
      random_state = 64'd1;
    middle = cycles / 2;
    test_start = cycles / 4 + pick(0, cycles / 8);
    test_length = 200;
    $display("unit-bank: seed %0d, %0d cycles, test phase from cycle %0d, second reset at cycle %0d",
             seed, cycles, test_start, middle);
    fill_arrays();

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle == middle) begin
        $display("unit-bank: reset at cycle %0d", cycle);
        rst_n = 1'b0;
      end else if (cycle == middle + 3) begin
        rst_n = 1'b1;
      end
      drive_traffic();
      if (cycle >= test_start && cycle < test_start + test_length)
        drive_test();
      else
        idle_test();
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("unit-bank: cycle %0d, %0d reads, %0d writes, %0d mismatches", cycle, reads, writes, mismatches);
    end
    @(negedge clk);
    checking = 1'b0;

    // Report and judge the run
    $display("unit-bank: %0d cycles compared, %0d reads and %0d writes driven, %0d test cycles",
             compared, reads, writes, test_cycles);
    $display("unit-bank: read_data changed in %0d cycles", data_changes);
    $display("unit-bank: macro saw %0d reads and %0d writes, write_pending high without a write in %0d cycles",
             macro_reads, macro_writes, pending_idle);
    $display("unit-bank: A_DIN differed on %0d macro reads (expected, the macro ignores it there)",
             din_differs_on_read);
    if (mismatches != 0) begin
      $display("unit-bank: FAIL, %0d mismatches", mismatches);
      $error("unit-bank: the units differ");
    end else if (compared < cycles || macro_reads == 0 || macro_writes == 0 || din_differs_on_read == 0
                 || data_changes < reads / 2 || unknown_cycles != 0) begin
      $display("unit-bank: FAIL, the stimulus did not reach every case or read_data was unknown in %0d cycles",
               unknown_cycles);
      $error("unit-bank: incomplete run");
    end else begin
      $display("unit-bank: PASS, seed %0d, %0d cycles, both units equal", seed, compared);
    end
    $finish;
  end

endmodule
