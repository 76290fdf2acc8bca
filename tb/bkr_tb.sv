// Shilka-BKR top-level testbench

module bkr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bkr_pkg::*;

  // Case storage
  localparam int MAX_BLOCKS    = 64;
  localparam int MAX_CONFIGS   = 8;
  localparam int CONFIG_WORDS  = 9;
  localparam int EXPECT_STRIDE = MAX_BLOCKS * OUT_BEATS;
  localparam int OUT_PAIRS     = COLUMNS / 2;

  // Ring word fields
  localparam int RING_DONE = 22;
  localparam int RING_READ = 23;
  localparam logic [3:0] OTHER_NODE = 4'h3;

  // Clocks and limits
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS  = 1.313;
  localparam real SLOW_PERIOD_NS = 10.0;
  localparam int  HOLD_CYCLES    = 200;
  localparam int  RELOAD_MIN     = 8;
  localparam int  RELOAD_MAX     = 20;
  localparam int  PACE_LAG_MAX   = 4;
  localparam int  IDLE_LIMIT     = 20000;
  localparam int  RUN_LIMIT      = 400000;

  // Design ports
  logic                   core_clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   tap_valid = 1'b0;
  logic [159:0]           tap_data = '0;
  logic                   tap_ready;
  logic                   pix_valid;
  logic [59:0]            pix_data;
  logic                   pix_ready = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [31:0]            ring_in_data = '0;
  logic                   ring_in_ready;
  logic                   ring_out_valid;
  logic [31:0]            ring_out_data;
  logic                   ring_out_ready = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  bkr_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_ready      (tap_ready),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_ready      (pix_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run options
  string test_name = "";
  string case_root = "tests/cases";
  int    seed = 1;
  real   period_ns = 0.941;
  bit    clocks_on = 1'b0;

  // Case data
  logic [31:0]  info_mem [2];
  logic [159:0] block_mem [MAX_BLOCKS * BEATS_PER_ROW * IN_ROWS];
  logic [59:0]  expect_mem [MAX_CONFIGS * EXPECT_STRIDE];
  logic [15:0]  config_mem [MAX_CONFIGS * CONFIG_WORDS];
  logic [8*COLUMNS-1:0] bound_mem [MAX_BLOCKS * IN_ROWS];
  int           block_count = 0;
  int           config_count = 0;

  // Time and activity
  int core_cycle = 0;
  int activity = 0;

  // Ports are judged only after the first reset has reached the synchronizers
  int core_edges = 0;
  int ring_edges = 0;

  // Stop the run on the first fault
  function automatic void fail(input string message);
    $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, message, core_cycle, $realtime);
    $fatal(1, "bench stopped");
  endfunction

  // Next value of a 32-bit xorshift generator
  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Draw a stall length: mostly none, some short, a few long
  function automatic int draw_stall(inout logic [31:0] state);
    state = shuffle(state);
    if (state[6:0] == 7'd0)
      return 30 + int'(state[15:8]);
    if (state[2:0] == 3'd0)
      return 1 + int'(state[9:8]);
    return 0;
  endfunction

  // Clocks
  initial begin
    real high_ns;
    wait (clocks_on);
    forever begin
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Case files

  // Count the data lines of a case file, comments aside
  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string text;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    lines = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() > 1 && text.substr(0, 1) != "//")
        lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic load_case(input string name);
    string directory;
    string path;
    int    lines;
    directory = {case_root, "/", name};

    // Read sizes
    path = {directory, "/info.hex"};
    if (count_lines(path) < 2)
      fail($sformatf("%s has fewer than two lines", path));
    $readmemh(path, info_mem);
    block_count = int'(info_mem[0]);
    config_count = int'(info_mem[1]);
    if (block_count < 1 || block_count > MAX_BLOCKS)
      fail($sformatf("%s: %0d blocks, the bench holds 1 to %0d", path, block_count, MAX_BLOCKS));
    if (config_count < 1 || config_count > MAX_CONFIGS)
      fail($sformatf("%s: %0d configurations, the bench holds 1 to %0d", path, config_count, MAX_CONFIGS));

    // Read input blocks
    path = {directory, "/blocks.hex"};
    lines = count_lines(path);
    if (lines != block_count * BLOCK_BEATS)
      fail($sformatf("%s has %0d beats, expected %0d for ROWS = %0d", path, lines, block_count * BLOCK_BEATS, ROWS));
    $readmemh(path, block_mem, 0, block_count * BLOCK_BEATS - 1);

    // Read the lower bound of each input row
    path = {directory, "/bounds.hex"};
    lines = count_lines(path);
    if (lines != block_count * IN_ROWS)
      fail($sformatf("%s has %0d rows, expected %0d for ROWS = %0d", path, lines, block_count * IN_ROWS, ROWS));
    $readmemh(path, bound_mem, 0, block_count * IN_ROWS - 1);

    // Read configurations and expected outputs
    for (int k = 0; k < config_count; k++) begin
      path = $sformatf("%s/config%0d.hex", directory, k);
      lines = count_lines(path);
      if (lines != CONFIG_WORDS)
        fail($sformatf("%s has %0d lines, expected %0d", path, lines, CONFIG_WORDS));
      $readmemh(path, config_mem, k * CONFIG_WORDS, k * CONFIG_WORDS + CONFIG_WORDS - 1);
      path = $sformatf("%s/expect%0d.hex", directory, k);
      lines = count_lines(path);
      if (lines != block_count * OUT_BEATS)
        fail($sformatf("%s has %0d beats, expected %0d for ROWS = %0d", path, lines, block_count * OUT_BEATS, ROWS));
      $readmemh(path, expect_mem, k * EXPECT_STRIDE, k * EXPECT_STRIDE + block_count * OUT_BEATS - 1);
    end
    $display("case %s: %0d blocks, %0d configurations", directory, block_count, config_count);
  endtask

  // Register model

  logic [15:0] staging [1:9];

  function automatic logic [15:0] register_mask(input int register);
    case (register)
      1:       return 16'h03FF;
      2:       return 16'h00FF;
      3:       return 16'h33FF;
      default: return 16'h00FF;
    endcase
  endfunction

  function automatic logic [15:0] register_default(input int register);
    case (register)
      1:       return 16'(FOCUS_DEFAULT);
      2:       return 16'(APERTURE_DEFAULT);
      3:       return {2'b00, HGAIN_DEFAULT, 2'b00, THRESHOLD_DEFAULT};
      default: return 16'(WEIGHT_DEFAULT[8 * (register - 4) +: 8]);
    endcase
  endfunction

  function automatic void staging_defaults();
    for (int register = 1; register <= 9; register++)
      staging[register] = register_default(register);
  endfunction

  // Find the configuration of a case that equals the register defaults
  function automatic int defaults_config();
    bit same;
    for (int k = 0; k < config_count; k++) begin
      same = 1'b1;
      for (int register = 1; register <= 9; register++)
        if ((config_mem[k * CONFIG_WORDS + register - 1] & register_mask(register)) != register_default(register))
          same = 1'b0;
      if (same)
        return k;
    end
    return -1;
  endfunction

  // Ring driver and checker

  logic [31:0] ring_queue [$];
  int          ring_queue_tag [$];
  logic [31:0] ring_expect [$];
  logic [31:0] ring_expect_mask [$];
  int          ring_expect_tag [$];
  logic [15:0] ring_reply [int];
  int          ring_tag = 1;
  int          ring_words = 0;
  int          ring_accepted = 0;
  bit          ring_stalls = 1'b0;
  bit          ctrl_poll = 1'b0;
  logic [31:0] ring_random = 32'h2545_F491;

  // Status watch over CTRL reads after watch_tag
  int          watch_tag = 0;
  int          watch_first = -1;
  bit          watch_transfer = 1'b0;
  bit          watch_settled = 1'b0;
  bit          commit_armed = 1'b0;
  int          transfers_seen = 0;
  bit          status_previous = 1'b0;

  function automatic logic [31:0] ring_word(input logic [3:0] node, input logic [3:0] register, input bit read, input logic [15:0] data);
    return {node, register, read, 1'b0, 6'b0, data};
  endfunction

  // Take a word into the model when the node accepts it
  function automatic void ring_accept(input logic [31:0] word, input int tag);
    int          register;
    logic [31:0] expected;
    logic [31:0] mask;
    register = int'(word[27:24]);
    mask = '1;
    if (word[31:28] != RING_NODE_ID) begin
      expected = word;
    end
    else if (!word[RING_READ]) begin
      expected = word | (32'd1 << RING_DONE);
      if (register >= 1 && register <= 9)
        staging[register] = word[15:0] & register_mask(register);
    end
    else begin
      expected = {word[31:23], 1'b1, 6'b0, 16'h0000};
      if (register >= 1 && register <= 9)
        expected[15:0] = staging[register];
      if (register == 0)
        mask[2:0] = 3'b000;
    end
    ring_expect.push_back(expected);
    ring_expect_mask.push_back(mask);
    ring_expect_tag.push_back(tag);
  endfunction

  // Insert a commit word next in line
  function automatic void ring_insert_commit(input int place);
    ring_queue.insert(place, ring_word(RING_NODE_ID, REG_CTRL, 1'b0, 16'h0001));
    ring_queue_tag.insert(place, ring_tag);
    ring_tag++;
  endfunction

  // Compare a word leaving the node
  function automatic void ring_check(input logic [31:0] word, input bit offering);
    logic [31:0] expected;
    logic [31:0] mask;
    int          tag;
    logic [2:0]  status;
    if (ring_expect.size() == 0)
      fail($sformatf("ring_out word %08h with no word outstanding", word));
    expected = ring_expect.pop_front();
    mask = ring_expect_mask.pop_front();
    tag = ring_expect_tag.pop_front();
    if (((word ^ expected) & mask) != 0)
      fail($sformatf("ring_out word %08h, expected %08h (mask %08h)", word, expected, mask));
    ring_words++;
    activity++;
    if (word[31:28] == RING_NODE_ID && word[RING_READ])
      ring_reply[tag] = word[15:0];
    if (word[31:28] != RING_NODE_ID || !word[RING_READ] || word[27:24] != REG_CTRL)
      return;

    // Track CTRL status
    status = word[2:0];
    if (status[2] && !status_previous)
      transfers_seen++;
    status_previous = status[2];
    if (tag <= watch_tag)
      return;
    if (watch_first < 0)
      watch_first = int'(status);
    if (status[2]) begin
      watch_transfer = 1'b1;
      if (commit_armed) begin
        commit_armed = 1'b0;
        ring_insert_commit(offering ? 1 : 0);
      end
    end
    else if (watch_transfer && status[1] == 1'b0) begin
      watch_settled = 1'b1;
    end
  endfunction

  always @(posedge ring_clk) begin
    bit offering;
    if (ring_edges < 3)
      ring_edges++;
    if (!ring_rst_n) begin
      if (ring_in_ready === 1'b1 && ring_edges >= 3)
        fail("ring_in_ready is high during ring reset");
      if (ring_out_valid === 1'b1 && ring_edges >= 3)
        fail("ring_out_valid is high during ring reset");
      ring_expect.delete();
      ring_expect_mask.delete();
      ring_expect_tag.delete();
      staging_defaults();
      offering = ring_in_valid;
    end
    else begin
      if (ring_in_valid && ring_in_ready) begin
        ring_accept(ring_in_data, ring_queue_tag[0]);
        ring_accepted = ring_queue_tag[0];
        void'(ring_queue.pop_front());
        void'(ring_queue_tag.pop_front());
      end
      offering = ring_in_valid && !ring_in_ready;
      if (ring_out_valid && ring_out_ready)
        ring_check(ring_out_data, offering);
    end

    // Offer the next word, holding one that was not taken
    if (!offering) begin
      if (ring_queue.size() == 0 && ctrl_poll && ring_rst_n) begin
        ring_queue.push_back(ring_word(RING_NODE_ID, REG_CTRL, 1'b1, 16'h0000));
        ring_queue_tag.push_back(ring_tag);
        ring_tag++;
      end
      ring_in_valid <= ring_queue.size() > 0;
      ring_in_data <= ring_queue.size() > 0 ? ring_queue[0] : 32'h0;
    end

    // Stall the downstream side now and then
    ring_random = shuffle(ring_random);
    ring_out_ready <= !ring_stalls || ring_random[1:0] != 2'b00;
  end

  task automatic ring_send(input logic [31:0] word, output int tag);
    tag = ring_tag;
    ring_tag++;
    ring_queue.push_back(word);
    ring_queue_tag.push_back(tag);
  endtask

  task automatic reg_write(input logic [3:0] register, input logic [15:0] value);
    int tag;
    ring_send(ring_word(RING_NODE_ID, register, 1'b0, value), tag);
  endtask

  task automatic commit(output int tag);
    ring_send(ring_word(RING_NODE_ID, REG_CTRL, 1'b0, 16'h0001), tag);
  endtask

  task automatic reg_read(input logic [3:0] register, output logic [15:0] value);
    int tag;
    int waited;
    ring_send(ring_word(RING_NODE_ID, register, 1'b1, 16'h0000), tag);
    waited = 0;
    while (!ring_reply.exists(tag)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("no reply to the read of register %0d", register));
    end
    value = ring_reply[tag];
    ring_reply.delete(tag);
  endtask

  // Wait until every queued word has left the node
  task automatic ring_settle();
    int waited;
    waited = 0;
    while (ring_queue.size() > 0 || ring_expect.size() > 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("ring words stuck (%0d queued, %0d in the node)", ring_queue.size(), ring_expect.size()));
    end
  endtask

  task automatic program_config(input int k);
    for (int register = 1; register <= 9; register++)
      reg_write(4'(register), config_mem[k * CONFIG_WORDS + register - 1]);
  endtask

  // Read every register back against the model
  task automatic read_registers();
    logic [15:0] value;
    for (int register = 1; register <= 9; register++)
      reg_read(4'(register), value);
  endtask

  task automatic read_status(output logic [2:0] status);
    logic [15:0] value;
    reg_read(REG_CTRL, value);
    status = value[2:0];
  endtask

  // Pass words for another node through this one
  task automatic send_foreign();
    int tag;
    ring_random = shuffle(ring_random);
    ring_send(ring_word(OTHER_NODE, REG_FOCUS, 1'b0, ring_random[15:0]), tag);
    ring_send(ring_word(OTHER_NODE, REG_CTRL, 1'b1, ring_random[31:16]), tag);
    ring_send(ring_word(OTHER_NODE, REG_APERTURE, 1'b1, 16'h0000) | (32'd1 << RING_DONE), tag);
  endtask

  // Arm the status watch for CTRL reads sent from now on
  function automatic void watch_from_now();
    watch_tag = ring_tag - 1;
    watch_first = -1;
    watch_transfer = 1'b0;
    watch_settled = 1'b0;
  endfunction

  // Commit and wait until the core has taken the set over
  task automatic commit_and_wait();
    int tag;
    int waited;
    commit(tag);
    watch_from_now();
    ctrl_poll = 1'b1;
    waited = 0;
    while (!watch_settled) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000)
        fail("the commit was not followed by a transfer to the core");
    end
    ctrl_poll = 1'b0;
    ring_settle();
  endtask

  // Tap fetcher

  int           plan_block [$];
  int           plan_mask [$];
  int           flight_block [$];
  int           flight_mask [$];
  int           fetch_block = -1;
  int           fetch_mask = 0;
  int           fetch_beat = 0;
  int           fetch_gap = 0;
  bit           fetch_stalls = 1'b0;
  logic [31:0]  fetch_random = 32'h1;
  int           in_beats = 0;
  int           row_start [$];
  int           row_index [$];
  bit           ready_watch = 1'b0;
  realtime      first_ready_time = 0.0;
  realtime      core_release_time = 0.0;

  function automatic logic [159:0] junk_beat();
    fetch_random = shuffle(fetch_random);
    return {5{fetch_random}};
  endfunction

  // Present the next beat, or a gap
  function automatic void fetch_next();
    if (fetch_block < 0 && plan_block.size() > 0) begin
      fetch_block = plan_block.pop_front();
      fetch_mask = plan_mask.pop_front();
      fetch_beat = 0;
    end
    if (fetch_gap > 0) begin
      fetch_gap--;
    end
    else if (fetch_stalls) begin
      fetch_gap = draw_stall(fetch_random);
    end
    if (fetch_block >= 0 && fetch_gap == 0) begin
      tap_valid <= 1'b1;
      tap_data <= block_mem[fetch_block * BLOCK_BEATS + fetch_beat];
    end
    else begin
      tap_valid <= 1'b0;
      tap_data <= junk_beat();
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_edges < 3)
      core_edges++;
    if (!core_rst_n) begin
      if (tap_ready === 1'b1 && core_edges >= 3)
        fail("tap_ready is high during core reset");
      flight_block.delete();
      flight_mask.delete();
      in_beats = 0;
      row_start.delete();
      row_index.delete();

      // Restart at a block boundary with the first beat offered
      if (fetch_block < 0 && plan_block.size() > 0) begin
        fetch_block = plan_block.pop_front();
        fetch_mask = plan_mask.pop_front();
      end
      fetch_beat = 0;
      fetch_gap = 0;
      tap_valid <= fetch_block >= 0;
      tap_data <= fetch_block >= 0 ? block_mem[fetch_block * BLOCK_BEATS] : junk_beat();
    end
    else begin
      if ($isunknown(tap_ready))
        fail("tap_ready is unknown after reset");
      if (ready_watch && tap_ready) begin
        ready_watch = 1'b0;
        first_ready_time = $realtime;
        if (!tap_valid || fetch_beat != 0)
          fail("the fetcher did not offer the first beat of a block when tap_ready rose");
        $display("tap_ready rose %0.3f ns after the core reset ended, first beat taken", first_ready_time - core_release_time);
      end
      if (tap_valid && tap_ready) begin
        if (fetch_beat == 0) begin
          flight_block.push_back(fetch_block);
          flight_mask.push_back(fetch_mask);
        end
        if (fetch_beat % BEATS_PER_ROW == 0) begin
          row_start.push_back(core_cycle);
          row_index.push_back(fetch_block * IN_ROWS + fetch_beat / BEATS_PER_ROW);
        end
        in_beats++;
        activity++;
        fetch_beat++;
        if (fetch_beat == BLOCK_BEATS)
          fetch_block = -1;
      end
      if (!tap_valid || tap_ready)
        fetch_next();
    end
  end

  // Pixel consumer and checker

  int           out_block = -1;
  int           out_allowed = 0;
  int           out_match = 0;
  int           out_beat = 0;
  int           out_blocks = 0;
  int           blocks_checked = 0;
  int           blocks_discarded = 0;
  int           block_start [$];
  bit           ordered_configs = 1'b0;
  int           config_position = 0;
  int           config_blocks [MAX_CONFIGS];
  int           config_last = -1;
  bit           drain_stalls = 1'b0;
  bit           pix_hold = 1'b0;
  int           drain_gap = 0;
  logic [31:0]  drain_random = 32'h2;
  bit           pix_held = 1'b0;
  logic [59:0]  pix_held_data = '0;

  function automatic string pixel_text(input logic [29:0] pixel);
    return $sformatf("(%0d %0d %0d)", pixel[9:0], pixel[19:10], pixel[29:20]);
  endfunction

  function automatic void report_mismatch();
    int          row;
    int          pair;
    logic [59:0] expected;
    row = out_beat / OUT_PAIRS;
    pair = out_beat % OUT_PAIRS;
    $display("mismatch in case block %0d, output block %0d since reset, beat %0d (row %0d, columns %0d and %0d)",
             out_block, out_blocks - 1, out_beat, row, 2 * pair, 2 * pair + 1);
    $display("  got      %s %s", pixel_text(pix_data[29:0]), pixel_text(pix_data[59:30]));
    for (int k = 0; k < config_count; k++) begin
      if (out_allowed[k]) begin
        expected = expect_mem[k * EXPECT_STRIDE + out_block * OUT_BEATS + out_beat];
        $display("  config %0d %s %s", k, pixel_text(expected[29:0]), pixel_text(expected[59:30]));
      end
    end
    fail($sformatf("pix_data differs from every allowed configuration in case block %0d beat %0d", out_block, out_beat));
  endfunction

  function automatic void block_done();
    int matched;
    matched = -1;
    for (int k = config_count - 1; k >= 0; k--)
      if (out_match[k])
        matched = k;
    if (ordered_configs)
      config_position = matched;
    config_blocks[matched]++;
    config_last = matched;
    blocks_checked++;
    if ($countones(out_match) > 1)
      $display("block %0d (case block %0d) matches configurations %b, taken as %0d", blocks_checked - 1, out_block, out_match, matched);
    $display("block %0d (case block %0d) config %0d: %0d beats ok, first beat at cycle %0d",
             blocks_checked - 1, out_block, matched, OUT_BEATS, block_start[blocks_checked - 1]);
    out_beat = 0;
  endfunction

  function automatic void take_beat();
    if (out_beat == 0) begin
      out_block = flight_block.pop_front();
      out_allowed = flight_mask.pop_front();
      if (ordered_configs)
        out_allowed = out_allowed & ~((1 << config_position) - 1);
      out_match = out_allowed;
      out_blocks++;
      block_start.push_back(core_cycle);
    end
    for (int k = 0; k < config_count; k++)
      if (out_match[k] && pix_data !== expect_mem[k * EXPECT_STRIDE + out_block * OUT_BEATS + out_beat])
        out_match[k] = 1'b0;
    if (out_match == 0)
      report_mismatch();
    out_beat++;
    activity++;
    if (out_beat == OUT_BEATS)
      block_done();
  endfunction

  // Check that an offered beat belongs to a block whose rows are in
  function automatic void check_causality();
    int index;
    int needed;
    if (out_beat == 0 && flight_block.size() == 0)
      fail("pix_valid is high with no block in flight");
    index = out_beat == 0 ? out_blocks : out_blocks - 1;
    needed = index * BLOCK_BEATS + BEATS_PER_ROW * (out_beat / OUT_PAIRS + 11);
    if (in_beats < needed)
      fail($sformatf("beat %0d of output block %0d offered after only %0d input beats, needs %0d", out_beat, index, in_beats, needed));
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (pix_valid === 1'b1 && core_edges >= 3)
        fail("pix_valid is high during core reset");
      if (out_beat != 0)
        blocks_discarded++;
      out_beat = 0;
      out_blocks = 0;
      pix_held = 1'b0;
    end
    else begin
      if ($isunknown(pix_valid))
        fail("pix_valid is unknown after reset");
      if (pix_held && (!pix_valid || pix_data !== pix_held_data))
        fail("pix beat withdrawn or changed while pix_ready was low");
      if (pix_valid)
        check_causality();
      if (pix_valid && pix_ready)
        take_beat();
      pix_held = pix_valid && !pix_ready;
      pix_held_data = pix_data;
    end

    // Draw the next ready
    if (drain_gap > 0)
      drain_gap--;
    else if (drain_stalls)
      drain_gap = draw_stall(drain_random);
    pix_ready <= !pix_hold && drain_gap == 0;
  end

  // Watchdog

  int watch_activity = 0;
  int idle_cycles = 0;

  always @(posedge core_clk) begin
    if (activity != watch_activity) begin
      watch_activity = activity;
      idle_cycles = 0;
    end
    else begin
      idle_cycles++;
    end
    if (idle_cycles > IDLE_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT));
    if (core_cycle > RUN_LIMIT)
      fail($sformatf("watchdog: the run passed %0d cycles", RUN_LIMIT));
  end

  // Sequences

  function automatic void plan(input int block, input int mask);
    plan_block.push_back(block);
    plan_mask.push_back(mask);
  endfunction

  function automatic void plan_all(input int mask);
    for (int block = 0; block < block_count; block++)
      plan(block, mask);
  endfunction

  // Release the ring, program a set while the core is in reset, then release the core
  task automatic start_run(input int first_config);
    logic [2:0] status;
    int         tag;
    repeat (4) @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    staging_defaults();
    $display("ring reset released, programming configuration %0d", first_config);
    read_registers();
    send_foreign();
    program_config(first_config);
    commit(tag);
    read_registers();
    read_status(status);
    if (status[2:1] != 2'b00)
      fail($sformatf("CTRL status %b after a commit with the core in reset", status[2:1]));
    ring_settle();
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    ready_watch = 1'b1;
    $display("core reset released");
  endtask

  task automatic wait_blocks_done();
    while (plan_block.size() > 0 || fetch_block >= 0 || flight_block.size() > 0 || out_beat != 0)
      @(posedge core_clk);
  endtask

  task automatic finish_run();
    logic [2:0] status;
    wait_blocks_done();

    // Look for stray beats while idle
    repeat (300) @(posedge core_clk);
    read_status(status);
    if (status[2:1] != 2'b00)
      fail($sformatf("CTRL status %b at the end of the run", status[2:1]));
    ring_settle();
    if (blocks_checked == 0)
      fail("no block was checked");
    $display("%0d blocks checked, %0d discarded by a core reset, %0d ring words checked", blocks_checked, blocks_discarded, ring_words);
    for (int k = 0; k < config_count; k++)
      if (config_blocks[k] > 0)
        $display("configuration %0d: %0d blocks", k, config_blocks[k]);
    $display("BENCH PASS");
    $finish;
  endtask

  // Every configuration of the case in turn, each over every block
  task automatic run_configs(input int passes);
    for (int pass = 0; pass < passes; pass++)
      plan_all(1);
    start_run(0);
    for (int k = 1; k < config_count; k++) begin
      wait_blocks_done();
      $display("committing configuration %0d", k);
      program_config(k);
      commit_and_wait();
      for (int pass = 0; pass < passes; pass++)
        plan_all(1 << k);
    end
  endtask

  task automatic test_workload();
    int first;
    int last;
    int cycles;
    int figure;
    load_case("workload");
    plan_all(1);
    start_run(0);
    wait_blocks_done();

    // Measure steady state from the third block on
    first = block_count > 4 ? 2 : 1;
    last = blocks_checked - 1;
    if (last - first < 2)
      fail("too few blocks to measure throughput");
    cycles = block_start[last] - block_start[first];
    figure = (cycles * 1000 + (last - first) * COLUMNS * ROWS / 2) / ((last - first) * COLUMNS * ROWS);
    $display("throughput: %0d cycles over %0d blocks, %0d cycles a block", cycles, last - first, cycles / (last - first));
    $display("FIGURE cycles_per_kpixel %0d", figure);
    if (figure > 2000)
      fail($sformatf("%0d cycles per 1000 pixels at maximum blur, the limit is 2000", figure));
    check_row_pace(first * IN_ROWS);
    finish_run();
  endtask

  // Each input row takes exactly its lower bound in every tile, and a row reaches the slice
  // buffers seven beats after the row before it at the earliest, and a fixed reload loop after
  // every tile freed the row two before it. Predict the start of each row from the bounds for each
  // loop length, and find the loop and the lag in rows at the tap port that fit the run. A cycle
  // that the policy does not allow, in any row of any tile, leaves no fit.
  function automatic void check_row_pace(input int first);
    int rows;
    int ready [$];
    int free [$];
    int finish [COLUMNS];
    int start;
    int bound;
    int misses;
    int best_misses;
    int best_reload;
    int best_lag;
    int best_first_miss;
    int first_miss;
    rows = row_start.size();
    best_misses = -1;
    best_reload = 0;
    best_lag = 0;
    best_first_miss = -1;
    if (rows - first < 2 * IN_ROWS)
      fail($sformatf("only %0d input rows to judge the scheduler's pace", rows - first));
    for (int reload = RELOAD_MIN; reload <= RELOAD_MAX; reload++) begin
      ready.delete();
      free.delete();
      for (int t = 0; t < COLUMNS; t++)
        finish[t] = -1;
      for (int k = 0; k < rows; k++) begin
        ready.push_back(k == 0 ? 0 : ready[k - 1] + BEATS_PER_ROW);
        if (k >= 2 && free[k - 2] + reload > ready[k])
          ready[k] = free[k - 2] + reload;
        free.push_back(ready[k]);
        for (int t = 0; t < COLUMNS; t++) begin
          start = finish[t] > ready[k] ? finish[t] : ready[k];
          bound = int'(bound_mem[row_index[k]][8 * t +: 8]);
          finish[t] = start + bound;
          if (finish[t] > free[k])
            free[k] = finish[t];
        end
      end
      for (int lag = 0; lag <= PACE_LAG_MAX; lag++) begin
        misses = 0;
        first_miss = -1;
        for (int k = first; k + lag < rows; k++) begin
          if (row_start[k + lag] - row_start[k + lag - 1] != ready[k] - ready[k - 1]) begin
            misses++;
            if (first_miss < 0)
              first_miss = k;
          end
        end
        if (best_misses < 0 || misses < best_misses) begin
          best_misses = misses;
          best_reload = reload;
          best_lag = lag;
          best_first_miss = first_miss;
        end
      end
    end
    if (best_misses > 0)
      fail($sformatf("input row %0d of case block %0d is off the scheduler's pace: %0d of %0d rows miss the best fit (reload loop %0d cycles, lag %0d rows at the tap port)",
                     row_index[best_first_miss] % IN_ROWS, row_index[best_first_miss] / IN_ROWS, best_misses, rows - first - best_lag,
                     best_reload, best_lag));
    $display("scheduler pace: %0d input rows as predicted from their bounds (reload loop %0d cycles, lag %0d rows at the tap port)",
             rows - first - best_lag, best_reload, best_lag);
  endfunction

  task automatic test_images();
    int taken;
    load_case("images");
    plan_all(1);
    for (int block = block_count - 1; block >= 0; block--)
      plan(block, 1);

    // Hold the output from the start. The first block is taken whole, and the first five input
    // rows of the second, which is sharp, reach no output row, so they must be taken too while
    // every row of the first block waits for the drain.
    pix_hold = 1'b1;
    start_run(0);
    while (in_beats == 0)
      @(posedge core_clk);
    do begin
      taken = in_beats;
      repeat (HOLD_CYCLES) @(posedge core_clk);
    end while (in_beats != taken);
    $display("output held from the start, %0d input beats taken", taken);
    if (taken < BLOCK_BEATS + 5 * BEATS_PER_ROW)
      fail($sformatf("input stopped at beat %0d while only rows waiting for the drain were held", taken));
    pix_hold = 1'b0;
    finish_run();
  endtask

  task automatic test_stalls();
    load_case("stalls");
    fetch_stalls = 1'b1;
    drain_stalls = 1'b1;
    ring_stalls = 1'b1;
    run_configs(2);
    finish_run();
  endtask

  task automatic test_commit();
    int         tag;
    int         waited;
    int         transfers;
    logic [2:0] status;
    load_case("commit");
    if (config_count < 3)
      fail("the commit case needs three configurations");
    ordered_configs = 1'b1;
    for (int pass = 0; pass < 3; pass++)
      plan_all(7);
    start_run(0);
    ring_stalls = 1'b1;
    while (blocks_checked < 2)
      @(posedge core_clk);

    // Commit B with blocks in flight, and hold the output so that its transfer waits
    $display("committing B in mid-stream");
    pix_hold = 1'b1;
    program_config(1);
    commit(tag);
    program_config(2);
    ring_settle();

    // Commit C as soon as the transfer of B shows
    ring_stalls = 1'b0;
    watch_from_now();
    commit_armed = 1'b1;
    ctrl_poll = 1'b1;
    pix_hold = 1'b0;
    waited = 0;
    while (commit_armed) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000)
        fail("no transfer of B seen");
    end
    transfers = transfers_seen;
    watch_from_now();
    while (watch_first < 0)
      @(posedge ring_clk);
    $display("committed C during the transfer of B, CTRL then read %03b", watch_first[2:0]);
    if (watch_first[1] != 1'b1)
      fail("C was not left pending, so the commit missed the transfer of B");

    // Write staging values that are never committed until C has been taken
    ring_stalls = 1'b1;
    waited = 0;
    while (!(transfers_seen > transfers && !status_previous)) begin
      ring_random = shuffle(ring_random);
      reg_write(4'(1 + int'(ring_random[7:0]) % 9), ring_random[31:16]);
      repeat (4) @(posedge ring_clk);
      waited++;
      if (waited > 2000)
        fail("no transfer of C seen");
    end
    ctrl_poll = 1'b0;
    ring_settle();
    $display("C taken over, staging writes went on during both transfers");

    wait_blocks_done();
    read_registers();
    read_status(status);
    if (status[2:1] != 2'b00)
      fail($sformatf("CTRL status %b after the transfers", status[2:1]));
    if (config_blocks[0] == 0 || config_blocks[1] == 0 || config_last != 2)
      fail($sformatf("configurations ran A %0d, B %0d, C %0d blocks and ended with %0d, expected A..B..C",
                     config_blocks[0], config_blocks[1], config_blocks[2], config_last));
    finish_run();
  endtask

  task automatic test_core_reset();
    int      chosen;
    int      waited;
    realtime reset_time;
    load_case("resets");

    // Prefer a set other than the defaults, so that a lost set shows
    chosen = defaults_config() == 0 && config_count > 1 ? 1 : 0;
    for (int pass = 0; pass < 2; pass++)
      plan_all(1 << chosen);
    start_run(chosen);

    // Find a point in mid-block with output flowing
    waited = 0;
    while (!(blocks_checked >= 1 && out_beat >= 10 && fetch_block >= 0 && fetch_beat >= 20 && fetch_beat <= BLOCK_BEATS - 20)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000)
        fail("no point in mid-block with output flowing");
    end
    ctrl_poll = 1'b1;
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    reset_time = $realtime;
    $display("core reset asserted at input beat %0d and output beat %0d", fetch_beat, out_beat);
    repeat (12) @(posedge core_clk);
    watch_from_now();
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    ready_watch = 1'b1;
    $display("core reset released after %0.3f ns", core_release_time - reset_time);

    // Wait for the fetch of the committed set
    waited = 0;
    while (ready_watch) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000)
        fail("tap_ready did not rise after the core reset");
    end
    if (first_ready_time - core_release_time < RING_PERIOD_NS)
      fail("tap_ready rose sooner than a transfer of the configuration can take");
    repeat (4) @(posedge ring_clk);
    ctrl_poll = 1'b0;
    if (!watch_transfer)
      fail("no transfer to the core seen after the core reset");
    ring_settle();

    // Read back the ring registers, which a core reset keeps
    read_registers();
    finish_run();
  endtask

  task automatic test_ring_reset();
    real        nominal_ns;
    int         defaults;
    int         outcome;
    int         first;
    int         second;
    int         tag;
    int         waited;
    logic [2:0] status;
    load_case("resets");
    defaults = defaults_config();
    first = defaults == 0 ? 1 : 0;
    second = first;
    for (int k = config_count - 1; k >= 0; k--)
      if (k != first && k != defaults)
        second = k;
    plan_all(1 << first);
    start_run(first);
    ring_stalls = 1'b1;
    ctrl_poll = 1'b1;
    while (!(blocks_checked >= 2 && out_beat >= 20))
      @(posedge core_clk);

    // Reset the ring alone in mid-traffic
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    ctrl_poll = 1'b0;
    $display("ring reset asserted in mid-traffic at output beat %0d", out_beat);
    repeat (4) @(posedge ring_clk);
    ring_send(ring_word(RING_NODE_ID, REG_FOCUS, 1'b1, 16'h0000), tag);
    #(1.0);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    if (!ring_in_valid)
      fail("no ring word offered in the first cycle after the ring reset");
    waited = 0;
    while (!ring_reply.exists(tag)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 200)
        fail("the read offered after the ring reset was lost");
    end
    $display("read offered after the ring reset returned %0d with the done bit", ring_reply[tag]);
    ring_reply.delete(tag);
    read_registers();
    read_status(status);
    if (status[2:1] != 2'b00)
      fail($sformatf("CTRL status %b after a ring reset", status[2:1]));
    ring_stalls = 1'b0;
    wait_blocks_done();
    $display("blocks kept configuration %0d through the ring reset", first);

    if (defaults < 0)
      fail("the resets case has no configuration equal to the register defaults, so a ring reset during a transfer can't be checked");

    // Reset the ring later and later after a commit until the reset lands in the transfer
    outcome = -1;
    for (int step = 0; step < 24 && outcome != defaults; step++) begin
      program_config(second);
      ring_settle();
      commit(tag);
      while (ring_accepted < tag)
        @(posedge ring_clk);
      #(1.0 + 2.5 * step);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;

      // Give the core time to fetch again, then render one block
      watch_from_now();
      ctrl_poll = 1'b1;
      repeat (60) @(posedge ring_clk);
      ctrl_poll = 1'b0;
      ring_settle();
      read_registers();
      plan(step % block_count, (1 << first) | (1 << second) | (1 << defaults));
      wait_blocks_done();
      outcome = config_last;
      $display("ring reset %0.1f ns after the commit was taken: transfer after the reset %0s, blocks render under configuration %0d",
               1.0 + 2.5 * step, watch_transfer ? "seen" : "not seen", outcome);
      if (outcome == second && second != first)
        fail("the ring resets went from before the transfer to after it without one giving the defaults");
    end
    if (outcome != defaults)
      fail("no ring reset after a commit gave the defaults");

    // Repeat with the core clock slower than the ring clock, where a reset can drop the
    // acknowledge within the three-cycle check of the core, until a reset lands after the transfer.
    // Render each block at the nominal clock to keep the run short.
    nominal_ns = period_ns;
    for (int step = 0; step < 40 && outcome != second; step++) begin
      program_config(second);
      ring_settle();
      wait_blocks_done();
      period_ns = SLOW_PERIOD_NS;
      commit(tag);
      while (ring_accepted < tag)
        @(posedge ring_clk);
      #(1.0 + SLOW_PERIOD_NS * step);
      ring_rst_n = 1'b0;
      repeat (3) @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;
      repeat (120) @(posedge ring_clk);
      period_ns = nominal_ns;
      plan(step % block_count, (1 << second) | (1 << defaults));
      wait_blocks_done();
      outcome = config_last;
      $display("ring reset %0.1f ns after the commit was taken, core clock %0.1f ns: blocks render under configuration %0d",
               1.0 + SLOW_PERIOD_NS * step, SLOW_PERIOD_NS, outcome);
    end
    if (outcome != second)
      fail("no ring reset at the slow core clock landed after the transfer");

    // Blocks now render under the set that the last transfer delivered
    read_registers();
    plan_all(1 << second);
    finish_run();
  endtask

  // Main

  initial begin
    $timeformat(-9, 3, " ns", 10);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    fetch_random = shuffle(32'h9E37_79B9 ^ 32'(seed));
    drain_random = shuffle(32'h7F4A_7C15 ^ (32'(seed) << 7));
    ring_random = shuffle(32'h2545_F491 ^ (32'(seed) << 3));
    for (int k = 0; k < MAX_CONFIGS; k++)
      config_blocks[k] = 0;
    staging_defaults();
    $display("test %s, seed %0d, core clock %0.3f ns, ring clock %0.3f ns, ROWS %0d", test_name, seed, period_ns, RING_PERIOD_NS, ROWS);
    clocks_on = 1'b1;
    case (test_name)
      "workload":   test_workload();
      "images":     test_images();
      "stalls":     test_stalls();
      "commit":     test_commit();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "saturation": begin
        load_case("saturation");
        run_configs(1);
        finish_run();
      end
      "forwarding": begin
        load_case("forwarding");
        run_configs(1);
        wait_blocks_done();
        check_row_pace(IN_ROWS);
        finish_run();
      end
      default:      fail($sformatf("unknown test '%s'", test_name));
    endcase
  end

endmodule
