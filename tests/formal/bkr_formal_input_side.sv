// Input side proof harness

module bkr_formal_input_side
  import bkr_pkg::*;
(
  input logic                        rst_n,
  input logic                        port_rst_n,
  input logic                        accept_enable,
  input logic                        hold,
  input logic                        tap_valid,
  input logic [LANES*PIXEL_BITS-1:0] tap_data,
  input logic [9:0]                  focus,
  input logic [7:0]                  aperture,
  input logic [9:0]                  threshold,
  input logic                        pop
);

  localparam int DEPTH = 6;

  logic clk;

  bkr_formal_clock u_clock (
    .clk (clk)
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Pop only a stored beat, as the broadcast does
  logic                        beat_valid;
  logic [LANES*PIXEL_BITS-1:0] beat_data;
  logic                        front_valid;
  logic [LANES*TAP_BITS-1:0]   front_taps;
  logic                        out_valid;
  logic [LANES*TAP_BITS-1:0]   out_taps;

  always_comb begin
    if (pop) begin
      assume (out_valid);
    end
  end

  bkr_input_fifo u_input_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (1'b0),
    .accept_enable (accept_enable),
    .hold          (hold),
    .block_start   (),
    .accept_idle   (),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .tap_ready     (),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .push          (front_valid),
    .push_taps     (front_taps),
    .pop           (pop),
    .out_valid     (out_valid),
    .out_taps      (out_taps)
  );

  bkr_coc_front_end u_front_end (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .focus      (focus),
    .aperture   (aperture),
    .threshold  (threshold),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .tap_valid  (front_valid),
    .taps       (front_taps)
  );

  // Every tap that leaves the FIFO has radius 5 at most
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (started && out_valid) begin
        fifo_radius_limit: assert (out_taps[TAP_BITS*lane + TAP_RADIUS_LSB +: 3] <= 3'(MAX_RADIUS));
      end
    end
  end

  // Count the beats behind the pins, so that the FIFO never overflows
  logic [3:0] reserved;
  logic [3:0] stored;
  logic [2:0] read_index;
  logic [2:0] write_index;

  assign reserved = u_input_fifo.reserved;
  assign stored = u_input_fifo.stored;
  assign read_index = u_input_fifo.read_index;
  assign write_index = u_input_fifo.write_index;

  always_ff @(posedge clk) begin
    if (started) begin
      reserved_split: assert (5'(reserved) == 5'(stored) + 5'(u_front_end.stage1_valid) + 5'(u_front_end.stage2_valid));
      reserved_room: assert (5'(reserved) + 5'(beat_valid) + 5'(u_input_fifo.ready_q) <= 5'(DEPTH));
      index_range: assert (read_index < 3'(DEPTH) && write_index < 3'(DEPTH));
      index_distance: assert (4'(write_index) == (4'(read_index) + stored) % 4'(DEPTH));
    end
  end

  // Keep the stored entries within the radius limit
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic in_use;

    assign in_use = (4'(entry + DEPTH) - 4'(read_index)) % 4'(DEPTH) < stored;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (started && in_use) begin
          entry_radius_limit: assert (u_input_fifo.g_entry[entry].stored_taps[TAP_BITS*lane + TAP_RADIUS_LSB +: 3] <= 3'(MAX_RADIUS));
        end
      end
    end
  end

endmodule
