// Formal clock and constants

module bkr_formal_clock (
  output reg clk
);

  // Toggle on every solver step
  always @($global_clock) begin
    clk <= !clk;
  end

endmodule

module bkr_formal_column (
  output [3:0] column
);

  // Pick any column and keep it
  (* anyconst *) reg [3:0] value;

  assign column = value;

endmodule
