# repair on the routed tile
# The router can take a net far round a crowded place, which global routing
# never showed: timing and limits are repaired again on extracted parasitics,
# and the nets that change are routed again. The extraction rules are
# nominal, while sign-off times the slow corner with 12% more capacitance
# and its own extraction: on the longest nets of the reorder logic it read
# 0.5 ns less slack, so setup and the load limits keep a margin for it.
# The repair acts only on broken limits, and sign-off read a data pin's slew
# 13% above this extraction (u_framer1.tx_data[1], 2.559 ns against 2.273 ns
# and a limit of 2.507 ns), so slew is repaired to 2.0 ns here.
set_max_transition 2.0 [current_design]
repair_routed_timing -setup_margin 0.6 -hold_margin 0.02 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -cap_margin 20 -slew_margin 20]
