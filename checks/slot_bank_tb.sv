// Slot writer and banks beside their reference
`timescale 1ns / 1ps

module slot_bank_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int LANES = 32;
  localparam int BANKS = 10;
  localparam int MAX_REPORTS = 10;
  localparam int PROGRESS_CYCLES = 5000;

  // Shared inputs of both units
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 scan_en = 1'b0;
  logic                 test_mode = 1'b0;
  logic [LANES*64-1:0]  block_sum = '0;
  logic                 capture = 1'b0;
  logic                 token = 1'b0;
  logic [BANKS-1:0]     drain_read = '0;
  logic [BANKS*8-1:0]   read_address = '0;
  logic [BANKS-1:0]     bist_select = '0;
  logic                 bist_enable = 1'b0;
  logic                 bist_memory_enable = 1'b0;
  logic                 bist_write_enable = 1'b0;
  logic                 bist_read_enable = 1'b0;
  logic [7:0]           bist_address = '0;
  logic                 bist_data = 1'b0;
  logic                 bist_read_done = 1'b0;

  // Writer outputs, under test and reference
  wire [BANKS-1:0]      bank_write, reference_bank_write;
  wire [BANKS-1:0]      bank_pending;
  wire [BANKS*8-1:0]    bank_write_address, reference_bank_write_address;
  wire [BANKS*64-1:0]   bank_write_data, reference_bank_write_data;
  wire [BANKS*9-1:0]    write_count, reference_write_count;
  wire                  capture_ready, reference_capture_ready;
  wire                  token_ready, reference_token_ready;
  wire [BANKS*64-1:0]   read_data, reference_read_data;

  slot_writer #(
    .LANES (LANES)
  ) writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .block_sum          (block_sum),
    .capture            (capture),
    .token              (token),
    .drain_read         (drain_read),
    .bank_write         (bank_write),
    .bank_pending       (bank_pending),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .write_count        (write_count),
    .capture_ready      (capture_ready),
    .token_ready        (token_ready)
  );

  slot_writer_reference #(
    .LANES (LANES)
  ) writer_reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .block_sum          (block_sum),
    .capture            (capture),
    .token              (token),
    .drain_read         (drain_read),
    .bank_write         (reference_bank_write),
    .bank_write_address (reference_bank_write_address),
    .bank_write_data    (reference_bank_write_data),
    .write_count        (reference_write_count),
    .capture_ready      (reference_capture_ready),
    .token_ready        (reference_token_ready)
  );

  // Pins of every macro, under test and reference
  wire             macro_enable [BANKS], reference_macro_enable [BANKS];
  wire             macro_write [BANKS], reference_macro_write [BANKS];
  wire             macro_read [BANKS], reference_macro_read [BANKS];
  wire [7:0]       macro_address [BANKS], reference_macro_address [BANKS];
  wire [63:0]      macro_data [BANKS], reference_macro_data [BANKS];
  wire [63:0]      macro_mask [BANKS], reference_macro_mask [BANKS];
  wire             test_enable [BANKS], reference_test_enable [BANKS];
  wire             test_access [BANKS], reference_test_access [BANKS];
  wire             test_write [BANKS], reference_test_write [BANKS];
  wire             test_read [BANKS], reference_test_read [BANKS];
  wire [7:0]       test_address [BANKS], reference_test_address [BANKS];
  wire [63:0]      test_data [BANKS], reference_test_data [BANKS];
  wire [63:0]      test_mask [BANKS], reference_test_mask [BANKS];
  wire [BANKS-1:0] data_gate_open;

  // Wire ten banks of each release as the top wires them
  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin : slot
      slot_bank bank (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .test_mode          (test_mode),
        .read               (drain_read[bank_index]),
        .read_address       (read_address[bank_index*8 +: 8]),
        .write              (bank_write[bank_index]),
        .write_address      (bank_write_address[bank_index*8 +: 8]),
        .write_data         (bank_write_data[bank_index*64 +: 64]),
        .write_pending      (bank_pending[bank_index]),
        .read_data          (read_data[bank_index*64 +: 64]),
        .bist_select        (bist_select[bank_index]),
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
        .read               (drain_read[bank_index]),
        .read_address       (read_address[bank_index*8 +: 8]),
        .write              (reference_bank_write[bank_index]),
        .write_address      (reference_bank_write_address[bank_index*8 +: 8]),
        .write_data         (reference_bank_write_data[bank_index*64 +: 64]),
        .read_data          (reference_read_data[bank_index*64 +: 64]),
        .bist_select        (bist_select[bank_index]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write_enable  (bist_write_enable),
        .bist_read_enable   (bist_read_enable),
        .bist_address       (bist_address),
        .bist_data          (bist_data),
        .bist_read_done     (bist_read_done)
      );

      assign macro_enable[bank_index] = bank.memory.macro.A_MEN;
      assign macro_write[bank_index] = bank.memory.macro.A_WEN;
      assign macro_read[bank_index] = bank.memory.macro.A_REN;
      assign macro_address[bank_index] = bank.memory.macro.A_ADDR;
      assign macro_data[bank_index] = bank.memory.macro.A_DIN;
      assign macro_mask[bank_index] = bank.memory.macro.A_BM;
      assign test_enable[bank_index] = bank.memory.macro.A_BIST_EN;
      assign test_access[bank_index] = bank.memory.macro.A_BIST_MEN;
      assign test_write[bank_index] = bank.memory.macro.A_BIST_WEN;
      assign test_read[bank_index] = bank.memory.macro.A_BIST_REN;
      assign test_address[bank_index] = bank.memory.macro.A_BIST_ADDR;
      assign test_data[bank_index] = bank.memory.macro.A_BIST_DIN;
      assign test_mask[bank_index] = bank.memory.macro.A_BIST_BM;
      assign reference_macro_enable[bank_index] = reference.memory.macro.A_MEN;
      assign reference_macro_write[bank_index] = reference.memory.macro.A_WEN;
      assign reference_macro_read[bank_index] = reference.memory.macro.A_REN;
      assign reference_macro_address[bank_index] = reference.memory.macro.A_ADDR;
      assign reference_macro_data[bank_index] = reference.memory.macro.A_DIN;
      assign reference_macro_mask[bank_index] = reference.memory.macro.A_BM;
      assign reference_test_enable[bank_index] = reference.memory.macro.A_BIST_EN;
      assign reference_test_access[bank_index] = reference.memory.macro.A_BIST_MEN;
      assign reference_test_write[bank_index] = reference.memory.macro.A_BIST_WEN;
      assign reference_test_read[bank_index] = reference.memory.macro.A_BIST_REN;
      assign reference_test_address[bank_index] = reference.memory.macro.A_BIST_ADDR;
      assign reference_test_data[bank_index] = reference.memory.macro.A_BIST_DIN;
      assign reference_test_mask[bank_index] = reference.memory.macro.A_BIST_BM;
      assign data_gate_open[bank_index] = bank.data_gate.enable || bank.data_gate.test_enable;

      // Fill both arrays with the same words
      // Reads then return known data from the first cycle, where an unwritten
      // word would read as unknown in both units and compare equal. The words
      // come from a hash of seed, bank and address, so that the order in
      // which a simulator runs these blocks does not matter.
      initial begin
        int fill_seed;
        logic [63:0] word;
        fill_seed = 1;
        void'($value$plusargs("seed=%d", fill_seed));
        for (int address = 0; address < 256; address++) begin
          word = mix64(64'(fill_seed) * 64'h100000 + 64'(bank_index) * 64'h1000 + 64'(address));
          bank.memory.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
          reference.memory.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
        end
      end
    end
  endgenerate

  // Generate the stimulus from a seeded xorshift
  // The bench keeps its own generator, so that a seed gives the same stimulus
  // in every simulator.
  logic [63:0] random_state;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9e3779b97f4a7c15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    return mixed ^ (mixed >> 31);
  endfunction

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
  bit strict = 1'b0;
  int cycles = 40000;
  int seed = 1;
  int compared = 0;
  int mismatches = 0;
  int pin_mismatches = 0;
  int read_mismatches = 0;
  int writer_mismatches = 0;
  int unpending_writes = 0;
  int read_din_differences = 0;
  int captures = 0;
  int tokens = 0;
  int test_cycles = 0;
  int scan_loads = 0;
  int scan_writes = 0;
  bit scan_loaded = 1'b0;
  int unknown_cycles = 0;
  int data_changes = 0;
  int writes [BANKS];
  int reads [BANKS];
  int macro_writes [BANKS];
  int macro_reads [BANKS];
  int gate_open [BANKS];
  int read_din_bank [BANKS];
  bit read_data_known [BANKS];
  logic [63:0] last_read_data [BANKS];
  logic [LANES*64-1:0] last_buffer;
  bit last_scan_en = 1'b0;
  bit last_capture = 1'b0;

  task automatic report(string name, int bank, logic [63:0] value, logic [63:0] expected);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("unit-bank: MISMATCH %s of bank %0d is %0h, reference %0h at cycle %0d (%0.2f ns)",
               name, bank, value, expected, compared, $realtime);
  endtask

  // Compare the macro pins of one bank
  // The functional pins are compared whenever either macro is enabled, and
  // A_DIN only when either one writes too. On a read the new bank's data gate
  // may hold an older word at A_DIN, which the macro ignores. Such reads are
  // counted, and fail the run only with +strict.
  task automatic compare_pins(int bank);
    bit enabled;
    bit writing;
    enabled = macro_enable[bank] === 1'b1 || reference_macro_enable[bank] === 1'b1;
    writing = enabled && (macro_write[bank] === 1'b1 || reference_macro_write[bank] === 1'b1);
    if (enabled) begin
      if (macro_enable[bank] !== reference_macro_enable[bank]) begin
        pin_mismatches++;
        report("A_MEN", bank, 64'(macro_enable[bank]), 64'(reference_macro_enable[bank]));
      end
      if (macro_write[bank] !== reference_macro_write[bank]) begin
        pin_mismatches++;
        report("A_WEN", bank, 64'(macro_write[bank]), 64'(reference_macro_write[bank]));
      end
      if (macro_read[bank] !== reference_macro_read[bank]) begin
        pin_mismatches++;
        report("A_REN", bank, 64'(macro_read[bank]), 64'(reference_macro_read[bank]));
      end
      if (macro_address[bank] !== reference_macro_address[bank]) begin
        pin_mismatches++;
        report("A_ADDR", bank, 64'(macro_address[bank]), 64'(reference_macro_address[bank]));
      end
      if (macro_mask[bank] !== reference_macro_mask[bank]) begin
        pin_mismatches++;
        report("A_BM", bank, macro_mask[bank], reference_macro_mask[bank]);
      end
      if (writing) begin
        macro_writes[bank]++;
        if (macro_data[bank] !== reference_macro_data[bank]) begin
          pin_mismatches++;
          report("A_DIN on a write", bank, macro_data[bank], reference_macro_data[bank]);
        end
      end else begin
        if (macro_read[bank] === 1'b1)
          macro_reads[bank]++;
        if (macro_data[bank] !== reference_macro_data[bank]) begin
          read_din_differences++;
          read_din_bank[bank]++;
          if (strict)
            report("A_DIN on a read", bank, macro_data[bank], reference_macro_data[bank]);
        end
      end
    end

    // Compare the test port
    if (test_enable[bank] !== reference_test_enable[bank]) begin
      pin_mismatches++;
      report("A_BIST_EN", bank, 64'(test_enable[bank]), 64'(reference_test_enable[bank]));
    end
    if (enabled || test_access[bank] === 1'b1 || reference_test_access[bank] === 1'b1) begin
      if (test_access[bank] !== reference_test_access[bank]
          || test_write[bank] !== reference_test_write[bank]
          || test_read[bank] !== reference_test_read[bank]
          || test_address[bank] !== reference_test_address[bank]
          || test_data[bank] !== reference_test_data[bank]
          || test_mask[bank] !== reference_test_mask[bank]) begin
        pin_mismatches++;
        report("test port", bank, test_data[bank], reference_test_data[bank]);
      end
    end
  endtask

  // Compare both units in the middle of every cycle
  // Inputs change 1 ns after the rising edge, so the macro pins here are the
  // values that the macros sample at the next edge.
  always @(negedge clk) begin
    if (checking) begin
      compared++;

      // Compare the writer outputs
      // bank_pending is new and has no reference. It must be high on every write.
      if (bank_write !== reference_bank_write) begin
        writer_mismatches++;
        report("bank_write", 0, 64'(bank_write), 64'(reference_bank_write));
      end
      if (bank_write_address !== reference_bank_write_address) begin
        writer_mismatches++;
        report("bank_write_address", 0, 64'(bank_write_address), 64'(reference_bank_write_address));
      end
      if (bank_write_data !== reference_bank_write_data) begin
        writer_mismatches++;
        report("bank_write_data", 0, bank_write_data[63:0], reference_bank_write_data[63:0]);
      end
      if (write_count !== reference_write_count) begin
        writer_mismatches++;
        report("write_count", 0, write_count[63:0], reference_write_count[63:0]);
      end
      if (capture_ready !== reference_capture_ready || token_ready !== reference_token_ready) begin
        writer_mismatches++;
        report("capture_ready, token_ready", 0, 64'({capture_ready, token_ready}),
               64'({reference_capture_ready, reference_token_ready}));
      end
      if ((bank_write & ~bank_pending) != '0) begin
        unpending_writes++;
        mismatches++;
        if (mismatches <= MAX_REPORTS)
          $display("unit-bank: MISMATCH bank_write %0h with bank_pending %0h at cycle %0d (%0.2f ns)",
                   bank_write, bank_pending, compared, $realtime);
      end

      // Count block buffer loads under scan_en and the writes that follow
      // The buffer's gates take scan_en as test enable, so the write data can
      // change without a capture while scan_en is high.
      if (last_capture)
        scan_loaded = 1'b0;
      if (last_scan_en && !last_capture && writer.buffer !== last_buffer) begin
        scan_loads++;
        scan_loaded = 1'b1;
      end
      if (scan_loaded)
        scan_writes += $countones(bank_write);
      last_buffer = writer.buffer;
      last_scan_en = scan_en === 1'b1;
      last_capture = capture === 1'b1;

      // Compare every bank
      for (int bank = 0; bank < BANKS; bank++) begin
        compare_pins(bank);
        if (read_data[bank*64 +: 64] !== reference_read_data[bank*64 +: 64]) begin
          read_mismatches++;
          report("read_data", bank, read_data[bank*64 +: 64], reference_read_data[bank*64 +: 64]);
        end
        if (read_data[bank*64 +: 64] !== last_read_data[bank])
          data_changes++;
        last_read_data[bank] = read_data[bank*64 +: 64];
        if (!$isunknown(reference_read_data[bank*64 +: 64]))
          read_data_known[bank] = 1'b1;
        else if (read_data_known[bank])
          unknown_cycles++;
        if (data_gate_open[bank] === 1'b1)
          gate_open[bank]++;
        if (bank_write[bank] === 1'b1)
          writes[bank]++;
        if (drain_read[bank] === 1'b1)
          reads[bank]++;
      end
      if (capture === 1'b1)
        captures++;
      if (token === 1'b1)
        tokens++;
    end
  end

  // Choose the traffic of one phase
  // event_mode 0 delays a block event as the sequencer and mapper do, by two
  // edges for a capture and one for a token after the ready sampled at the
  // issue. event_mode 1 raises the event in the cycle whose ready it sampled.
  // A narrow address window makes reads find recently written words.
  int phase_left = 0;
  int event_mode = 0;
  int event_percent = 50;
  int token_percent = 30;
  int read_percent = 20;
  logic [7:0] window_base = '0;
  logic [7:0] window_mask = 8'hff;

  task automatic new_phase();
    phase_left = pick(50, 600);
    event_mode = pick(0, 1);
    event_percent = pick(0, 100);
    token_percent = pick(0, 100);
    read_percent = pick(0, 90);
    window_base = 8'(random64());
    window_mask = chance(50) ? 8'h07 : 8'hff;
  endtask

  function automatic logic [7:0] address_in_window();
    return window_base + (8'(random64()) & window_mask);
  endfunction

  // Drive the drain and the accumulators
  // A bank is never read at two edges in a row, as the drain guarantees.
  task automatic drive_traffic();
    logic [BANKS-1:0] last_read;
    if (phase_left == 0)
      new_phase();
    phase_left--;
    last_read = drain_read;
    for (int bank = 0; bank < BANKS; bank++) begin
      drain_read[bank] = !last_read[bank] && chance(read_percent);
      read_address[bank*8 +: 8] = address_in_window();
    end
    for (int word = 0; word < LANES; word++)
      block_sum[word*64 +: 64] = random64();
  endtask

  // Raise the block events
  // Only one event is in flight at a time, as the sequencer holds a block's
  // last channel while an event is in the mapper. Readiness is sampled after
  // the drain's reads of this cycle are set, since capture_ready depends on them.
  int event_delay = 0;
  bit event_token = 1'b0;

  task automatic drive_events();
    bit want_token;
    capture = 1'b0;
    token = 1'b0;
    if (event_delay > 0) begin
      event_delay--;
      if (event_delay == 0) begin
        capture = !event_token;
        token = event_token;
      end
      return;
    end
    #1;
    if (!chance(event_percent))
      return;
    want_token = chance(token_percent);
    if (want_token ? token_ready !== 1'b1 : capture_ready !== 1'b1)
      return;
    if (event_mode == 1) begin
      capture = !want_token;
      token = want_token;
    end else begin
      event_token = want_token;
      event_delay = want_token ? 1 : 2;
    end
  endtask

  // Drive the test inputs at random
  task automatic drive_test();
    test_cycles++;
    test_mode = chance(30);
    scan_en = chance(10);
    bist_enable = chance(70);
    bist_select = BANKS'(random64());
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
    bist_select = '0;
    bist_memory_enable = 1'b0;
    bist_write_enable = 1'b0;
    bist_read_enable = 1'b0;
    bist_read_done = 1'b0;
  endtask

  // Run reset, traffic, a test phase and a second reset
  int test_start;
  int test_length;
  int middle;
  int total_writes;
  int total_reads;
  int total_macro_writes;
  int total_macro_reads;
  int gate_total;
  bit gate_idle;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    strict = $test$plusargs("strict");
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    if (random_state == 64'd0)
      random_state = 64'd1;
    middle = cycles / 2;
    test_start = cycles / 4 + pick(0, cycles / 8);
    test_length = 200;
    for (int bank = 0; bank < BANKS; bank++) begin
      writes[bank] = 0;
      reads[bank] = 0;
      macro_writes[bank] = 0;
      macro_reads[bank] = 0;
      gate_open[bank] = 0;
      read_din_bank[bank] = 0;
      read_data_known[bank] = 1'b0;
      last_read_data[bank] = 'x;
    end
    $display("unit-bank: seed %0d, %0d cycles, test phase from cycle %0d, second reset at cycle %0d%s",
             seed, cycles, test_start, middle, strict ? ", strict" : "");

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    checking = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle == middle) begin
        $display("unit-bank: reset at cycle %0d", cycle);
        rst_n = 1'b0;
        event_delay = 0;
      end else if (cycle == middle + 3) begin
        rst_n = 1'b1;
      end
      if (cycle >= test_start && cycle < test_start + test_length)
        drive_test();
      else
        idle_test();
      drive_traffic();
      drive_events();
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("unit-bank: cycle %0d, %0d captures, %0d tokens, %0d mismatches, %0d reads with another A_DIN",
                 cycle, captures, tokens, mismatches, read_din_differences);
    end
    @(negedge clk);
    checking = 1'b0;

    // Report and judge the run
    total_writes = 0;
    total_reads = 0;
    total_macro_writes = 0;
    total_macro_reads = 0;
    gate_total = 0;
    gate_idle = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("unit-bank: bank %0d, %0d writes, %0d reads, data gate open in %0d cycles (%0.1f%%), %0d reads with another A_DIN",
               bank, writes[bank], reads[bank], gate_open[bank], 100.0 * gate_open[bank] / compared,
               read_din_bank[bank]);
      total_writes += writes[bank];
      total_reads += reads[bank];
      total_macro_writes += macro_writes[bank];
      total_macro_reads += macro_reads[bank];
      gate_total += gate_open[bank];
      if (macro_writes[bank] == 0 || macro_reads[bank] == 0 || gate_open[bank] == compared)
        gate_idle = 1'b1;
    end
    $display("unit-bank: %0d cycles compared, %0d writes, %0d reads, %0d captures, %0d tokens, %0d test cycles",
             compared, total_writes, total_reads, captures, tokens, test_cycles);
    $display("unit-bank: macros saw %0d writes and %0d reads, data gates open in %0.1f%% of bank cycles",
             total_macro_writes, total_macro_reads, 100.0 * gate_total / (compared * BANKS));
    $display("unit-bank: block buffer loaded under scan_en in %0d cycles, %0d writes before the next capture",
             scan_loads, scan_writes);
    $display("unit-bank: A_DIN differed from the reference on %0d macro reads (%s)",
             read_din_differences, strict ? "failures with +strict" : "allowed, the macro ignores A_DIN there");
    $display("unit-bank: mismatches: %0d macro pins, %0d read data, %0d writer outputs, %0d writes without bank_pending",
             pin_mismatches, read_mismatches, writer_mismatches, unpending_writes);
    if (mismatches != 0) begin
      $display("unit-bank: FAIL, %0d mismatches", mismatches);
      $error("unit-bank: the units differ");
    end else if (compared < cycles || total_writes == 0 || total_reads == 0 || captures == 0 || tokens == 0
                 || gate_idle || data_changes < total_reads / 2 || unknown_cycles != 0 || scan_loads == 0) begin
      $display("unit-bank: FAIL, the stimulus did not reach every case or read_data was unknown in %0d cycles",
               unknown_cycles);
      $error("unit-bank: incomplete run");
    end else begin
      $display("unit-bank: PASS, seed %0d, %0d cycles, both units equal, %0d reads with another A_DIN",
               seed, compared, read_din_differences);
    end
    $finish;
  end

endmodule
