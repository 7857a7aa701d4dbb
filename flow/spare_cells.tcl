# Vanth-STB spare cells

set columns 8
set rows 10
set max_shift 1.0

# Cluster, west to east along one row
set cluster {
  flop  SDFHx1_ASAP7_75t_L
  icg   ICGx1_ASAP7_75t_L
  inv0  INVx2_ASAP7_75t_L
  inv1  INVx2_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  tie   TIELOx1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  ao21  AO21x1_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  oa21  OA21x2_ASAP7_75t_L
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set shift [expr {round($max_shift * $dbu)}]

# Lay out the cluster, with a free site on each side of a master that padding.tcl pads
set layout {}
set length 0
foreach {kind name} $cluster {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set pad [expr {$inputs >= 4 ? $site_width : 0}]
  incr length $pad
  lappend layout [list $kind $master $length]
  incr length [expr {[$master getWidth] + $pad}]
}

# Collect what is already placed: taps, macros with their halos, and blockages
set taken {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign $area x1 y1 x2 y2
      set area [list [expr {$x1 - [$halo xMin]}] [expr {$y1 - [$halo yMin]}] \
        [expr {$x2 + [$halo xMax]}] [expr {$y2 + [$halo yMax]}]]
    }
    lappend keepouts $area
  }
  lappend taken $area
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Find the free span nearest a grid point, snapped to a row's sites, within the shift allowed
proc free_span {block taken x y length shift site_width row_height} {
  set window [list [expr {$x - $length - $shift}] [expr {$y - $shift - $row_height}] \
    [expr {$x + $length + $shift}] [expr {$y + $shift + $row_height}]]
  set near {}
  foreach area $taken {
    if {[overlaps $area $window]} {
      lappend near $area
    }
  }
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $shift} {
      continue
    }
    set first [expr {round(double($x - $length / 2 - [$box xMin]) / $site_width)}]
    set steps [expr {($shift - $dy) / $site_width}]
    for {set step -$steps} {$step <= $steps} {incr step} {
      set left [expr {[$box xMin] + ($first + $step) * $site_width}]
      if {$left < [$box xMin] || $left + $length > [$box xMax]} {
        continue
      }
      set cost [expr {abs($left + $length / 2 - $x) + $dy}]
      if {$cost > $shift} {
        continue
      }
      lappend candidates [list $cost $left [$box yMin] [$box yMax] $row]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost left bottom top row
    set span [list $left $bottom [expr {$left + $length}] $top]
    set free 1
    foreach area $near {
      if {[overlaps $area $span]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $candidate
    }
  }
  return {}
}

# Place each cluster fixed (FIRM, FIXED in DEF) in its row's orientation, with every input on the
# cluster's own tie cell
set count [dict create]
set placed 0
set dropped 0
set largest_shift 0
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  set y [expr {[$core yMin] + round(($row_index + 0.5) * [$core dy] / $rows)}]
  for {set col 0} {$col < $columns} {incr col} {
    set x [expr {[$core xMin] + round(($col + 0.5) * [$core dx] / $columns)}]
    set prefix [format "spare_%02d_%02d" $col $row_index]

    # Move a point whose cluster would overlap a macro or its halo to the nearer side of it, in its
    # own row. The macro holds no logic, so the grid's bound still holds around it.
    set home $x
    foreach area $keepouts {
      lassign $area x1 y1 x2 y2
      if {$x - $length / 2 < $x2 && $x1 < $x + $length / 2 && $y - $shift - $row_height < $y2 &&
          $y1 < $y + $shift + $row_height} {
        set west [expr {$x1 - $length / 2}]
        set east [expr {$x2 + $length / 2}]
        set x [expr {$x - $west <= $east - $x ? $west : $east}]
      }
    }
    if {$x != $home} {
      puts [format "spare cells: grid point %s moved from x %.3f to %.3f um, clear of a macro halo" \
        $prefix [expr {double($home) / $dbu}] [expr {double($x) / $dbu}]]
    }

    set span [free_span $block $taken $x $y $length $shift $site_width $row_height]
    if {$span eq ""} {
      puts [format "spare cells: grid point %s at %.3f %.3f um dropped, no free span of %.3f um within\
        %.1f um" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($length) / $dbu}] \
        $max_shift]
      incr dropped
      continue
    }
    lassign $span cost left bottom top row
    set largest_shift [expr {max($largest_shift, $cost)}]
    lappend taken [list $left $bottom [expr {$left + $length}] $top]

    set net [odb::dbNet_create $block ${prefix}_tielo]
    foreach entry $layout {
      lassign $entry kind master offset
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$left + $offset}] $bottom
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $net
        } elseif {$kind eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $net
        }
      }
      # Leave the flops free until the clock tree is built, since the tree builder stops on a
      # dont_touch register
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      dict incr count $kind
    }
    $net setDoNotTouch 1
    incr placed
  }
}

# Stop on a dropped point, because the distance bound of the grid assumes every cluster
if {$dropped > 0} {
  error "spare cells: $dropped grid points dropped"
}

# Connect the supplies and check that every spare reached them
global_connect
set unpowered {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
    }
  }
}
if {[llength $unpowered] > 0} {
  error "spare cells: [llength $unpowered] spare cells without supply, first [lindex $unpowered 0]"
}

puts [format "spare cells: %d of %d clusters placed on a %d by %d grid, %d dropped, largest shift %.3f um" \
  $placed [expr {$columns * $rows}] $columns $rows $dropped [expr {double($largest_shift) / $dbu}]]
set cells 0
set area 0.0
foreach {kind name} $cluster {
  set master [$db findMaster $name]
  set number [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
  incr cells $number
  set area [expr {$area + $number * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts [format "spare cells:   %-6s %-22s %4d" $kind $name $number]
}
puts [format "spare cells: %d cells, %.1f um2, cluster length %.3f um" $cells $area \
  [expr {double($length) / $dbu}]]
