// Configuration fetch mutant harness

module bkr_formal_config_fetch (
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        transfer_ack,
  input logic        committed_new,
  input logic [9:0]  committed_focus,
  input logic [7:0]  committed_aperture,
  input logic [9:0]  committed_threshold,
  input logic [1:0]  committed_highlight_gain,
  input logic [47:0] committed_weight,
  input logic        block_start,
  input logic        block_finished,
  input logic        accept_idle
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;

  logic clk;

  bkr_formal_clock u_clock (
    .clk (clk)
  );

  // Drive the original and the mutant alike
  logic [1:0]  transfer_request;
  logic [1:0]  hold;
  logic [9:0]  focus [2];
  logic [7:0]  aperture [2];
  logic [9:0]  threshold [2];
  logic [1:0]  highlight_gain [2];
  logic [47:0] weight [2];

  bkr_config_fetch u_original (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .ring_rst_n               (ring_rst_n),
    .transfer_request         (transfer_request[0]),
    .transfer_ack             (transfer_ack),
    .committed_new            (committed_new),
    .committed_focus          (committed_focus),
    .committed_aperture       (committed_aperture),
    .committed_threshold      (committed_threshold),
    .committed_highlight_gain (committed_highlight_gain),
    .committed_weight         (committed_weight),
    .block_start              (block_start),
    .block_finished           (block_finished),
    .accept_idle              (accept_idle),
    .hold                     (hold[0]),
    .focus                    (focus[0]),
    .aperture                 (aperture[0]),
    .threshold                (threshold[0]),
    .highlight_gain           (highlight_gain[0]),
    .weight                   (weight[0])
  );

  // Mutate this instance in the script, bit 1 of the release count increment stuck at 0
  bkr_config_fetch u_mutant (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .ring_rst_n               (ring_rst_n),
    .transfer_request         (transfer_request[1]),
    .transfer_ack             (transfer_ack),
    .committed_new            (committed_new),
    .committed_focus          (committed_focus),
    .committed_aperture       (committed_aperture),
    .committed_threshold      (committed_threshold),
    .committed_highlight_gain (committed_highlight_gain),
    .committed_weight         (committed_weight),
    .block_start              (block_start),
    .block_finished           (block_finished),
    .accept_idle              (accept_idle),
    .hold                     (hold[1]),
    .focus                    (focus[1]),
    .aperture                 (aperture[1]),
    .threshold                (threshold[1]),
    .highlight_gain           (highlight_gain[1]),
    .weight                   (weight[1])
  );

  // Reset both at the first edge, with the same synchronizer contents
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_original.u_ack_sync.first_stage == u_mutant.u_ack_sync.first_stage);
      assume (u_original.u_ack_sync.q == u_mutant.u_ack_sync.q);
      assume (u_original.u_new_sync.first_stage == u_mutant.u_new_sync.first_stage);
      assume (u_original.u_new_sync.q == u_mutant.u_new_sync.q);
      assume (u_original.u_ring_reset_sync.first_stage == u_mutant.u_ring_reset_sync.first_stage);
      assume (u_original.u_ring_reset_sync.q == u_mutant.u_ring_reset_sync.q);
    end
  end

  // Compare every output
  always_ff @(posedge clk) begin
    if (started) begin
      same_request: assert (transfer_request[0] == transfer_request[1]);
      same_hold: assert (hold[0] == hold[1]);
      same_set: assert (focus[0] == focus[1] && aperture[0] == aperture[1] && threshold[0] == threshold[1]
                        && highlight_gain[0] == highlight_gain[1] && weight[0] == weight[1]);
    end
  end

  // Keep the state alike, the check counter only where it is read
  logic [1:0] state;

  assign state = u_original.state;

  always_ff @(posedge clk) begin
    if (started) begin
      same_state: assert (u_original.state == u_mutant.state);
      same_refetch: assert (u_original.refetch == u_mutant.refetch);
      same_blocks: assert (u_original.blocks_in_flight == u_mutant.blocks_in_flight
                           && u_original.finished_west == u_mutant.finished_west);
      same_sync: assert (u_original.u_ack_sync.first_stage == u_mutant.u_ack_sync.first_stage
                         && u_original.u_ack_sync.q == u_mutant.u_ack_sync.q
                         && u_original.u_new_sync.first_stage == u_mutant.u_new_sync.first_stage
                         && u_original.u_new_sync.q == u_mutant.u_new_sync.q
                         && u_original.u_ring_reset_sync.first_stage == u_mutant.u_ring_reset_sync.first_stage
                         && u_original.u_ring_reset_sync.q == u_mutant.u_ring_reset_sync.q);
      if (state != IDLE && state != REQUEST) begin
        same_check_count: assert (u_original.check_count == u_mutant.check_count);
      end
    end
  end

endmodule
