// Register file proof harness

module bkr_formal_accum_rf
  import bkr_pkg::*;
(
  input logic                               reset_n,
  input logic [3:0]                         port_valid,
  input logic [3:0][OUT_ROW_BITS-1:0]       port_row,
  input logic [3:0]                         port_near,
  input logic [3:0]                         port_overwrite,
  input logic [3:0][3*PRODUCT_BITS-1:0]     port_product,
  input logic [3:0][WEIGHT_BITS-1:0]        port_weight,
  input logic                               drain_read,
  input logic [OUT_ROW_BITS-1:0]            drain_row
);

  localparam int LOCK = ENTRY_BITS;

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
      assume (!reset_n);
    end
  end

  // Run with scan off
  bkr_accum_rf u_accum_rf (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .port_valid     (port_valid),
    .port_row       (port_row),
    .port_near      (port_near),
    .port_overwrite (port_overwrite),
    .port_product   (port_product),
    .port_weight    (port_weight),
    .drain_read     (drain_read),
    .drain_row      (drain_row),
    .drain_data     ()
  );

  // Keep the checker's reset flag in step
  always_ff @(posedge clk) begin
    reset_seen_in_step: assert (u_accum_rf.u_accum_rf_properties.reset_seen == started);
  end

  // Give a near update no lock from any of its operand sources
  for (genvar q = 0; q < 4; q++) begin : g_update
    logic near_update;

    assign near_update = started && u_accum_rf.update_valid[q] && u_accum_rf.update_near[q];

    always_ff @(posedge clk) begin
      if (near_update) begin
        update_not_overwrite: assert (!u_accum_rf.update_overwrite[q]);
        read_not_locked: assert (!u_accum_rf.update_read[q][LOCK]);
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_source
      always_ff @(posedge clk) begin
        if (near_update && u_accum_rf.update_forward[q][p]) begin
          forward_not_locked: assert (!u_accum_rf.result[p][LOCK]);
        end
      end
    end
  end

endmodule
