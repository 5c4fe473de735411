source $::env(LAYER_RC_FILE)

# The estimates at placement, clock tree and global route follow the extraction rules of the routed
# layout. By the layer values alone the global route's estimate put the top's clock leaves about
# 70 ps late at the fast corner, and hold repair padded paths that the routed layout meets.
set_extraction_rules_file -flow $::env(RCX_RULES)
