# HOLD REPAIR
# By default the router's hold repair also pads ends that meet the margin narrowly. The margin is set from measured
# correlation, so ends that meet it are left alone.
set hold_repair_options {-hold_missed_only}

# TIMING REPAIR ON THE ROUTES
# Logic is not rebuilt on the routed database. Cells may still move and registers change their clock net, since the
# nets of every changed cell are routed again.
set route_setup_options {-skip_remap}
