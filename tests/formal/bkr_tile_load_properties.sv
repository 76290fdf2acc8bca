// Tile load properties

module bkr_tile_load_properties
  import bkr_pkg::*;
(
  input logic                     clk,
  input logic                     reset_n,
  input logic                     load,
  input logic                     load_buffer,
  input logic [ROW_BITS-1:0]      beat_row,
  input logic [1:0][ROW_BITS-1:0] buffer_row,
  input logic                     corner_cover,
  input logic                     corner_stored
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Keep the beat register and the corner coverage of the cycle before
  logic [ROW_BITS-1:0] last_row;
  logic                last_cover;

  always_ff @(posedge clk) begin
    last_row <= beat_row;
    last_cover <= corner_cover;
  end

  // A buffer is loaded while the beat register still holds its own row
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && load) begin
      load_after_own_beat: assert (last_row == buffer_row[load_buffer])
        else $error("slice buffer %0d loaded with beat row %0d behind it", load_buffer, last_row);
    end
  end

  // Output row 5 of slice column 0 in buffer 1 is loaded as the beat register covers it
  always_ff @(posedge clk) begin
    if (reset_seen && reset_n && load && load_buffer) begin
      corner_cover_current: assert (last_cover == corner_stored)
        else $error("slice buffer 1 loaded with a corner coverage that the beat register does not give");
    end
  end

endmodule

bind bkr_tile bkr_tile_load_properties u_tile_load_properties (
  .clk           (core_clk),
  .reset_n       (reset_n),
  .load          (u_scheduler.load),
  .load_buffer   (u_scheduler.load_buffer),
  .beat_row      (beat_row),
  .buffer_row    (buffer_row),
  .corner_cover  (g_buffer[1].u_slice_buffer.column_cover[5][0]),
  .corner_stored (buffer_cover[1][5][0])
);
