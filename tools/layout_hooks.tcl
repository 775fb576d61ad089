# HOLD REPAIR
# By default the router's hold repair also pads ends that meet the margin narrowly. The margin is set from measured
# correlation, so ends that meet it are left alone.
set hold_repair_options {-hold_missed_only}

# TIMING REPAIR ON THE ROUTES
# Logic is not rebuilt on the routed database. Cells may still move and registers change their clock net, since the
# nets of every changed cell are routed again.
set route_setup_options {-skip_remap}

# CLOCK TREE
# The builder spends skew on timing unless a limit bounds it. The top balances its own registers to the slice's
# mean insertion, so the slice's tree keeps to 20 ps, and the top's to 40 ps. With the register files behind clock
# gates, the slice's tree used 28.4 ps of a 30 ps bound at SS (run AL) and flat skew missed release 1.2's 79.0 ps; at
# 20 ps (run AM) the slice spreads 20.4 ps and keeps 74.5 ps of setup slack.
set tree_builder_options {
    crb_slice {-max_skew 20}
    crb_top   {-max_skew 40}
}

# SETUP REPAIR ON GLOBAL ROUTES
# The repair's last step trades area for near misses. At the top, whose rel_ready paths cannot close before routing,
# it once added 9,000 buffers (4.2% of the area) and left the worst slack 1.1 ps lower, so it is left out.
set grt_setup_options {-skip_last_gasp}
