// Register file properties

module bkr_accum_rf_properties
  import bkr_pkg::*;
(
  input logic                  clk,
  input logic                  reset_n,
  input logic [3:0]            port_valid,
  input logic [3:0]            port_near,
  input logic [3:0]            port_overwrite,
  input logic [ROWS-1:0][1:0]  entry_lock
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Take only far pairs with the overwrite, as the tap units guarantee
  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (reset_seen && port_valid[port]) begin
`ifdef FORMAL
        overwrite_only_far: assume (!(port_near[port] && port_overwrite[port]));
`else
        overwrite_only_far: assert (!(port_near[port] && port_overwrite[port]))
          else $error("port %0d: near pair flagged for the far overwrite", port);
`endif
      end
    end
  end

  // Never lock a near entry
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    always_ff @(posedge clk) begin
      if (reset_seen) begin
        near_lock_clear: assert (!entry_lock[row][1])
          else $error("near entry of output row %0d locked", row);
      end
    end
  end

endmodule

bind bkr_accum_rf bkr_accum_rf_properties u_accum_rf_properties (
  .clk            (clk),
  .reset_n        (reset_n),
  .port_valid     (port_valid),
  .port_near      (port_near),
  .port_overwrite (port_overwrite),
  .entry_lock     (entry_lock)
);
