// Tile drain properties

module bkr_tile_drain_properties
  import bkr_pkg::*;
(
  input logic                          clk,
  input logic                          reset_n,
  input logic                          drain_read,
  input logic [OUT_ROW_BITS-1:0]       drain_row,
  input logic [3:0]                    update_valid,
  input logic [3:0][OUT_ROW_BITS-1:0]  update_row
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The drain never reads a row that a port writes in the same cycle
  for (genvar q = 0; q < 4; q++) begin : g_port
    always_ff @(posedge clk) begin
      if (reset_seen && drain_read && update_valid[q]) begin
        drain_not_written: assert (update_row[q] != drain_row)
          else $error("drain of output row %0d while port %0d writes it", drain_row, q);
      end
    end
  end

endmodule

bind bkr_tile bkr_tile_drain_properties u_tile_drain_properties (
  .clk          (core_clk),
  .reset_n      (reset_n),
  .drain_read   (drain_read),
  .drain_row    (request_row),
  .update_valid (u_accum_rf.update_valid),
  .update_row   (u_accum_rf.update_row)
);
