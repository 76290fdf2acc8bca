// Tap unit properties

module bkr_tap_unit_properties (
  input logic clk,
  input logic reset_n,
  input logic pair_valid,
  input logic pair_near,
  input logic pair_overwrite
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Only a far pair carries the overwrite
  always_ff @(posedge clk) begin
    if (reset_seen && pair_valid) begin
      overwrite_only_far: assert (!(pair_near && pair_overwrite))
        else $error("near pair flagged for the far overwrite");
    end
  end

endmodule

bind bkr_tap_unit bkr_tap_unit_properties u_tap_unit_properties (
  .clk            (clk),
  .reset_n        (reset_n),
  .pair_valid     (pair_valid),
  .pair_near      (pair_near),
  .pair_overwrite (pair_overwrite)
);
