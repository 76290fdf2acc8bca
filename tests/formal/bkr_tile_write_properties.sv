// Tile buffer write properties

module bkr_tile_write_properties (
  input logic       clk,
  input logic       reset_n,
  input logic [1:0] write,
  input logic [3:0] issue_valid,
  input logic       issue_buffer,
  input logic       done,
  input logic       current
);

  // Check from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Neither the tap units nor the drain mark sample a slice buffer in a cycle that writes it
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (reset_seen && issue_valid != '0 && issue_buffer == 1'(buffer)) begin
        issue_not_written: assert (!write[buffer])
          else $error("issue from slice buffer %0d while it is written", buffer);
      end
      if (reset_seen && done && current == 1'(buffer)) begin
        finished_not_written: assert (!write[buffer])
          else $error("finished row read from slice buffer %0d while it is written", buffer);
      end
    end
  end

endmodule

bind bkr_tile bkr_tile_write_properties u_tile_write_properties (
  .clk          (core_clk),
  .reset_n      (reset_n),
  .write        ({g_buffer[1].u_slice_buffer.write, g_buffer[0].u_slice_buffer.write}),
  .issue_valid  (issue_valid),
  .issue_buffer (issue_buffer),
  .done         (u_scheduler.done),
  .current      (u_scheduler.current)
);
