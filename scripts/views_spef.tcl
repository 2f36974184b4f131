foreach setting {VIEWS_ODB VIEWS_RULES VIEWS_TECH_LEF VIEWS_OUT VIEWS_NAME} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    puts "ERROR: $setting is not set"
    exit 1
  }
}
foreach input [list $::env(VIEWS_ODB) $::env(VIEWS_RULES) $::env(VIEWS_TECH_LEF)] {
  if {![file readable $input]} {
    puts "ERROR: cannot read $input"
    exit 1
  }
}
set spef [file join $::env(VIEWS_OUT) $::env(VIEWS_NAME)_rcnom.spef]
file delete $spef
read_db $::env(VIEWS_ODB)

# cut resistances
# The platform's layer settings give every via 2 ohm, so each cut layer takes
# its resistance from the technology LEF again.
set stream [open $::env(VIEWS_TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set type ""; continue }
  if {$layer eq ""} continue
  if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} continue
  if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] && $type eq "CUT"} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    incr cuts
  }
  if {[regexp "^\\s*END\\s+$layer\\s*$" $line]} { set layer "" }
}
close $stream
if {$cuts == 0} {
  puts "ERROR: no cut resistance in $::env(VIEWS_TECH_LEF)"
  exit 1
}

# extraction
# The rules hold one model, which every timing corner reads.
define_process_corner -ext_model_index 0 nominal
if {[catch {extract_parasitics -ext_model_file $::env(VIEWS_RULES)} message]} {
  puts "ERROR: extraction failed: $message"
  exit 1
}
file mkdir $::env(VIEWS_OUT)
if {[catch {write_spef $spef} message] || ![file exists $spef] || [file size $spef] == 0} {
  puts "ERROR: no SPEF written: $message"
  exit 1
}
puts "views_spef: $cuts cut layers from the technology LEF, [file size $spef] bytes in $spef"
