# the global route's hold repair aims at a margin of its own (GRT_HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
