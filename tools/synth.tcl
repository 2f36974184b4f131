# settings from the environment
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries, macros last, and the layers for wire estimates
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)

# cells that synthesis never picks
# Scan flops stay out so that the flow's swap after the floorplan is the only place they appear.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* bondpad_* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# registers as written, never their complement
set_reset_inputs $::env(SYNTH_RESETS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# each constant output gets its own tie cell, which the scan stitching replaces
set_tie_cells -per_port

# sources, with the partitions as black boxes
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set boxes $::env(SYNTH_BLACKBOXES)
}
foreach box $boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top -include $::env(SYNTH_INCLUDE) -ignore_assertions {*}$::env(SYNTH_FILES)
link_design $top

# constraints; the port budgets source the sign-off helper
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# instantiated tie cells stay, one for each bit of the revision field
set ties [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo"]
if {[llength $ties]} {
  set_dont_touch $ties
}

synthesize -effort high -stages $out/stages

report_results > $out/$top.results.rpt
report_cell_usage > $out/$top.cells.rpt
report_checks -path_count 20 > $out/$top.paths.rpt
write_register_record $out/$top.registers.tsv
write_netlist $out/$top.v
