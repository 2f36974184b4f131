# repair on the routed top
# The detailed router and the diodes beside the tile pins add load that the
# global route did not show, on nets that the tiles' outputs drive across
# the arms: timing and limits are repaired again on extracted parasitics,
# with margins for the slow corner's larger capacitance, and the nets that
# change are routed again. Sign-off's extraction read a net 25% under the
# limit here at 300.6 fF against 300, so capacitance keeps 30% in hand.
repair_routed_timing -setup_margin 0.3 -hold_margin 0.02 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -cap_margin 30 -slew_margin 20]
