source $::env(LAYER_RC_FILE)

# The estimates at placement, clock tree and global route follow the extraction rules of the routed
# layout. By the layer values alone the global route's estimate put the top's clock leaves about
# 70 ps late at the fast corner, and hold repair padded paths that the routed layout meets.
set_extraction_rules_file -flow $::env(RCX_RULES)

# The router's repair also buffers nets into and over hardened blocks and nets ahead of set and
# reset pins, so that switching neighbours move their edges less: a rule of its own, which no
# sign-off limit asks for, and which put 6,872 buffers into the top (run clean-4). Repair here keeps
# to the limits of slew, capacitance, fanout and timing; the buses' coupling is held by their routing
# and measured on the extracted layout. The setting is kept in the database.
set_signoff_parts -noise_cures 0

# Every port keeps a buffer of its own through the repairs, as sign-off asks for one at each port.
set_opt_config -keep_port_buffers 1
