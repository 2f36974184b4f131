foreach setting {VIEWS_ODB VIEWS_SPEF VIEWS_LIBERTY VIEWS_CONSTRAINTS VIEWS_MODE VIEWS_OUT VIEWS_NAME} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    puts "ERROR: $setting is not set"
    exit 1
  }
}
set name $::env(VIEWS_NAME)
set mode $::env(VIEWS_MODE)
set constraints [file join $::env(VIEWS_CONSTRAINTS) $name.$mode.sdc]
set written [file join $::env(VIEWS_OUT) $name.$mode.sdc]
file delete $written

# inputs
foreach input [list $::env(VIEWS_ODB) $::env(VIEWS_SPEF) $constraints {*}$::env(VIEWS_LIBERTY)] {
  if {![file readable $input]} {
    puts "ERROR: cannot read $input"
    exit 1
  }
}
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# constraints of the mode, as sign-off reads them
# The port budgets are placed at the mean clock arrival of the routed tree,
# which the sourced helper finds only with the tree flag set.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $constraints
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
foreach clock [all_clocks] {
  puts [format "views_sdc: mean arrival of %s at its registers %.3f ns" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

# resolved constraints
file mkdir $::env(VIEWS_OUT)
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s} $text]} {
  puts "ERROR: $written still sources a file"
  exit 1
}
foreach command {create_clock set_input_delay set_output_delay} {
  if {![regexp -line "^$command\\s" $text]} {
    puts "ERROR: $written holds no $command"
    exit 1
  }
}
puts "views_sdc: wrote $written"
