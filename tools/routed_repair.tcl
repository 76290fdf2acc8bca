# Routed repair of the top

# Repair setup, hold, slew and capacitance on extracted wires in rounds. The
# router routes each round again, takes back a round that loses, and moves
# late nets that went round the crowded spine onto shorter ways.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -all_gains \
  -hold_args [list -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)] \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)]
