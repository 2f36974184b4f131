# TopMetal1 obstruction of the tile's abstract, cut down to its straps
# The abstract writer blocks every layer in use over the whole tile. TopMetal1
# carries only the grid's straps, which are the supply pins, so its
# obstruction is replaced by the straps themselves and the top can route
# north to south over the tile between them.
lassign $argv source target
set stream [open $source]
set lines [split [read $stream] \n]
close $stream

# strap rectangles from the supply pins
set straps {}
set pin ""
set layer ""
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {$pin in {VDD VSS} && $layer eq "TopMetal1" && [regexp {^\s*RECT\s+([-0-9. ]+);} $line -> box]} {
    if {[lsearch -exact $straps $box] < 0} {
      lappend straps $box
    }
  }
}
if {![llength $straps]} {
  error "abstract_straps: $source has no TopMetal1 shape on VDD or VSS"
}

# the obstruction section, with TopMetal1's rectangles swapped
set output {}
set in_obstruction 0
set layer ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
    if {$layer eq "TopMetal1"} {
      lappend output $line
      foreach box $straps {
        lappend output "     RECT  [string trim $box] ;"
      }
      incr replaced
      continue
    }
  } elseif {$in_obstruction && $layer eq "TopMetal1" && [regexp {^\s*RECT\s} $line]} {
    continue
  }
  lappend output $line
}
if {$replaced != 1} {
  error "abstract_straps: $source has $replaced TopMetal1 obstructions, not one"
}

set stream [open $target w]
puts -nonewline $stream [join $output \n]
close $stream
puts "abstract_straps: TopMetal1 obstructed at [llength $straps] strap shapes only"
