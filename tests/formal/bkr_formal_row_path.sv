// Row path proof harness

module bkr_formal_row_path
  import bkr_pkg::*;
(
  input logic                        core_rst_sync_n,
  input logic                        hold,
  input logic                        tap_valid,
  input logic [LANES*PIXEL_BITS-1:0] tap_data,
  input logic [LANES*TAP_BITS-1:0]   fifo_taps,
  input logic [COLUMNS-1:1]          other_credit,
  input logic                        drain_valid,
  input logic [OUT_ROW_BITS-1:0]     drain_row,
  input logic [2:0]                  drain_pair
);

  localparam int LAST_BEAT = BEATS_PER_ROW - 1;
  localparam int LAST_ROW = IN_ROWS - 1;

  logic clk;

  bkr_formal_clock u_clock (
    .clk (clk)
  );

  // Start from a core reset that has reached every stage
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_sync_n);
      assume (u_reset_pipe.hold_count == 4'd0);
      assume (!u_reset_pipe.west_rst_n);
      assume (!u_reset_pipe.spine_rst_n);
      assume (!u_reset_pipe.pair_rst_n[0]);
      assume (!u_tile.reset_n);
    end
  end

  // Take any tile column, it is tied at the top
  logic [3:0] tile_column;

  bkr_formal_column u_column (
    .column (tile_column)
  );

  // Reset distribution, input side and broadcast as in the top
  logic                                  west_rst_n;
  logic [COLUMNS/2-1:0]                  pair_rst_n;
  logic                                  tiles_ready;
  logic                                  beat_valid;
  logic [LANES*PIXEL_BITS-1:0]           beat_data;
  logic                                  front_valid;
  logic                                  fifo_valid;
  logic                                  fifo_pop;
  logic [COLUMNS/2-1:0]                  pair_valid;
  logic [COLUMNS/2-1:0][ROW_BITS-1:0]    pair_row;
  logic [COLUMNS/2-1:0][2:0]             pair_beat;
  logic [COLUMNS/2-1:0][LANES*TAP_BITS-1:0] pair_taps;
  logic [COLUMNS-1:0]                    tile_credit;

  bkr_top_reset_pipe u_reset_pipe (
    .core_clk        (clk),
    .core_rst_sync_n (core_rst_sync_n),
    .west_rst_n      (west_rst_n),
    .east_rst_n      (),
    .pair_rst_n      (pair_rst_n),
    .tiles_ready     (tiles_ready)
  );

  // Leave the taps free, only the valid path of the FIFO matters here
  bkr_input_fifo u_input_fifo (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .port_rst_n    (core_rst_sync_n),
    .scan_en       (1'b0),
    .accept_enable (tiles_ready),
    .hold          (hold),
    .block_start   (),
    .accept_idle   (),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .tap_ready     (),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .push          (front_valid),
    .push_taps     ('0),
    .pop           (fifo_pop),
    .out_valid     (fifo_valid),
    .out_taps      ()
  );

  bkr_coc_front_end u_front_end (
    .clk        (clk),
    .rst_n      (west_rst_n),
    .scan_en    (1'b0),
    .focus      ('0),
    .aperture   ('0),
    .threshold  ('0),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .tap_valid  (front_valid),
    .taps       ()
  );

  bkr_broadcast u_broadcast (
    .clk              (clk),
    .rst_n            (west_rst_n),
    .scan_en          (1'b0),
    .fifo_valid       (fifo_valid),
    .fifo_taps        (fifo_taps),
    .pop              (fifo_pop),
    .pair_valid       (pair_valid),
    .pair_row         (pair_row),
    .pair_beat        (pair_beat),
    .pair_taps        (pair_taps),
    .tile_credit      (tile_credit),
    .output_row_ready ()
  );

  // One tile on pair 0, the credits of the other tiles are free
  logic tile_bcast_credit;

  assign tile_credit = {other_credit, tile_bcast_credit};

  bkr_tile u_tile (
    .core_clk           (clk),
    .core_rst_n         (pair_rst_n[0]),
    .tile_column        (tile_column),
    .bcast_valid        (pair_valid[0]),
    .bcast_row          (pair_row[0]),
    .bcast_beat         (pair_beat[0]),
    .bcast_taps         (pair_taps[0]),
    .bcast_credit       (tile_bcast_credit),
    .cfg_weight         ('0),
    .cfg_highlight_gain ('0),
    .drain_valid        (drain_valid),
    .drain_row          (drain_row),
    .drain_pair         (drain_pair),
    .drain_data         (),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           ()
  );

  // Take taps of radius 5 at most, as the input side guarantees
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (started && fifo_valid) begin
        tap_radius_limit: assume (fifo_taps[TAP_BITS*lane + TAP_RADIUS_LSB +: 3] <= 3'(MAX_RADIUS));
      end
    end
  end

  // Follow the next beat that the tile expects
  function automatic logic [7:0] next_position(logic [7:0] position);
    logic [ROW_BITS-1:0] row;
    logic [2:0] beat;

    {row, beat} = position;
    if (beat == 3'(LAST_BEAT)) begin
      return {(row == ROW_BITS'(LAST_ROW)) ? ROW_BITS'(0) : row + 1'b1, 3'd0};
    end
    return {row, beat + 1'b1};
  endfunction

  logic [7:0] tile_next;

  always_ff @(posedge clk) begin
    if (!u_tile.reset_n) begin
      tile_next <= '0;
    end else if (u_tile.beat_valid) begin
      tile_next <= next_position({u_tile.beat_row, u_tile.beat_number});
    end
  end

  // Positions expected at each stage of the beat path
  logic [7:0] pair_next;
  logic [7:0] west_next;
  logic [7:0] counter_next;

  assign pair_next = u_tile.beat_valid ? next_position(tile_next) : tile_next;
  assign west_next = pair_valid[0] ? next_position(pair_next) : pair_next;
  assign counter_next = u_broadcast.west_valid ? next_position(west_next) : west_next;

  // Pop only what the FIFO holds
  always_ff @(posedge clk) begin
    if (started) begin
      pop_only_stored: assert (!fifo_pop || fifo_valid);
    end
  end

  // Check the reset pipe
  always_ff @(posedge clk) begin
    if (started) begin
      settle_spine: assert (u_reset_pipe.tile_settle[0] == u_reset_pipe.spine_rst_n);
      settle_pair: assert (u_reset_pipe.tile_settle[1] == (u_reset_pipe.spine_rst_n && pair_rst_n[0]));
      settle_tile: assert (u_reset_pipe.tile_settle[2] == (u_reset_pipe.spine_rst_n && pair_rst_n[0] && u_tile.reset_n));
      settle_order: assert (!u_reset_pipe.tile_settle[3] || u_reset_pipe.tile_settle[2]);
      west_after_hold: assert (!west_rst_n || u_reset_pipe.hold_count == 4'd8);
    end
  end

  // Keep the input path empty until the tiles are ready
  always_ff @(posedge clk) begin
    if (started && !tiles_ready) begin
      quiet_fifo: assert (u_input_fifo.stored == '0);
      quiet_front_end: assert (!u_front_end.stage1_valid && !u_front_end.stage2_valid);
      quiet_pins: assert (!u_input_fifo.ready_q && !u_input_fifo.ready_at_pin);
    end
  end

  // Hold the reset along the spine for as long as the count says
  logic [3:0] hold_count;

  assign hold_count = u_reset_pipe.hold_count;

  always_ff @(posedge clk) begin
    if (started && !west_rst_n) begin
      if (hold_count >= 4'd1) begin
        hold_spine: assert (!u_reset_pipe.spine_rst_n);
      end
      if (hold_count >= 4'd2) begin
        hold_pair: assert (!pair_rst_n[0]);
      end
      if (hold_count >= 4'd3) begin
        hold_tile: assert (!u_tile.reset_n);
      end
    end
  end

  // Keep the broadcast and the tile at their reset state until the tiles are ready
  logic broadcast_quiet;
  logic tile_quiet;

  assign broadcast_quiet = started && (west_rst_n ? !tiles_ready : hold_count >= 4'd1);
  assign tile_quiet = started && (west_rst_n ? !tiles_ready : hold_count >= 4'd4);

  always_ff @(posedge clk) begin
    if (broadcast_quiet) begin
      quiet_counter: assert (u_broadcast.beat == '0 && u_broadcast.row == '0);
      quiet_spine: assert (!u_broadcast.west_valid && !pair_valid[0]);
    end
    if (tile_quiet) begin
      quiet_tile: assert (!u_tile.beat_valid && tile_next == '0 && !u_tile.fill);
    end
  end

  // Keep the beat stream in order from the broadcast counter to the tile
  always_ff @(posedge clk) begin
    if (started && tiles_ready) begin
      tile_position_range: assert (tile_next[2:0] <= 3'(LAST_BEAT) && tile_next[7:3] <= ROW_BITS'(LAST_ROW));
      if (u_tile.beat_valid) begin
        tile_in_order: assert ({u_tile.beat_row, u_tile.beat_number} == tile_next);
      end
      if (pair_valid[0]) begin
        pair_in_order: assert ({pair_row[0], pair_beat[0]} == pair_next);
      end
      if (u_broadcast.west_valid) begin
        west_in_order: assert ({u_broadcast.west_row, u_broadcast.west_beat} == west_next);
      end
      counter_in_order: assert ({u_broadcast.row, u_broadcast.beat} == counter_next);
      fill_parity: assert (u_tile.fill == tile_next[3]);
    end
  end

`ifdef SCHEDULER_PROOF
  // Compute the coverage of a tap from its row and radius by the geometry
  function automatic logic [ROWS-1:0] tap_cover(logic [ROW_BITS-1:0] row, logic [2:0] radius, int column);
    logic signed [7:0] dx;
    logic signed [7:0] dy;
    logic [7:0]        radius_squared;

    dx = 8'(column - 5);
    radius_squared = 8'(radius) * 8'(radius);
    for (int out_row = 0; out_row < ROWS; out_row++) begin
      dy = signed'(8'(row)) - 8'(out_row + 5);
      tap_cover[out_row] = dy >= -8'sd5 && dy <= 8'sd5 && 8'(dx * dx) + 8'(dy * dy) <= radius_squared;
    end
  endfunction

  // Count what the tile holds and what is on the way
  logic [1:0] full;
  logic       partial;
  logic [3:0] held;
  logic [3:0] starts;
  logic [3:0] credits;
  logic       current;

  assign full = u_tile.buffer_full;
  assign partial = tile_next[2:0] != 3'd0;
  assign current = u_tile.u_scheduler.current;
  assign held = 4'(full[0]) + 4'(full[1]) + 4'(partial);
  assign starts = 4'(u_tile.beat_valid && u_tile.beat_number == 3'd0) + 4'(pair_valid[0] && pair_beat[0] == 3'd0)
                + 4'(u_broadcast.west_valid && u_broadcast.west_beat == 3'd0);
  assign credits = 4'(u_tile.bcast_credit) + 4'(u_broadcast.credit_spine[0]) + 4'(u_broadcast.credit_west[0]);

  // Match the open rows of the broadcast to the tile
  always_ff @(posedge clk) begin
    if (started && tiles_ready) begin
      rows_open_range: assert (u_broadcast.rows_open <= 2'd2);
      rows_open_count: assert (4'(u_broadcast.rows_open) == 4'(u_broadcast.credits_ahead[0]) + held + starts + credits);
    end
    if (broadcast_quiet) begin
      quiet_credits: assert (u_broadcast.rows_open == '0 && u_broadcast.credits_ahead[0] == '0
                             && !u_broadcast.credit_spine[0] && !u_broadcast.credit_west[0]);
    end
    if (tile_quiet) begin
      quiet_buffers: assert (full == '0 && !u_tile.bcast_credit && !u_tile.u_scheduler.row_active && !current);
    end
  end

  // Carry the radius limit to the tile
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_limit
    localparam int RADIUS = TAP_BITS*lane + TAP_RADIUS_LSB;

    always_ff @(posedge clk) begin
      if (started && u_broadcast.west_valid) begin
        west_radius: assert (u_broadcast.west_taps[RADIUS +: 3] <= 3'(MAX_RADIUS));
      end
      if (started && pair_valid[0]) begin
        pair_radius: assert (pair_taps[0][RADIUS +: 3] <= 3'(MAX_RADIUS));
      end
      if (started && u_tile.beat_valid) begin
        tile_radius: assert (u_tile.beat_taps[RADIUS +: 3] <= 3'(MAX_RADIUS));
      end
    end
  end

  // Use the buffers in turn
  always_ff @(posedge clk) begin
    if (started) begin
      fill_after_current: assert (u_tile.fill == (current ^ (full[0] ^ full[1])));
      one_full_is_current: assert (!(full[0] ^ full[1]) || full[current]);
      active_is_full: assert (!u_tile.u_scheduler.row_active || full[current]);
      partial_has_room: assert (!partial || !(full[0] && full[1]));
      write_has_room: assert (!u_tile.beat_valid || !full[u_tile.fill]);
      partial_not_full: assert (!partial || !full[u_tile.fill]);
    end
  end

  // Keep every written coverage column true to the stored tap and row
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic [ROW_BITS-1:0] row_store;
    logic                filling;

    assign row_store = u_tile.buffer_row[buffer];
    assign filling = partial && u_tile.fill == 1'(buffer);

    always_ff @(posedge clk) begin
      if (started && filling) begin
        filling_row: assert (row_store == tile_next[7:3]);
      end
    end

    for (genvar column = 0; column < SLICE; column++) begin : g_column
      logic [4:0]      position;
      logic            written;
      logic [ROWS-1:0] coverage;

      assign position = 5'(column) + 5'(tile_column);
      assign written = full[buffer] || (filling && position[4:2] < tile_next[2:0]);

      for (genvar out_row = 0; out_row < ROWS; out_row++) begin : g_row
        assign coverage[out_row] = u_tile.buffer_cover[buffer][out_row][column];
      end

      always_ff @(posedge clk) begin
        if (started && written) begin
          stored_radius: assert (u_tile.buffer_taps[buffer][column][TAP_RADIUS_LSB +: 3] <= 3'(MAX_RADIUS));
          cover_from_tap: assert (coverage == tap_cover(row_store, u_tile.buffer_taps[buffer][column][TAP_RADIUS_LSB +: 3], column));
        end
      end
    end
  end

  // Keep the pending columns of the row in progress
  logic [ROWS-1:0][SLICE-1:0] pending;
  logic [ROWS-1:0][3:0]       remaining;

  assign pending = u_tile.u_scheduler.pending;
  assign remaining = u_tile.u_scheduler.remaining;

  for (genvar out_row = 0; out_row < ROWS; out_row++) begin : g_pending
    always_ff @(posedge clk) begin
      if (started) begin
        remaining_count: assert (remaining[out_row] == 4'($countones(pending[out_row])));
        idle_empty: assert (u_tile.u_scheduler.row_active || pending[out_row] == '0);
      end
    end

    // Only the own row of the input row has column 0, and it holds every column of the others
    for (genvar other = 0; other < ROWS; other++) begin : g_other
      if (other != out_row) begin : g_pair
        always_ff @(posedge clk) begin
          if (started && pending[out_row][0]) begin
            column0_alone: assert (!pending[other][0]);
            column0_covers: assert ((pending[other] & ~pending[out_row]) == '0);
          end
        end
      end
    end
  end

`ifdef TILE_PROOF
  // Keep each full buffer on rows of its own parity
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_parity
    always_ff @(posedge clk) begin
      if (started && full[buffer]) begin
        full_row_parity: assert (u_tile.buffer_row[buffer][0] == 1'(buffer));
      end
    end
  end

  // Keep the last beat in the beat register until the next one
  logic last_buffer;

  assign last_buffer = !u_tile.fill;

  always_ff @(posedge clk) begin
    if (started && tiles_ready) begin
      if (partial) begin
        beat_row_filling: assert (u_tile.beat_row == tile_next[7:3]);
      end
      if (!partial && !u_tile.beat_valid && full[last_buffer]) begin
        beat_row_last: assert (u_tile.beat_row == u_tile.buffer_row[last_buffer]);
      end
    end
  end

  // Keep the taps of the last beat within the radius limit
  for (genvar lane = 0; lane < LANES; lane++) begin : g_beat_radius
    always_ff @(posedge clk) begin
      if (started && tiles_ready && (partial || full != '0)) begin
        beat_radius: assert (u_tile.beat_taps[TAP_BITS*lane + TAP_RADIUS_LSB +: 3] <= 3'(MAX_RADIUS));
      end
    end
  end
`endif

`ifdef DRAIN_PROOF
  // Count the cycles since the credit that set each waiting row
  logic [ROWS-1:0][3:0] waited;

  for (genvar out_row = 0; out_row < ROWS; out_row++) begin : g_waited
    always_ff @(posedge clk) begin
      if (!u_tile.u_scheduler.waiting[out_row]) begin
        waited[out_row] <= '0;
      end else if (waited[out_row] != 4'd15) begin
        waited[out_row] <= waited[out_row] + 1'b1;
      end
    end

    // Drain a row of this tile no earlier than 8 cycles after its credit, as the top does
    always_ff @(posedge clk) begin
      if (started && drain_valid && drain_pair == tile_column[3:1] && drain_row == OUT_ROW_BITS'(out_row)) begin
        drain_after_credit: assume (u_tile.u_scheduler.waiting[out_row] && waited[out_row] >= 4'(DRAIN_WAIT));
      end
    end
  end
`endif

  // Keep the checker's reset flag in step
  always_ff @(posedge clk) begin
    if (started) begin
      reset_seen_in_step: assert (u_tile.u_scheduler.u_scheduler_properties.reset_seen);
    end
  end
`else
  // Keep the checker's reset flag in step
  always_ff @(posedge clk) begin
    if (started) begin
      reset_seen_in_step: assert (u_tile.u_tile_properties.reset_seen);
    end
  end
`endif

endmodule
