# Vanth-STB scan chain order by clock leaf

# The chains are stitched by location before the clock tree exists, so neighbours in a chain often
# hang on different leaf buffers and their shift paths need hold cells. Here each run of flops
# between the chain ends and lockup latches is ordered again, leaf cluster by leaf cluster. The
# flops keep their chain, so the lengths do not change, and the flop ahead of each lockup latch and
# at the chain end stays where it is.
set block [ord::get_db_block]

# Find the next chain element behind a net, through the buffers that repairs may have put on it
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$name eq "SI" || ([string match scan_lockup_* [$inst getName]] && $name eq "D") ||
          [string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {$name eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        lappend ::scan_buffers $inst
      }
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items {key x y latency} as a path from a start point, always to the nearest one left. A step
# to a later clock costs distance too, because it narrows the hold check of that shift path.
proc nearest_path {items x y {latency 0.0}} {
  set path {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set later [expr {max(0.0, [lindex $item 3] - $latency - $::scan_skew_allowance)}]
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y) + $::scan_skew_price * $later}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend path $item
    lassign $item key x y latency
  }
  return $path
}

# Clock arrival at the fast corner, where shift paths are shortest
proc leaf_latency {inst} {
  with_output_to_variable text {report_arrival -scene fast -digits 3 [get_pins [$inst getName]/CLK]}
  if {![regexp {\((clk_\w+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    error "scan reorder: no clock arrival at [$inst getName]/CLK"
  }
  return $late
}

# Names of the clock cells above a leaf net, from the root down
proc tree_path {net} {
  set path {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

set ::scan_skew_allowance 5.0
set ::scan_skew_price 0.0
estimate_parasitics -placement

set ::scan_buffers {}
set chain_count 0
set moved_links 0
set before_clusters 0
set after_clusters 0
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  # Walk the chain from the input buffer's net
  set net [[[lindex [[[$block findBTerm "scan_in\[$k\]"] getNet] getITerms] 0] getInst] findITerm Y]
  set net [$net getNet]
  set runs {}
  set run {}
  set start_net $net
  while 1 {
    set load [scan_load $net]
    if {$load eq "NULL"} {
      error "scan reorder: chain $k ends without its output buffer at net [$net getName]"
    }
    set inst [$load getInst]
    if {[string match scan_out_buffer_* [$inst getName]] || [string match scan_lockup_* [$inst getName]]} {
      lappend runs [list $start_net $run $load]
      set run {}
      if {[string match scan_out_buffer_* [$inst getName]]} {
        break
      }
      set net [[$inst findITerm Q] getNet]
      set start_net $net
      continue
    }
    lappend run $inst
    set net [[$inst findITerm QN] getNet]
  }

  # Order each run by leaf cluster, keeping its last flop last
  foreach entry $runs {
    lassign $entry start_net run end_load
    if {[llength $run] < 3} {
      continue
    }
    set last [lindex $run end]
    set clusters [dict create]
    set previous_leaf ""
    foreach inst [lrange $run 0 end-1] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous_leaf} {
        incr before_clusters
      }
      set previous_leaf $leaf
      dict lappend clusters $leaf $inst
    }
    set groups {}
    dict for {leaf members} $clusters {
      set sum_x 0
      set sum_y 0
      foreach inst $members {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend groups [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
        [leaf_latency [lindex $members 0]]]
    }
    # Visit the clusters in the order of the tree, so that a shift path between two clusters has
    # the most clock path in common, and among the leaves of one parent from the latest clock down
    set keyed {}
    foreach group $groups {
      set path [tree_path [$block findNet [lindex $group 0]]]
      lappend keyed [list [join [lrange $path 0 end-1] /] [lindex $group 3] $group]
    }
    set keyed [lsort -real -decreasing -index 1 $keyed]
    set keyed [lsort -index 0 $keyed]
    set first [lindex $run 0]
    lassign [centre $first] x y
    set order {}
    foreach entry $keyed {
      set group [lindex $entry 2]
      set items {}
      foreach inst [dict get $clusters [lindex $group 0]] {
        lassign [centre $inst] ix iy
        lappend items [list $inst $ix $iy [lindex $group 3]]
      }
      foreach item [nearest_path $items $x $y [lindex $group 3]] {
        lappend order [lindex $item 0]
        lassign $item key x y latency
      }
      incr after_clusters
    }
    lappend order $last

    # Stitch the run again in the new order
    set net $start_net
    foreach inst $order old [lrange $run 0 end] {
      set si [$inst findITerm SI]
      if {$inst ne $old} {
        incr moved_links
      }
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
  }
  incr chain_count
}
# Remove the buffers that drove only a shift input before the new order
set removed 0
foreach inst [lsort -unique $::scan_buffers] {
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "scan reorder: $chain_count chains, $moved_links flops moved in their chains, $removed buffers removed"
puts "scan reorder: leaf cluster changes along the chains from $before_clusters to $after_clusters"
