// Tile buffer free properties

module bkr_tile_free_properties
  import bkr_pkg::*;
(
  input logic       clk,
  input logic       reset_n,
  input logic       write,
  input logic [2:0] beat,
  input logic       done,
  input logic       current,
  input logic       row_active,
  input logic       load_buffer,
  input logic       full
);

  localparam int LAST_BEAT = BEATS_PER_ROW - 1;

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Follow the full flag of slice buffer 1 as if every finished row freed it
  logic early_full;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      early_full <= 1'b0;
    end else if (write && beat == 3'(LAST_BEAT)) begin
      early_full <= 1'b1;
    end else if (done) begin
      early_full <= 1'b0;
    end
  end

  // The two flags part only while the row of buffer 1 is in progress
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      buffer1_free_early_held: assert (early_full == full || (current && row_active))
        else $error("slice buffer 1 freed early outside its own row");
    end
  end

  // The scheduler reads the flag of buffer 1 only where the two agree
  always_ff @(posedge clk) begin
    if (reset_seen && (!row_active || done) && load_buffer) begin
      buffer1_free_early_unread: assert (early_full == full)
        else $error("scheduler reads a full flag of slice buffer 1 that an early free would clear");
    end
  end

endmodule

bind bkr_tile bkr_tile_free_properties u_tile_free_properties (
  .clk         (core_clk),
  .reset_n     (reset_n),
  .write       (g_buffer[1].u_slice_buffer.write),
  .beat        (beat_number),
  .done        (u_scheduler.done),
  .current     (u_scheduler.current),
  .row_active  (u_scheduler.row_active),
  .load_buffer (u_scheduler.load_buffer),
  .full        (buffer_full[1])
);
