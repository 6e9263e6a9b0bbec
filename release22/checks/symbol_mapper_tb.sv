// Symbol mapper of release 2.2-160 beside release 2.1-160's
// The bench runs the mapper at 32 and at 16 lanes, each beside the reference
// at the same width, and compares every output in every cycle. Release
// 2.2-160 keeps one gain and one STTD register and forms the negate bits
// behind the registers, so the outputs must equal the reference's for any
// input sequence.
`timescale 1ns / 1ps

// One width of the mapper beside its reference, with its own stimulus
module symbol_mapper_lanes #(
  parameter int LANES = 32
) (
  input logic clk,
  input logic rst_n,
  input logic checking
);

  localparam int BLOCK_BITS = (LANES == 16) ? 8 : 7;
  localparam int PAIRS = LANES / 2;
  localparam int BLOCKS = 2560 / LANES;
  localparam int STEP = (LANES % 10) / 2;
  localparam int MAX_REPORTS = 10;

  // Inputs of both mappers
  logic                  issue = 1'b0;
  logic                  issue_first = 1'b0;
  logic                  issue_last = 1'b0;
  logic                  issue_token = 1'b0;
  logic [BLOCK_BITS-1:0] issue_block = '0;
  logic [4:0]            issue_rotation = 5'b00001;
  logic [39:0]           entry_bits = '0;
  logic                  entry_sf256 = 1'b0;
  logic [7:0]            entry_code = '0;
  logic [10:0]           entry_gain = '0;
  logic                  entry_sttd = 1'b0;

  // Outputs of the mapper under test and of the reference
  wire                   token_event, reference_token_event;
  wire                   capture, reference_capture;
  wire                   load, reference_load;
  wire [PAIRS-1:0]       lane_valid, reference_lane_valid;
  wire [PAIRS*11-1:0]    lane_gain1, reference_lane_gain1;
  wire [PAIRS*11-1:0]    lane_gain2, reference_lane_gain2;
  wire [LANES*4-1:0]     lane_negate, reference_lane_negate;

  symbol_mapper #(
    .LANES      (LANES),
    .BLOCK_BITS (BLOCK_BITS)
  ) mapper (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue          (issue),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_token    (issue_token),
    .issue_block    (issue_block),
    .issue_rotation (issue_rotation),
    .entry_bits     (entry_bits),
    .entry_sf256    (entry_sf256),
    .entry_code     (entry_code),
    .entry_gain     (entry_gain),
    .entry_sttd     (entry_sttd),
    .token_event    (token_event),
    .capture        (capture),
    .load           (load),
    .lane_valid     (lane_valid),
    .lane_gain1     (lane_gain1),
    .lane_gain2     (lane_gain2),
    .lane_negate    (lane_negate)
  );

  symbol_mapper_reference #(
    .LANES      (LANES),
    .BLOCK_BITS (BLOCK_BITS)
  ) reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue          (issue),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_token    (issue_token),
    .issue_block    (issue_block),
    .issue_rotation (issue_rotation),
    .entry_bits     (entry_bits),
    .entry_sf256    (entry_sf256),
    .entry_code     (entry_code),
    .entry_gain     (entry_gain),
    .entry_sttd     (entry_sttd),
    .token_event    (reference_token_event),
    .capture        (reference_capture),
    .load           (reference_load),
    .lane_valid     (reference_lane_valid),
    .lane_gain1     (reference_lane_gain1),
    .lane_gain2     (reference_lane_gain2),
    .lane_negate    (reference_lane_negate)
  );

  // Generate the stimulus from a seeded xorshift
  // Each width keeps its own generator, so that a seed gives the same
  // stimulus in every simulator.
  logic [63:0] random_state = 64'd1;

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

  task automatic start(int seed);
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'h2545f4914f6cdd1d) ^ (64'(LANES) << 40);
    if (random_state == 64'd0)
      random_state = 64'd1;
  endtask

  // Counters of the run
  int compared = 0;
  int mismatches = 0;
  int unknown_cycles = 0;
  int tokens = 0;
  int captures = 0;
  int loads = 0;
  int valid_cycles = 0;
  int negate_changes = 0;
  int odd_rotations = 0;
  int legal_rotations [5];
  logic [LANES*4-1:0]  negate_one = '0, negate_zero = '0;
  logic [PAIRS*11-1:0] gain1_one = '0, gain1_zero = '0;
  logic [PAIRS*11-1:0] gain2_one = '0, gain2_zero = '0;
  logic [LANES*4-1:0]  last_negate;

  initial
    for (int index = 0; index < 5; index++)
      legal_rotations[index] = 0;

  task automatic report(string name, logic [255:0] value, logic [255:0] expected);
    mismatches++;
    if (mismatches <= MAX_REPORTS)
      $display("unit22-mapper: lanes %0d: MISMATCH %s is %0h, reference %0h at cycle %0d (%0.2f ns)",
               LANES, name, value, expected, compared, $realtime);
  endtask

  // Compare every output in the middle of every cycle
  // Inputs change 1 ns after the rising edge, so the outputs here are those
  // that the edge before set.
  always @(negedge clk) begin
    if (checking) begin
      compared++;
      if (token_event !== reference_token_event)
        report("token_event", 256'(token_event), 256'(reference_token_event));
      if (capture !== reference_capture)
        report("capture", 256'(capture), 256'(reference_capture));
      if (load !== reference_load)
        report("load", 256'(load), 256'(reference_load));
      if (lane_valid !== reference_lane_valid)
        report("lane_valid", 256'(lane_valid), 256'(reference_lane_valid));
      if (lane_gain1 !== reference_lane_gain1)
        report("lane_gain1", 256'(lane_gain1), 256'(reference_lane_gain1));
      if (lane_gain2 !== reference_lane_gain2)
        report("lane_gain2", 256'(lane_gain2), 256'(reference_lane_gain2));
      if (lane_negate !== reference_lane_negate)
        report("lane_negate", 256'(lane_negate), 256'(reference_lane_negate));

      // Every output is known from the second edge, since the inputs are
      // known from the start and the clock runs during reset
      if ($isunknown({token_event, capture, load, lane_valid, lane_gain1, lane_gain2, lane_negate})
          || $isunknown({reference_token_event, reference_capture, reference_load, reference_lane_valid,
                         reference_lane_gain1, reference_lane_gain2, reference_lane_negate}))
        unknown_cycles++;

      // Count what the outputs reached
      if (token_event === 1'b1)
        tokens++;
      if (capture === 1'b1)
        captures++;
      if (load === 1'b1)
        loads++;
      if (lane_valid[0] === 1'b1)
        valid_cycles++;
      if (lane_negate !== last_negate)
        negate_changes++;
      last_negate = lane_negate;
      negate_one |= lane_negate;
      negate_zero |= ~lane_negate;
      gain1_one |= lane_gain1;
      gain1_zero |= ~lane_gain1;
      gain2_one |= lane_gain2;
      gain2_zero |= ~lane_gain2;
    end
  end

  // Choose the traffic of one phase
  // rotation_mode 0 follows the block as the sequencer does (one-hot, STEP
  // places per block), 1 takes any one-hot value and 2 any five bits, which
  // the sequencer never drives but the outputs must match for. block_mode 0
  // steps through the cell's blocks in order, 1 takes any block of the cell
  // and 2 any value of the field.
  int phase_left = 0;
  int issue_percent = 50;
  int token_percent = 10;
  int first_percent = 30;
  int last_percent = 30;
  int sttd_percent = 50;
  int sf256_percent = 50;
  int hold_percent = 0;
  int rotation_mode = 0;
  int block_mode = 0;
  int block_count = 0;

  task automatic new_phase();
    phase_left = pick(20, 300);
    case (pick(0, 4))
      0: issue_percent = 0;
      1: issue_percent = 10;
      2: issue_percent = 50;
      default: issue_percent = 100;
    endcase
    token_percent = pick(0, 3) == 0 ? 0 : pick(0, 60);
    first_percent = pick(0, 100);
    last_percent = pick(0, 100);
    sttd_percent = pick(0, 2) * 50;
    sf256_percent = pick(0, 2) * 50;
    hold_percent = chance(30) ? pick(50, 95) : 0;
    rotation_mode = pick(0, 2);
    block_mode = pick(0, 2);
  endtask

  function automatic logic [4:0] block_rotation(int block);
    return 5'b00001 << ((STEP * block) % 5);
  endfunction

  function automatic logic [10:0] random_gain();
    case (pick(0, 5))
      0: return 11'h000;
      1: return 11'h7ff;
      2: return 11'h001 << pick(0, 10);
      default: return 11'(random64());
    endcase
  endfunction

  // Drive one cycle's inputs
  task automatic drive();
    if (phase_left == 0)
      new_phase();
    phase_left--;

    issue = chance(issue_percent);
    issue_first = chance(first_percent);
    issue_last = chance(last_percent);
    issue_token = chance(token_percent);

    // Choose the block and its rotation
    if (issue || !chance(hold_percent)) begin
      case (block_mode)
        0: block_count = (block_count + 1) % BLOCKS;
        1: block_count = pick(0, BLOCKS - 1);
        default: block_count = pick(0, (1 << BLOCK_BITS) - 1);
      endcase
      issue_block = BLOCK_BITS'(block_count);
      case (rotation_mode)
        0: issue_rotation = block_rotation(block_count);
        1: issue_rotation = 5'b00001 << pick(0, 4);
        default: issue_rotation = 5'(random64());
      endcase
    end
    if ($countones(issue_rotation) == 1) begin
      for (int index = 0; index < 5; index++)
        if (issue_rotation[index])
          legal_rotations[index]++;
    end else begin
      odd_rotations++;
    end

    // Choose the channel's entry
    if (!chance(hold_percent)) begin
      entry_bits = 40'(random64());
      entry_sf256 = chance(sf256_percent);
      entry_code = 8'(random64());
      entry_gain = random_gain();
      entry_sttd = chance(sttd_percent);
    end
  endtask

  // Judge the width's run
  task automatic judge(output bit complete);
    int rotations_missing;
    rotations_missing = 0;
    for (int index = 0; index < 5; index++)
      if (legal_rotations[index] == 0)
        rotations_missing++;
    $display("unit22-mapper: lanes %0d: %0d cycles compared, %0d valid cycles, %0d loads, %0d captures, %0d tokens",
             LANES, compared, valid_cycles, loads, captures, tokens);
    $display("unit22-mapper: lanes %0d: one-hot rotations %0d %0d %0d %0d %0d, other rotations %0d, lane_negate changed in %0d cycles",
             LANES, legal_rotations[0], legal_rotations[1], legal_rotations[2], legal_rotations[3], legal_rotations[4],
             odd_rotations, negate_changes);
    $display("unit22-mapper: lanes %0d: output bits seen at both values: lane_negate %0d of %0d, lane_gain1 %0d of %0d, lane_gain2 %0d of %0d",
             LANES, $countones(negate_one & negate_zero), LANES * 4, $countones(gain1_one & gain1_zero), PAIRS * 11,
             $countones(gain2_one & gain2_zero), PAIRS * 11);
    $display("unit22-mapper: lanes %0d: %0d mismatches, outputs unknown in %0d cycles", LANES, mismatches, unknown_cycles);
    complete = tokens != 0 && captures != 0 && loads != 0 && valid_cycles != 0 && rotations_missing == 0
               && odd_rotations != 0 && negate_changes != 0 && unknown_cycles == 0
               && (negate_one & negate_zero) == '1 && (gain1_one & gain1_zero) == '1 && (gain2_one & gain2_zero) == '1;
  endtask

endmodule

// Both widths beside their references
module symbol_mapper_tb;

  localparam real PERIOD_NS = 6.25;
  localparam int PROGRESS_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic checking = 1'b0;

  symbol_mapper_lanes #(.LANES(32)) lanes32 (.clk(clk), .rst_n(rst_n), .checking(checking));
  symbol_mapper_lanes #(.LANES(16)) lanes16 (.clk(clk), .rst_n(rst_n), .checking(checking));

  // Run the clock
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = !clk;
    end
  end

  // Run reset, traffic and a second reset
  // The inputs are driven from the start, and both units are compared from
  // the second edge of the first reset on, through both resets.
  int cycles = 200000;
  int seed = 1;
  int middle;
  bit complete32;
  bit complete16;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    middle = cycles / 2;
    $display("unit22-mapper: seed %0d, %0d cycles, widths 32 and 16 lanes, second reset at cycle %0d",
             seed, cycles, middle);
    lanes32.start(seed);
    lanes16.start(seed);
    lanes32.drive();
    lanes16.drive();
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count == 3)
        rst_n = 1'b1;
      lanes32.drive();
      lanes16.drive();
      if (edge_count == 1) begin
        @(negedge clk);
        checking = 1'b1;
      end
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle == middle) begin
        $display("unit22-mapper: reset at cycle %0d", cycle);
        rst_n = 1'b0;
      end else if (cycle == middle + 3) begin
        rst_n = 1'b1;
      end
      lanes32.drive();
      lanes16.drive();
      if (cycle > 0 && cycle % PROGRESS_CYCLES == 0)
        $display("unit22-mapper: cycle %0d, %0d mismatches", cycle, lanes32.mismatches + lanes16.mismatches);
    end
    @(negedge clk);
    checking = 1'b0;

    // Report and judge the run
    lanes32.judge(complete32);
    lanes16.judge(complete16);
    if (lanes32.mismatches + lanes16.mismatches != 0) begin
      $display("unit22-mapper: FAIL, %0d mismatches", lanes32.mismatches + lanes16.mismatches);
      $error("unit22-mapper: the mappers differ");
    end else if (lanes32.compared < cycles || lanes16.compared < cycles || !complete32 || !complete16) begin
      $display("unit22-mapper: FAIL, the stimulus did not reach every case or an output was unknown");
      $error("unit22-mapper: incomplete run");
    end else begin
      $display("unit22-mapper: PASS, seed %0d, %0d cycles at 32 and at 16 lanes, both mappers equal",
               seed, lanes32.compared);
    end
    $finish;
  end

endmodule
