// Tile issue properties

module bkr_tile_issue_properties
  import bkr_pkg::*;
(
  input logic                clk,
  input logic                reset_n,
  input logic [3:0]          issue_valid,
  input logic                issue_buffer,
  input logic [ROW_BITS-1:0] buffer0_row
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // An issue from slice buffer 0 reads an even input row
  always_ff @(posedge clk) begin
    if (reset_seen && issue_valid != '0 && !issue_buffer) begin
      buffer0_issue_even: assert (!buffer0_row[0])
        else $error("issue from slice buffer 0 with odd input row %0d", buffer0_row);
    end
  end

endmodule

bind bkr_tile bkr_tile_issue_properties u_tile_issue_properties (
  .clk          (core_clk),
  .reset_n      (reset_n),
  .issue_valid  (issue_valid),
  .issue_buffer (issue_buffer),
  .buffer0_row  (buffer_row[0])
);
