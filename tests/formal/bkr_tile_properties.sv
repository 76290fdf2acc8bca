// Tile properties

module bkr_tile_properties
  import bkr_pkg::*;
(
  input logic                clk,
  input logic                reset_n,
  input logic                beat_valid,
  input logic                fill,
  input logic [ROW_BITS-1:0] beat_row
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Slice buffer 0 only takes even input rows
  always_ff @(posedge clk) begin
    if (reset_seen && beat_valid && !fill) begin
      buffer0_even_row: assert (!beat_row[0])
        else $error("slice buffer 0 written with odd input row %0d", beat_row);
    end
  end

endmodule

bind bkr_tile bkr_tile_properties u_tile_properties (
  .clk        (core_clk),
  .reset_n    (reset_n),
  .beat_valid (beat_valid),
  .fill       (fill),
  .beat_row   (beat_row)
);
