# Reserved M7 stripes in an abstract

# Cut the reserved stripes (16 tracks in every 64, counted from the block origin) out of the M7
# obstructions of a LEF abstract of the loaded block, and return the number of cuts
proc cut_reserved_stripes {lef} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set pitch [$layer getPitch]
  set dbu [$block getDbUnitsPerMicron]

  # List the stripes in database units, each reaching half a pitch past its outer tracks
  set stripes {}
  set die_right [[$block getDieArea] xMax]
  for {set first [$layer getOffset]} {$first <= $die_right} {incr first [expr {64 * $pitch}]} {
    lappend stripes [expr {$first - $pitch / 2}] [expr {$first + 15 * $pitch + $pitch / 2}]
  }

  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file

  # Split each M7 obstruction around the stripes that it crosses
  set kept {}
  set in_obstruction 0
  set obstruction_layer ""
  set cuts 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    regexp {^\s*LAYER\s+([^\s;]+)} $line -> obstruction_layer
    if {!$in_obstruction || $obstruction_layer ne "M7" ||
        ![regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x1 y1 x2 y2]} {
      lappend kept $line
      continue
    }
    set left [expr {round($x1 * $dbu)}]
    set right [expr {round($x2 * $dbu)}]
    foreach {low high} $stripes {
      if {$high <= $left || $low >= $right} continue
      if {$low > $left} {
        lappend kept "$head [expr {double($left) / $dbu}] $y1 [expr {double($low) / $dbu}] $y2 ;"
      }
      set left [expr {max($left, $high)}]
      incr cuts
    }
    if {$left < $right} {
      lappend kept "$head [expr {double($left) / $dbu}] $y1 [expr {double($right) / $dbu}] $y2 ;"
    }
  }

  set file [open $lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return $cuts
}
