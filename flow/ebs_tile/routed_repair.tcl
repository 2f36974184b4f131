# repair on the routed tile
# The router can take a net far round a crowded place, which global routing
# never showed: timing and limits are repaired again on extracted parasitics,
# and the nets that change are routed again.
repair_routed_timing -setup_margin 0.05 -hold_margin 0.0 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
