# test_mode drivers
# The constraints hold test_mode constant, so repair sees no slew on the nets behind it, and synthesis and
# the fanout repair drew their drivers at the smallest sizes: an inverter of test_mode drove reset bypass
# multiplexers across the hub at 2.59 ns of slew after routing. Once repair has added its last buffers,
# every buffer and inverter on those nets takes the strongest drive of its kind, and is kept from later
# repair.
set block [ord::get_db_block]
set strong [dict create sg13g2_buf sg13g2_buf_16 sg13g2_inv sg13g2_inv_16]
set pending [list [[$block findBTerm test_mode] getNet]]
set seen [dict create]
set resized 0
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(sg13g2_(buf|inv))_\d+$} [[$inst getMaster] getName] -> kind] } {
      continue
    }
    set master [[ord::get_db] findMaster [dict get $strong $kind]]
    if { [[$inst getMaster] getName] ne [$master getName] } {
      $inst setDoNotTouch 0
      $inst swapMaster $master
      incr resized
    }
    $inst setDoNotTouch 1
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "test_mode: $resized buffers and inverters on [dict size $seen] nets take the strongest drive"
