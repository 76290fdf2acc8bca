// Lane scheduler properties

module bkr_scheduler_properties (
  input logic            clk,
  input logic            reset_n,
  input logic [3:0]      issue_valid,
  input logic [3:0][3:0] issue_column
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Port 3 never issues slice column 0
  always_ff @(posedge clk) begin
    if (reset_seen && issue_valid[3]) begin
      port3_not_column0: assert (issue_column[3] != 4'd0)
        else $error("port 3 issued slice column 0");
    end
  end

endmodule

bind bkr_lane_scheduler bkr_scheduler_properties u_scheduler_properties (
  .clk          (clk),
  .reset_n      (reset_n),
  .issue_valid  (issue_valid),
  .issue_column (issue_column)
);
