// Register file drain properties

module bkr_accum_rf_drain_properties
  import bkr_pkg::*;
(
  input logic                    clk,
  input logic                    reset_n,
  input logic                    drain_read,
  input logic                    drain_dirty,
  input logic [2*ENTRY_BITS-1:0] drain_value,
  input logic [2*ENTRY_BITS-1:0] drain_data
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A closed drain gate holds what an open one would load
  always_ff @(posedge clk) begin
    if (reset_seen && !(drain_read || drain_dirty)) begin
      drain_gate_idle: assert (drain_data == drain_value)
        else $error("drain data register differs from the value behind its closed gate");
    end
  end

endmodule

bind bkr_accum_rf bkr_accum_rf_drain_properties u_accum_rf_drain_properties (
  .clk         (clk),
  .reset_n     (reset_n),
  .drain_read  (drain_read),
  .drain_dirty (drain_dirty),
  .drain_value (drain_value),
  .drain_data  (drain_data)
);
