// Memory test controller

module mbist (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          start_request,
  input          start_armed,
  input          abort_request,
  input          cfg_quiesce,
  input          solid_enable,
  input          checker_enable,
  input  [9:0]   macro_mask,
  input          core_active,
  input          core_busy,
  input  [127:0] select_words,
  output         test_busy,
  output         strobe_hold,
  output [4:0]   select_start,
  output [9:0]   bank_select,
  output         bist_enable,
  output         bist_memory_enable,
  output         bist_write_enable,
  output         bist_read_enable,
  output [7:0]   bist_address,
  output         bist_data,
  output         bist_read_done,
  output         test_done,
  output         test_fail,
  output         test_aborted,
  output         test_refused,
  output [9:0]   macro_fail,
  output [15:0]  fail_record
);

  // Elements 0 to 5 are the march, 6 the gap after a pass, 7 the end
  // sequence. A macro of 15 marks the entry, before the first pass.
  localparam [2:0] GAP = 3'd6;
  localparam [2:0] FINISH = 3'd7;
  localparam [3:0] NO_MACRO = 4'd15;

  reg        request_seen;
  reg        quiesce_seen;
  reg        busy;
  reg        hold;
  reg        enable_reg;
  reg [2:0]  element;
  reg [7:0]  address;
  reg [3:0]  macro;
  reg        background;
  reg        word_select;
  reg        memory_enable;
  reg        write_enable;
  reg        read_enable;
  reg        data;
  reg        done;
  reg        fail;
  reg        aborted;
  reg        refused;
  reg [9:0]  fail_bits;

  // Take the first edge of a request
  // A request from the configuration domain lasts two cycles here. Start and
  // abort never overlap, so one delayed copy serves both.
  wire request_edge = (start_request || abort_request) && !request_seen;
  wire start = start_request && request_edge;
  wire abort = (abort_request && request_edge) || quiesce_seen;

  // Accept or refuse a start
  // The configuration registers check the mask and backgrounds at the write,
  // which keeps this term short on its way into the strobe mask.
  wire accept = start && start_armed && !quiesce_seen && !core_active && !core_busy && !busy;
  wire refuse = start && !accept;

  // Hold the slot strobe off the core
  // A copy of BUSY with a light load keeps the strobe path short. The start
  // term leaves out BUSY itself, which the copy already covers.
  wire strobe_start = start_request && start_armed && !request_seen && !quiesce_seen && !core_active && !core_busy;

  // Decode the macro under test
  genvar index;
  generate
    for (index = 0; index < 10; index = index + 1) begin : decode
      assign bank_select[index] = macro == index;
    end
    for (index = 0; index < 5; index = index + 1) begin : pair
      assign select_start[index] = macro[3:1] == index;
    end
  endgenerate

  // Find the next pass
  // A macro's checkerboard pass follows its solid one. Otherwise the lowest
  // selected macro above the current one is next.
  wire       entry = macro == NO_MACRO;
  wire       same_macro = !entry && !background && checker_enable;
  reg  [9:0] passed;
  reg  [3:0] lowest;
  integer    bank;

  always @(*) begin
    for (bank = 0; bank < 10; bank = bank + 1)
      passed[bank] = entry || macro < bank[3:0];
    lowest = 4'd0;
    for (bank = 9; bank >= 0; bank = bank - 1)
      if (macro_mask[bank] && passed[bank])
        lowest = bank[3:0];
  end

  wire       pass_found = same_macro || ((macro_mask & passed) != 10'd0 && (solid_enable || checker_enable));
  wire [3:0] pass_macro = same_macro ? macro : lowest;
  wire       pass_background = same_macro || !solid_enable;

  // Step through the march
  // Elements 0 and 5 have one operation per word, the others a read and then
  // a write, so the write enable tells the two apart. The address holds
  // between elements that change direction.
  wire       ending = element == FINISH;
  wire       stop = busy && !ending && abort;
  wire       finish = busy && ending && address[1];
  wire       down = element == 3'd3 || element == 3'd4;
  wire       last_phase = write_enable || element == 3'd0 || element >= 3'd5;
  wire       last_word = down ? address == 8'd0 : address == 8'd255;
  wire       turn = element == 3'd2 || element == 3'd4;
  wire       gap_done = element == GAP && address[0];
  wire [7:0] step = down ? address - 8'd1 : address + 8'd1;

  reg [2:0] next_element;
  reg       next_phase;
  reg [7:0] next_address;
  reg [3:0] next_macro;
  reg       next_background;

  // Count the end sequence in the address
  // An abort starts it at 0x80, so that bit 7 marks the test as aborted.
  always @(*) begin
    next_element = element;
    next_phase = 1'b0;
    next_address = address;
    next_macro = macro;
    next_background = background;
    if (accept) begin
      next_element = GAP;
      next_address = 8'd1;
      next_macro = NO_MACRO;
    end else if (stop) begin
      next_element = FINISH;
      next_address = 8'h80;
    end else if (busy && gap_done) begin
      next_element = 3'd0;
      next_address = 8'd0;
      next_macro = pass_macro;
      next_background = pass_background;
    end else if (busy) begin
      next_phase = !last_phase;
      if (last_phase) begin
        if (last_word && !ending)
          next_element = element + 3'd1;
        if (!(last_word && turn))
          next_address = step;
      end
    end
  end

  // End after the last pass
  // The macro and background may change at this edge too, since every read
  // of the test has been compared by then.
  wire last_pass = busy && gap_done && !stop && !pass_found;

  // Derive the operation and its data
  // The checkerboard is A[0] xor A[2] on every data bit, from the macro's
  // row and column map.
  wire in_march = next_element < GAP && !last_pass;
  wire march_write = next_element == 3'd0 || (next_phase && next_element != 3'd5);
  wire polarity = next_element[0] ? next_phase : (next_element != 3'd0 && !next_phase);
  wire parity = next_address[0] ^ next_address[2];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      quiesce_seen <= 1'b0;
      busy <= 1'b0;
      hold <= 1'b0;
      enable_reg <= 1'b0;
      element <= FINISH;
      address <= 8'd0;
      macro <= NO_MACRO;
      background <= 1'b0;
      word_select <= 1'b0;
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      data <= 1'b0;
    end else begin
      request_seen <= start_request || abort_request;
      quiesce_seen <= cfg_quiesce;
      busy <= accept || (busy && !finish);
      hold <= accept || (busy && !finish);
      enable_reg <= accept || (busy && !ending && enable_reg);
      element <= last_pass ? FINISH : next_element;
      address <= next_address;
      macro <= next_macro;
      background <= next_background;
      word_select <= next_macro[0];
      memory_enable <= in_march;
      write_enable <= in_march && march_write;
      read_enable <= in_march && !march_write;
      data <= polarity ^ (next_background && parity);
    end
  end

  // Carry each read to the compare
  // The first stage's valid bit is also the read-data gate enable of the
  // bank under test.
  reg        stage1_valid;
  reg        stage2_valid;
  reg [10:0] stage1;
  reg [10:0] stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_enable;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    stage1 <= {element, address};
    stage2 <= stage1;
  end

  // Compare the macro's word with the expected one
  // Elements 2 and 4 read the complement of the background, the others the
  // background itself, and the background register still holds the read's
  // pass. An odd macro lies in word 1 of the selection. The word select is a
  // copy of the macro's bit 0, which keeps the mux fan-out off the
  // sequencing paths.
  wire        read_polarity = !stage2[8];
  wire        read_parity = stage2[0] ^ stage2[2];
  wire [63:0] expected = {64{read_polarity ^ (background && read_parity)}};
  wire [63:0] word = word_select ? select_words[127:64] : select_words[63:0];
  wire        mismatch = stage2_valid && word != expected;

  // Keep the results
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      aborted <= 1'b0;
      refused <= 1'b0;
      fail_bits <= 10'd0;
    end else if (accept) begin
      done <= 1'b0;
      fail <= 1'b0;
      aborted <= 1'b0;
      refused <= 1'b0;
      fail_bits <= 10'd0;
    end else begin
      if (finish) begin
        done <= 1'b1;
        aborted <= address[7];
      end
      if (refuse)
        refused <= 1'b1;
      if (mismatch) begin
        fail <= 1'b1;
        fail_bits <= fail_bits | bank_select;
      end
    end
  end

  // Log the first failure of a test
  reg [15:0] record;
  wire       record_clk;

  clock_gate record_gate (
    .clk         (clk),
    .enable      (mismatch && !fail),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk or negedge rst_n) begin
    if (!rst_n)
      record <= 16'd0;
    else
      record <= {background, stage2[10:8], macro, stage2[7:0]};
  end

  assign test_busy = busy;
  assign strobe_hold = hold || strobe_start;
  assign bist_enable = enable_reg;
  assign bist_memory_enable = memory_enable;
  assign bist_write_enable = write_enable;
  assign bist_read_enable = read_enable;
  assign bist_address = address;
  assign bist_data = data;
  assign bist_read_done = stage1_valid;
  assign test_done = done;
  assign test_fail = fail;
  assign test_aborted = aborted;
  assign test_refused = refused;
  assign macro_fail = fail_bits;
  assign fail_record = record;

endmodule
