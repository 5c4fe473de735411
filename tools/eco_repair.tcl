# The ECO's timing is repaired on extracted wires at the release's margins, by the router's repair
# of a routed design, which routes and extracts again after each round.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
