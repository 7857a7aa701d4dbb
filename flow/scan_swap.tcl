# Vanth-STB scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Rebuild each plain flop as its scan twin, keeping its name and nets; odb's swapMaster refuses a
# master with more pins. Flops with an asynchronous clear have no twin and stay out of the chains.
set swapped 0
set left_out 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[[$inst getMaster] findMTerm RESETN] ne "NULL"} {
      incr left_out
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin for $master ($name)"
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y

  set scan [odb::dbInst_create $block $twin ${name}__scan]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  $scan setOrient $orient
  $scan setLocation $x $y
  $scan setPlacementStatus $status
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, $left_out flops with an asynchronous clear left out"
