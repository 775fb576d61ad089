# HOLD REPAIR
# By default the router's hold repair also pads ends that meet the margin narrowly. The margin is set from measured
# correlation, so ends that meet it are left alone.
set hold_repair_options {-hold_missed_only}
