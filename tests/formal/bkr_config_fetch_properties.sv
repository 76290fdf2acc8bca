// Configuration fetch properties

module bkr_config_fetch_properties (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] state,
  input logic [1:0] check_count
);

  localparam logic [1:0] CHECK = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The check counter stays at 2 or below wherever it is read
  always_ff @(posedge clk) begin
    if (reset_seen && (state == CHECK || state == RELEASE)) begin
      check_count_range: assert (check_count <= 2'd2)
        else $error("check count %0d in state %0d", check_count, state);
    end
  end

endmodule

bind bkr_config_fetch bkr_config_fetch_properties u_config_fetch_properties (
  .clk         (clk),
  .rst_n       (rst_n),
  .state       (state),
  .check_count (check_count)
);
