// Register file read properties

module bkr_accum_rf_read_properties
  import bkr_pkg::*;
(
  input logic                          clk,
  input logic                          reset_n,
  input logic [3:0]                    port_valid,
  input logic [3:0][OUT_ROW_BITS-1:0]  port_row,
  input logic [3:0]                    port_near,
  input logic [3:0]                    port_overwrite,
  input logic [3:0]                    port_forwarded,
  input logic [3:0]                    update_valid,
  input logic [3:0][OUT_ROW_BITS-1:0]  update_row,
  input logic [3:0]                    update_near
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Discard a port read of an entry that is written in the same cycle
  for (genvar q = 0; q < 4; q++) begin : g_port
    logic entry_written;

    always_comb begin
      entry_written = 1'b0;
      for (int p = 0; p < 4; p++) begin
        entry_written = entry_written | (update_valid[p] && update_row[p] == port_row[q] && update_near[p] == port_near[q]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && port_valid[q] && entry_written) begin
        written_read_discarded: assert (port_forwarded[q] || port_overwrite[q])
          else $error("port %0d kept a read of entry %0d, layer %0d, written in the same cycle", q, port_row[q], port_near[q]);
      end
    end
  end

endmodule

bind bkr_accum_rf bkr_accum_rf_read_properties u_accum_rf_read_properties (
  .clk            (clk),
  .reset_n        (reset_n),
  .port_valid     (port_valid),
  .port_row       (port_row),
  .port_near      (port_near),
  .port_overwrite (port_overwrite),
  .port_forwarded ({g_read[3].forwarded, g_read[2].forwarded, g_read[1].forwarded, g_read[0].forwarded}),
  .update_valid   (update_valid),
  .update_row     (update_row),
  .update_near    (update_near)
);
