// Tap unit proof harness

module bkr_formal_tap_unit
  import bkr_pkg::*;
(
  input logic                                 reset_n,
  input logic [47:0]                          cfg_weight,
  input logic [1:0]                           cfg_highlight_gain,
  input logic [1:0][SLICE-1:0][TAP_BITS-1:0]  slice_taps,
  input logic [1:0][ROW_BITS-1:0]             slice_row,
  input logic                                 issue_valid,
  input logic                                 issue_buffer,
  input logic [OUT_ROW_BITS-1:0]              issue_row,
  input logic [3:0]                           issue_column
);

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
  bkr_tap_unit u_tap_unit (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .cfg_weight         (cfg_weight),
    .cfg_highlight_gain (cfg_highlight_gain),
    .slice_taps         (slice_taps),
    .slice_row          (slice_row),
    .issue_valid        (issue_valid),
    .issue_buffer       (issue_buffer),
    .issue_row          (issue_row),
    .issue_column       (issue_column),
    .pair_valid         (),
    .pair_row           (),
    .pair_near          (),
    .pair_overwrite     (),
    .pair_product       (),
    .pair_weight        ()
  );

  // Carry the flags down the pipeline
  always_ff @(posedge clk) begin
    reset_seen_in_step: assert (u_tap_unit.u_tap_unit_properties.reset_seen == started);
    if (started) begin
      if (u_tap_unit.stage1_valid) begin
        stage1_only_far: assert (!(u_tap_unit.stage1_near && u_tap_unit.stage1_overwrite));
      end
      if (u_tap_unit.stage2_valid) begin
        stage2_only_far: assert (!(u_tap_unit.stage2_near && u_tap_unit.stage2_overwrite));
      end
    end
  end

endmodule
