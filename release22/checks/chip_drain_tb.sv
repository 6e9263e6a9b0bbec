// Chip drain of release 2.2-160 beside release 2.1-160's
// This is release 2.1-160's drain bench (checks/chip_drain_tb.sv), whose
// stimulus it keeps, with these changes:
// - Release 2.2-160 shares one read count between banks 2k and 2k + 1, so the
//   bench also checks in every cycle that the drain under test reads both
//   banks of a pair together, which the slot writer of release 2.2-160
//   relies on.
// - Both sides have release 2.1-160's skid entries, so an entry holding
//   another word than the reference's is no longer a case that the run must
//   reach; such cycles are counted and reported, not judged.
// - The bench runs far more cycles than release 2.1-160's, so it lists only
//   the first test phases and reports progress less often. Its lines start
//   with unit22-drain.
`timescale 1ns / 1ps

module chip_drain_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int BANKS = 10;
  localparam int MAX_REPORTS = 10;
  localparam int PROGRESS_CYCLES = 200000;

  // Inputs of both drains
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [89:0]   write_count = '0;
  logic [639:0]  bank_read_data = '0;
  logic          record_write = 1'b0;
  logic [1:0]    record_index = '0;
  logic [5:0]    record_cell = '0;
  logic [2:0]    record_shift = '0;
  logic          record_antenna1 = 1'b0;
  logic          record_antenna2 = 1'b0;
  logic          chip_ready = 1'b0;
  logic          test_busy = 1'b0;
  logic [4:0]    test_start = 5'b00001;

  // Outputs of the drain under test and of the reference
  wire [9:0]   bank_read, reference_bank_read;
  wire [79:0]  bank_read_address, reference_bank_read_address;
  wire         chip_valid, reference_chip_valid;
  wire [255:0] chip_data, reference_chip_data;
  wire [5:0]   chip_cell, reference_chip_cell;
  wire         chip_first, reference_chip_first;
  wire         chip_last, reference_chip_last;
  wire         drain_parity, reference_drain_parity;
  wire [9:0]   drain_beat, reference_drain_beat;
  wire         cell_sent, reference_cell_sent;
  wire [127:0] select_words, reference_select_words;

  chip_drain drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_count       (write_count),
    .bank_read_data    (bank_read_data),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .record_write      (record_write),
    .record_index      (record_index),
    .record_cell       (record_cell),
    .record_shift      (record_shift),
    .record_antenna1   (record_antenna1),
    .record_antenna2   (record_antenna2),
    .chip_ready        (chip_ready),
    .chip_valid        (chip_valid),
    .chip_data         (chip_data),
    .chip_cell         (chip_cell),
    .chip_first        (chip_first),
    .chip_last         (chip_last),
    .drain_parity      (drain_parity),
    .drain_beat        (drain_beat),
    .cell_sent         (cell_sent),
    .test_busy         (test_busy),
    .test_start        (test_start),
    .select_words      (select_words)
  );

  chip_drain_reference reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_count       (write_count),
    .bank_read_data    (bank_read_data),
    .bank_read         (reference_bank_read),
    .bank_read_address (reference_bank_read_address),
    .record_write      (record_write),
    .record_index      (record_index),
    .record_cell       (record_cell),
    .record_shift      (record_shift),
    .record_antenna1   (record_antenna1),
    .record_antenna2   (record_antenna2),
    .chip_ready        (chip_ready),
    .chip_valid        (reference_chip_valid),
    .chip_data         (reference_chip_data),
    .chip_cell         (reference_chip_cell),
    .chip_first        (reference_chip_first),
    .chip_last         (reference_chip_last),
    .drain_parity      (reference_drain_parity),
    .drain_beat        (reference_drain_beat),
    .cell_sent         (reference_cell_sent),
    .test_busy         (test_busy),
    .test_start        (test_start),
    .select_words      (reference_select_words)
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
  int beats = 0;
  int stalls = 0;
  int skid_busy = 0;
  int skid_full = 0;
  int skid_beats = 0;
  int cells = 0;
  int bank_reads = 0;
  int test_cycles = 0;
  int data_changes = 0;
  int entries_differ = 0;
  int pair_reads = 0;
  int pair_splits = 0;
  logic [255:0] last_chip_data;
  int mismatches = 0;

  task automatic report(string name, logic [255:0] value, logic [255:0] expected);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("unit22-drain: MISMATCH %s is %0h, reference %0h at cycle %0d (%0.2f ns)",
               name, value, expected, compared, $realtime);
  endtask

  // Track the words that the drain has read from each bank
  // The writer model stays at most a few words ahead of these counts.
  logic [8:0] written [BANKS];
  logic [8:0] drained [BANKS];

  // Compare every output in the middle of every cycle
  // Inputs change 1 ns after the rising edge, so outputs and bank reads are
  // settled here for the next edge.
  always @(negedge clk) begin
    if (checking) begin
      compared++;
      if (chip_valid !== reference_chip_valid)
        report("chip_valid", 256'(chip_valid), 256'(reference_chip_valid));
      if (chip_data !== reference_chip_data)
        report("chip_data", chip_data, reference_chip_data);
      if (chip_cell !== reference_chip_cell)
        report("chip_cell", 256'(chip_cell), 256'(reference_chip_cell));
      if (chip_first !== reference_chip_first)
        report("chip_first", 256'(chip_first), 256'(reference_chip_first));
      if (chip_last !== reference_chip_last)
        report("chip_last", 256'(chip_last), 256'(reference_chip_last));
      if (drain_parity !== reference_drain_parity)
        report("drain_parity", 256'(drain_parity), 256'(reference_drain_parity));
      if (drain_beat !== reference_drain_beat)
        report("drain_beat", 256'(drain_beat), 256'(reference_drain_beat));
      if (cell_sent !== reference_cell_sent)
        report("cell_sent", 256'(cell_sent), 256'(reference_cell_sent));
      if (bank_read !== reference_bank_read)
        report("bank_read", 256'(bank_read), 256'(reference_bank_read));
      if (bank_read_address !== reference_bank_read_address)
        report("bank_read_address", 256'(bank_read_address), 256'(reference_bank_read_address));
      if (select_words !== reference_select_words)
        report("select_words", 256'(select_words), 256'(reference_select_words));

      // Check that the drain under test reads banks 2k and 2k + 1 together
      for (int pair = 0; pair < BANKS / 2; pair++) begin
        if (bank_read[2*pair] !== bank_read[2*pair+1]) begin
          pair_splits++;
          report($sformatf("bank_read of pair %0d (banks %0d and %0d apart)", pair, 2*pair, 2*pair+1),
                 256'(bank_read), 256'(reference_bank_read));
        end else if (bank_read[2*pair] === 1'b1) begin
          pair_reads++;
        end
      end

      // Count the traffic and the skid's use, read-only
      if (chip_valid === 1'b1 && chip_ready)
        beats++;
      if (chip_valid === 1'b1 && !chip_ready)
        stalls++;
      if (cell_sent === 1'b1)
        cells++;
      if (chip_data !== last_chip_data)
        data_changes++;
      last_chip_data = chip_data;
      if (drain.skid_count != 2'd0)
        skid_busy++;
      if (drain.skid_count == 2'd2)
        skid_full++;
      if (drain.take_skid === 1'b1)
        skid_beats++;
      if (drain.skid_entry[0].word_reg !== reference.skid_entry[0].word_reg
          || drain.skid_entry[1].word_reg !== reference.skid_entry[1].word_reg)
        entries_differ++;
    end
    if (rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (reference_bank_read[bank] === 1'b1) begin
          drained[bank] = drained[bank] + 9'd1;
          bank_reads++;
        end
      end
    end
  end

  // Choose the writer's rate and the bus's behaviour by phase
  // Stall phases hold chip_ready low long enough for the skid entries to fill.
  int writer_left = 0;
  int writer_percent = 50;
  int writer_ahead = 4;
  int bus_left = 0;
  int bus_mode = 0;

  task automatic new_writer_phase();
    writer_left = pick(20, 400);
    case (pick(0, 4))
      0: writer_percent = 0;
      1: writer_percent = 10;
      2: writer_percent = 50;
      default: writer_percent = 100;
    endcase
    writer_ahead = pick(1, 6);
  endtask

  task automatic new_bus_phase();
    bus_mode = pick(0, 2);
    case (bus_mode)
      0: bus_left = pick(20, 200);
      1: bus_left = pick(50, 400);
      default: bus_left = pick(20, 200);
    endcase
  endtask

  // Advance each bank's write count legally
  // A bank's count moves only while it is fewer than writer_ahead words ahead
  // of the drain's reads, and wraps modulo 512 as the drain's does.
  task automatic drive_writer(bit enabled);
    if (writer_left == 0)
      new_writer_phase();
    writer_left--;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (enabled && 9'(written[bank] - drained[bank]) < 9'(writer_ahead) && chance(writer_percent))
        written[bank] = written[bank] + 9'd1;
      write_count[bank*9 +: 9] = written[bank];
    end
  endtask

  task automatic drive_bus(bit forced_ready);
    if (bus_left == 0)
      new_bus_phase();
    bus_left--;
    case (bus_mode)
      0: chip_ready = 1'b0;
      1: chip_ready = 1'b1;
      default: chip_ready = chance(50);
    endcase
    if (forced_ready)
      chip_ready = 1'b1;
  endtask

  // Drive the read data and the cell records
  // Half the records shift by 0, since random words at larger shifts mostly
  // saturate and would hide the data bits.
  task automatic drive_data();
    for (int bank = 0; bank < BANKS; bank++)
      bank_read_data[bank*64 +: 64] = random64();
    record_write = chance(2);
    record_index = 2'(random64());
    record_cell = 6'(random64());
    record_shift = chance(50) ? 3'd0 : 3'(random64());
    record_antenna1 = chance(80);
    record_antenna2 = chance(80);
  endtask

  // Reset both drains and the writer model together
  task automatic clear_counts();
    for (int bank = 0; bank < BANKS; bank++) begin
      written[bank] = 9'd0;
      drained[bank] = 9'd0;
    end
    write_count = '0;
  endtask

  // Run reset, traffic with test phases and a second reset
  // Each test phase stops the writer and holds chip_ready high for 40 cycles
  // before test_busy rises, because the drain loads nothing during a test.
  int middle;
  int test_left = 0;
  int test_phases = 0;
  int quiet_left = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    if (random_state == 64'd0)
      random_state = 64'd1;
    middle = cycles / 2;
    $display("unit22-drain: seed %0d, %0d cycles, second reset at cycle %0d", seed, cycles, middle);
    clear_counts();

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(negedge clk);
    checking = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle == middle) begin
        $display("unit22-drain: reset at cycle %0d", cycle);
        rst_n = 1'b0;
        clear_counts();
      end else if (cycle == middle + 3) begin
        rst_n = 1'b1;
      end

      // Start, hold and end the test phases
      if (test_left == 0 && quiet_left == 0 && rst_n && pick(0, 2999) == 0)
        quiet_left = 40;
      if (quiet_left > 0) begin
        quiet_left--;
        if (quiet_left == 0) begin
          test_left = pick(50, 200);
          test_phases++;
          if (test_phases <= 3)
            $display("unit22-drain: test phase of %0d cycles from cycle %0d%s", test_left, cycle,
                     test_phases == 3 ? " (later ones are counted, not listed)" : "");
        end
      end else if (test_left > 0) begin
        test_left--;
      end
      test_busy = test_left > 0;
      if (test_busy) begin
        test_cycles++;
        test_start = 5'b00001 << pick(0, 4);
      end

      drive_writer(rst_n && quiet_left == 0 && !test_busy);
      drive_bus(quiet_left > 0);
      drive_data();
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("unit22-drain: cycle %0d, %0d beats, %0d stalls, skid busy in %0d cycles, %0d mismatches",
                 cycle, beats, stalls, skid_busy, mismatches);
    end
    @(negedge clk);
    checking = 1'b0;

    // Report and judge the run
    $display("unit22-drain: %0d cycles compared, %0d bank reads, %0d test cycles in %0d test phases",
             compared, bank_reads, test_cycles, test_phases);
    $display("unit22-drain: %0d beats sent (%0d through the skid), %0d stall cycles, %0d cells sent",
             beats, skid_beats, stalls, cells);
    $display("unit22-drain: chip_data changed in %0d cycles", data_changes);
    $display("unit22-drain: skid non-empty in %0d cycles, both entries full in %0d", skid_busy, skid_full);
    $display("unit22-drain: a skid entry held another word than the reference's in %0d cycles (the same skid on both sides, so none expected; not judged)",
             entries_differ);
    $display("unit22-drain: pair check: %0d pair reads, %0d cycles with banks 2k and 2k + 1 read apart",
             pair_reads, pair_splits);
    if (mismatches != 0) begin
      $display("unit22-drain: FAIL, %0d mismatches", mismatches);
      $error("unit22-drain: the drains differ");
    end else if (compared < cycles || beats == 0 || stalls == 0 || skid_full == 0 || cells == 0 || test_cycles == 0
                 || data_changes < beats / 2 || pair_reads == 0) begin
      $display("unit22-drain: FAIL, the stimulus did not reach every case");
      $error("unit22-drain: incomplete run");
    end else begin
      $display("unit22-drain: PASS, seed %0d, %0d cycles, both drains equal, every read of the drain under test in pairs",
               seed, compared);
    end
    $finish;
  end

endmodule
