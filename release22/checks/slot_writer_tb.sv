// Slot writer of release 2.2-160 beside release 2.1-160's, with the banks
// The bench runs the writer at 32 and at 16 lanes, each with ten banks in front
// of the macros, beside release 2.1-160's writer and banks at the same width,
// and compares the writer outputs, the pins of every macro and the read data in
// every cycle. Release 2.2-160 keeps the row, word count and write count once
// per bank pair, which holds only while the drain reads banks 2k and 2k + 1 at
// the same edges. The drain's reads are therefore driven in pairs and never
// read a bank at two edges in a row, as the drain of release 2.2-160 does, and
// the block events follow the sequencer's handshake as in release 2.1-160's
// bank bench. Other read patterns are outside the writer's contract and are
// not driven.
`timescale 1ns / 1ps

// One width of the writer and its banks beside the reference, with its own stimulus
module slot_writer_lanes #(
  parameter int LANES = 32
) (
  input logic clk,
  input logic rst_n,
  input logic checking
);

  localparam int BANKS = 10;
  localparam int PAIRS = BANKS / 2;
  localparam int MAX_REPORTS = 10;

  // Inputs of both units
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
  wire [BANKS-1:0]      bank_pending, reference_bank_pending;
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
    .bank_pending       (reference_bank_pending),
    .bank_write_address (reference_bank_write_address),
    .bank_write_data    (reference_bank_write_data),
    .write_count        (reference_write_count),
    .capture_ready      (reference_capture_ready),
    .token_ready        (reference_token_ready)
  );

  // Pins of every macro, under test and reference, packed as
  // {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM} and
  // {A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM}
  wire [138:0]     macro_pins [BANKS], reference_macro_pins [BANKS];
  wire [139:0]     test_pins [BANKS], reference_test_pins [BANKS];
  wire             macro_enable [BANKS], macro_write [BANKS], macro_read [BANKS];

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
        .write_pending      (reference_bank_pending[bank_index]),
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

      assign macro_pins[bank_index] = {bank.memory.macro.A_MEN, bank.memory.macro.A_WEN, bank.memory.macro.A_REN,
                                       bank.memory.macro.A_ADDR, bank.memory.macro.A_DIN, bank.memory.macro.A_BM};
      assign reference_macro_pins[bank_index] = {reference.memory.macro.A_MEN, reference.memory.macro.A_WEN,
                                                 reference.memory.macro.A_REN, reference.memory.macro.A_ADDR,
                                                 reference.memory.macro.A_DIN, reference.memory.macro.A_BM};
      assign test_pins[bank_index] = {bank.memory.macro.A_BIST_EN, bank.memory.macro.A_BIST_MEN,
                                      bank.memory.macro.A_BIST_WEN, bank.memory.macro.A_BIST_REN,
                                      bank.memory.macro.A_BIST_ADDR, bank.memory.macro.A_BIST_DIN,
                                      bank.memory.macro.A_BIST_BM};
      assign reference_test_pins[bank_index] = {reference.memory.macro.A_BIST_EN, reference.memory.macro.A_BIST_MEN,
                                                reference.memory.macro.A_BIST_WEN, reference.memory.macro.A_BIST_REN,
                                                reference.memory.macro.A_BIST_ADDR, reference.memory.macro.A_BIST_DIN,
                                                reference.memory.macro.A_BIST_BM};
      assign macro_enable[bank_index] = bank.memory.macro.A_MEN;
      assign macro_write[bank_index] = bank.memory.macro.A_WEN;
      assign macro_read[bank_index] = bank.memory.macro.A_REN;

      // Fill both arrays with the same words
      // Reads then return known data from the first cycle, where an unwritten
      // word would read as unknown in both units and compare equal. The words
      // come from a hash of seed, width, bank and address, so that the order in
      // which a simulator runs these blocks does not matter.
      initial begin
        int fill_seed;
        logic [63:0] word;
        fill_seed = 1;
        void'($value$plusargs("seed=%d", fill_seed));
        for (int address = 0; address < 256; address++) begin
          word = mix64(64'(fill_seed) * 64'h100000 + 64'(LANES) * 64'h10000 + 64'(bank_index) * 64'h1000
                       + 64'(address));
          bank.memory.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
          reference.memory.macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = word;
        end
      end
    end
  endgenerate

  // Generate the stimulus from a seeded xorshift
  // Each width keeps its own generator, so that a seed gives the same
  // stimulus in every simulator.
  logic [63:0] random_state = 64'd1;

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

  // Counters of the run
  int compared = 0;
  int mismatches = 0;
  int writer_mismatches = 0;
  int pin_mismatches = 0;
  int read_mismatches = 0;
  int contract_breaks = 0;
  int unknown_cycles = 0;
  int captures = 0;
  int tokens = 0;
  int test_cycles = 0;
  int scan_loads = 0;
  int blocked_writes = 0;
  int pair_reads = 0;
  int beat_reads = 0;
  int data_changes = 0;
  int capture_waits = 0;
  int token_waits = 0;
  int writes [BANKS];
  int reads [BANKS];
  int macro_writes [BANKS];
  int macro_reads [BANKS];
  bit read_data_known [BANKS];
  bit write_data_known = 1'b0;
  logic [63:0] last_read_data [BANKS];
  logic [LANES*64-1:0] last_buffer;
  logic [BANKS-1:0] last_read = '0;
  bit last_scan_en = 1'b0;
  bit last_capture = 1'b0;

  initial
    for (int bank = 0; bank < BANKS; bank++) begin
      writes[bank] = 0;
      reads[bank] = 0;
      macro_writes[bank] = 0;
      macro_reads[bank] = 0;
      read_data_known[bank] = 1'b0;
      last_read_data[bank] = 'x;
    end

  task automatic report(string name, int bank, logic [255:0] value, logic [255:0] expected);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("unit22-writer: lanes %0d: MISMATCH %s of bank %0d is %0h, reference %0h at cycle %0d (%0.2f ns)",
               LANES, name, bank, value, expected, compared, $realtime);
  endtask

  task automatic unknown(string name, int bank);
    unknown_cycles++;
    if (unknown_cycles <= MAX_REPORTS)
      $display("unit22-writer: lanes %0d: UNKNOWN %s of bank %0d at cycle %0d (%0.2f ns)",
               LANES, name, bank, compared, $realtime);
  endtask

  // Compare both units in the middle of every cycle
  // Inputs change 1 ns after the rising edge, so the macro pins here are the
  // values that the macros sample at the next edge.
  always @(negedge clk) begin
    if (checking) begin
      compared++;

      // Check that the stimulus kept the drain's contract
      for (int pair = 0; pair < PAIRS; pair++)
        if (drain_read[2*pair] !== drain_read[2*pair+1]) begin
          contract_breaks++;
          report("drain_read pair (bench)", 2 * pair, 256'(drain_read), 256'(last_read));
        end
      if ((drain_read & last_read) != '0) begin
        contract_breaks++;
        report("drain_read at two edges in a row (bench)", 0, 256'(drain_read), 256'(last_read));
      end
      last_read = drain_read;

      // Compare the writer outputs per bank
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_write[bank] !== reference_bank_write[bank]) begin
          writer_mismatches++;
          report("bank_write", bank, 256'(bank_write[bank]), 256'(reference_bank_write[bank]));
        end
        if (bank_pending[bank] !== reference_bank_pending[bank]) begin
          writer_mismatches++;
          report("bank_pending", bank, 256'(bank_pending[bank]), 256'(reference_bank_pending[bank]));
        end
        if (bank_write_address[bank*8 +: 8] !== reference_bank_write_address[bank*8 +: 8]) begin
          writer_mismatches++;
          report("bank_write_address", bank, 256'(bank_write_address[bank*8 +: 8]),
                 256'(reference_bank_write_address[bank*8 +: 8]));
        end
        if (bank_write_data[bank*64 +: 64] !== reference_bank_write_data[bank*64 +: 64]) begin
          writer_mismatches++;
          report("bank_write_data", bank, 256'(bank_write_data[bank*64 +: 64]),
                 256'(reference_bank_write_data[bank*64 +: 64]));
        end
        if (write_count[bank*9 +: 9] !== reference_write_count[bank*9 +: 9]) begin
          writer_mismatches++;
          report("write_count", bank, 256'(write_count[bank*9 +: 9]), 256'(reference_write_count[bank*9 +: 9]));
        end
      end
      if (capture_ready !== reference_capture_ready) begin
        writer_mismatches++;
        report("capture_ready", 0, 256'(capture_ready), 256'(reference_capture_ready));
      end
      if (token_ready !== reference_token_ready) begin
        writer_mismatches++;
        report("token_ready", 0, 256'(token_ready), 256'(reference_token_ready));
      end

      // The writer's control outputs are known from reset on, and its data
      // from the first capture on
      if ($isunknown({bank_write, bank_pending, bank_write_address, write_count, capture_ready, token_ready}))
        unknown("a writer control output", 0);
      if (last_capture)
        write_data_known = 1'b1;
      if (write_data_known && $isunknown(bank_write_data))
        unknown("bank_write_data", 0);

      // Count block buffer loads under scan_en
      // The buffer's gates take scan_en as test enable, so the write data can
      // change without a capture while scan_en is high.
      if (last_scan_en && !last_capture && writer.buffer !== last_buffer)
        scan_loads++;
      last_buffer = writer.buffer;
      last_scan_en = scan_en === 1'b1;
      last_capture = capture === 1'b1;

      // Compare the macro pins and the read data of every bank
      // Both sides have release 2.1-160's banks, so every pin is compared in
      // every cycle, A_DIN on reads included.
      for (int bank = 0; bank < BANKS; bank++) begin
        if (macro_pins[bank] !== reference_macro_pins[bank]) begin
          pin_mismatches++;
          report("macro pins {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM}", bank, 256'(macro_pins[bank]),
                 256'(reference_macro_pins[bank]));
        end
        if (test_pins[bank] !== reference_test_pins[bank]) begin
          pin_mismatches++;
          report("macro test pins", bank, 256'(test_pins[bank]), 256'(reference_test_pins[bank]));
        end
        if (read_data[bank*64 +: 64] !== reference_read_data[bank*64 +: 64]) begin
          read_mismatches++;
          report("read_data", bank, 256'(read_data[bank*64 +: 64]), 256'(reference_read_data[bank*64 +: 64]));
        end
        if (read_data[bank*64 +: 64] !== last_read_data[bank])
          data_changes++;
        last_read_data[bank] = read_data[bank*64 +: 64];
        if (!$isunknown(reference_read_data[bank*64 +: 64]))
          read_data_known[bank] = 1'b1;
        else if (read_data_known[bank])
          unknown("read_data", bank);
        if (macro_enable[bank] === 1'b1 && macro_write[bank] === 1'b1)
          macro_writes[bank]++;
        if (macro_enable[bank] === 1'b1 && macro_read[bank] === 1'b1)
          macro_reads[bank]++;
        if (bank_write[bank] === 1'b1)
          writes[bank]++;
        if (drain_read[bank] === 1'b1)
          reads[bank]++;
        if (bank_pending[bank] === 1'b1 && drain_read[bank] === 1'b1)
          blocked_writes++;
      end
      if (capture === 1'b1)
        captures++;
      if (token === 1'b1)
        tokens++;
      if (capture_ready !== 1'b1)
        capture_waits++;
      if (token_ready !== 1'b1)
        token_waits++;
    end
  end

  // Choose the traffic of one phase
  // event_mode 0 delays a block event as the sequencer and mapper do, by two
  // edges for a capture and one for a token after the ready sampled at the
  // issue. event_mode 1 raises the event in the cycle whose ready it sampled.
  // read_mode 0 reads each bank pair on its own, and 1 reads beats of four
  // banks from an even one, whose start moves by four banks per beat as the
  // drain's does. A narrow address window makes reads find recently written
  // words.
  int phase_left = 0;
  int event_mode = 0;
  int read_mode = 0;
  int event_percent = 50;
  int token_percent = 30;
  int read_percent = 20;
  int beat_start = 0;
  logic [7:0] window_base = '0;
  logic [7:0] window_mask = 8'hff;

  task automatic start(int seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d) ^ (64'(LANES) << 40);
    if (random_state == 64'd0)
      random_state = 64'd1;
  endtask

  task automatic new_phase();
    phase_left = pick(50, 600);
    event_mode = pick(0, 1);
    read_mode = pick(0, 1);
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
  // Banks 2k and 2k + 1 are read at the same edges, and a bank is never read
  // at two edges in a row, as the drain guarantees.
  task automatic drive_traffic();
    logic [BANKS-1:0] previous;
    logic [19:0]      spread;
    bit               read;
    if (phase_left == 0)
      new_phase();
    phase_left--;
    previous = drain_read;
    drain_read = '0;
    if (read_mode == 0) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        read = !previous[2*pair] && chance(read_percent);
        drain_read[2*pair] = read;
        drain_read[2*pair+1] = read;
      end
    end else if (chance(read_percent)) begin
      spread = 20'h0000f << (2 * beat_start);
      if (((spread[9:0] | spread[19:10]) & previous) == '0) begin
        drain_read = spread[9:0] | spread[19:10];
        beat_start = (beat_start + 2) % PAIRS;
        beat_reads++;
      end
    end
    for (int pair = 0; pair < PAIRS; pair++)
      if (drain_read[2*pair])
        pair_reads++;
    for (int bank = 0; bank < BANKS; bank++)
      read_address[bank*8 +: 8] = address_in_window();
    for (int word = 0; word < LANES; word++)
      block_sum[word*64 +: 64] = random64();
  endtask

  // Raise the block events
  // Only one event is in flight at a time, as the sequencer holds a block's
  // last channel while an event is in the mapper. Readiness is sampled after
  // the drain's reads of this cycle are set, since capture_ready depends on them.
  // The first event is a capture, since a token before it would write the
  // unloaded buffer's unknown words into the macros of both units, and reads
  // of them would hide differences.
  int event_delay = 0;
  bit event_token = 1'b0;
  bit buffer_loaded = 1'b0;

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
    want_token = buffer_loaded && chance(token_percent);
    if (want_token ? token_ready !== 1'b1 : capture_ready !== 1'b1)
      return;
    buffer_loaded = 1'b1;
    if (event_mode == 1) begin
      capture = !want_token;
      token = want_token;
    end else begin
      event_token = want_token;
      event_delay = want_token ? 1 : 2;
    end
  endtask

  task automatic clear_events();
    event_delay = 0;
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

  // Drive one cycle
  // The events come last, since they sample the readiness after this cycle's reads.
  task automatic drive(bit testing);
    if (testing)
      drive_test();
    else
      idle_test();
    drive_traffic();
    drive_events();
  endtask

  // Judge the width's run
  task automatic judge(output bit complete);
    int total_writes;
    int total_reads;
    bit bank_idle;
    total_writes = 0;
    total_reads = 0;
    bank_idle = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("unit22-writer: lanes %0d: bank %0d, %0d writes, %0d reads, macro saw %0d writes and %0d reads",
               LANES, bank, writes[bank], reads[bank], macro_writes[bank], macro_reads[bank]);
      total_writes += writes[bank];
      total_reads += reads[bank];
      if (writes[bank] == 0 || reads[bank] == 0 || macro_writes[bank] == 0 || macro_reads[bank] == 0)
        bank_idle = 1'b1;
    end
    $display("unit22-writer: lanes %0d: %0d cycles compared, %0d writes, %0d reads (%0d pair reads, %0d beats), %0d captures, %0d tokens",
             LANES, compared, total_writes, total_reads, pair_reads, beat_reads, captures, tokens);
    $display("unit22-writer: lanes %0d: %0d pending writes held by a read, capture_ready low in %0d cycles, token_ready low in %0d",
             LANES, blocked_writes, capture_waits, token_waits);
    $display("unit22-writer: lanes %0d: %0d test cycles, block buffer loaded under scan_en in %0d cycles, read_data changed in %0d bank cycles",
             LANES, test_cycles, scan_loads, data_changes);
    $display("unit22-writer: lanes %0d: mismatches: %0d writer outputs, %0d macro pins, %0d read data, %0d bench contract breaks; outputs unknown in %0d cycles",
             LANES, writer_mismatches, pin_mismatches, read_mismatches, contract_breaks, unknown_cycles);
    complete = !bank_idle && captures != 0 && tokens != 0 && blocked_writes != 0 && capture_waits != 0
               && token_waits != 0 && beat_reads != 0 && scan_loads != 0 && test_cycles != 0
               && data_changes >= total_reads / 2 && unknown_cycles == 0;
  endtask

endmodule

// Both widths beside their references
module slot_writer_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int PROGRESS_CYCLES = 25000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;

  slot_writer_lanes #(.LANES(32)) lanes32 (.clk(clk), .rst_n(rst_n), .checking(checking));
  slot_writer_lanes #(.LANES(16)) lanes16 (.clk(clk), .rst_n(rst_n), .checking(checking));

  // Run the clock
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  // Run reset, traffic, a test phase and a second reset
  int cycles = 200000;
  int seed = 1;
  int middle;
  int test_start;
  int test_length;
  bit complete32;
  bit complete16;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    middle = cycles / 2;
    test_start = cycles / 4 + int'((64'(seed) * 64'h9e3779b97f4a7c15 >> 40) % 64'(cycles / 8 + 1));
    test_length = 200;
    $display("unit22-writer: seed %0d, %0d cycles, widths 32 and 16 lanes, test phase from cycle %0d, second reset at cycle %0d",
             seed, cycles, test_start, middle);
    lanes32.start(seed);
    lanes16.start(seed);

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
        $display("unit22-writer: reset at cycle %0d", cycle);
        rst_n = 1'b0;
        lanes32.clear_events();
        lanes16.clear_events();
      end else if (cycle == middle + 3) begin
        rst_n = 1'b1;
      end
      fork
        lanes32.drive(cycle >= test_start && cycle < test_start + test_length);
        lanes16.drive(cycle >= test_start && cycle < test_start + test_length);
      join
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("unit22-writer: cycle %0d, %0d captures, %0d mismatches", cycle,
                 lanes32.captures + lanes16.captures, lanes32.mismatches + lanes16.mismatches);
    end
    @(negedge clk);
    checking = 1'b0;

    // Report and judge the run
    lanes32.judge(complete32);
    lanes16.judge(complete16);
    if (lanes32.mismatches + lanes16.mismatches != 0) begin
      $display("unit22-writer: FAIL, %0d mismatches", lanes32.mismatches + lanes16.mismatches);
      $error("unit22-writer: the writers differ");
    end else if (lanes32.compared < cycles || lanes16.compared < cycles || !complete32 || !complete16) begin
      $display("unit22-writer: FAIL, the stimulus did not reach every case or an output was unknown");
      $error("unit22-writer: incomplete run");
    end else begin
      $display("unit22-writer: PASS, seed %0d, %0d cycles at 32 and at 16 lanes, both writers and their banks equal",
               seed, lanes32.compared);
    end
    $finish;
  end

endmodule
