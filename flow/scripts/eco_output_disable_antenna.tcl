source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stored_wires.tcl]

# the ECO stage's routed database, and this stage's own folder
set stage_dir $::env(ECO_STAGE_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $stage_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# antenna violations
# the gate pins that break the rule, with their nets
proc antenna_violations {file} {
  check_antennas -report_file $file
  set found {}
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
      dict set found $pin $net
    }
  }
  close $source
  return $found
}
# loads
# an extraction of the stage's layout finds the new drivers over the load
# limit of 300 fF at the slow corner, whose long nets the global route's
# estimate read under it. It runs in a session of its own, since extraction
# drops the router's patches, which detailed routing then takes for
# non-orthogonal wires
if {[info exists ::env(ECO_LOADS)]} {
  extract_corners 5_eco_stage
  utl::redirectStringBegin
  report_check_types -max_capacitance -violators
  set report [utl::redirectStringEnd]
  set list [open $::env(ECO_LOADS) w]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit load slack]} {
      if {![string match eco_* [[[$block findITerm $pin] getNet] getName]]} {
        error "eco antenna: $pin drives [format %.0f [expr {$load * 1000}]] fF on a net that the ECO did not make"
      }
      puts $list "$pin $load"
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco antenna: unread load line: $line"
    }
  }
  close $list
  exit
}
set ::env(ECO_LOADS) $report_dir/eco_loads.txt
exec openroad -exit -no_init -threads 4 [info script] >@ stdout 2>@ stderr
unset ::env(ECO_LOADS)
set overloaded {}
set list [open $report_dir/eco_loads.txt]
while {[gets $list line] >= 0} {
  dict set overloaded {*}$line
}
close $list
puts "eco antenna: [dict size $overloaded] new drivers over the load limit: $overloaded"

set violations [antenna_violations $report_dir/eco_antenna_before.rpt]
puts "eco antenna: [dict size $violations] gate pins over the limit after the ECO stage"

# free spares
# a spare inverter that the ECO stage left unused drives nothing
set free_inverters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_inverter$} [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    lappend free_inverters $inst
  }
}
proc take_inverter {master x y reach} {
  set best {}
  foreach inst $::free_inverters {
    lassign [centre $inst] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $reach && ($master eq "" || [[$inst getMaster] getName] eq $master)} {
      lappend best [list $distance $inst]
    }
  }
  if {$best eq {}} {
    error "eco antenna: no free spare inverter [string trim "$master"] within $reach um of $x $y"
  }
  set inst [lindex [lsort -real -index 0 $best] 0 1]
  set ::free_inverters [lsearch -all -inline -not -exact $::free_inverters $inst]
  $inst setDoNotTouch 0
  return $inst
}
proc hang {inst input output} {
  set pin [$inst findITerm A]
  set tie [$pin getNet]
  if {$tie ne "NULL"} {
    dict set ::changed [$tie getName] 1
    $pin disconnect
  }
  $pin connect $input
  [$inst findITerm Y] connect $output
  dict set ::changed [$input getName] 1
  dict set ::changed [$output getName] 1
}

# antennas
# the stage's diodes stand far from these gates, since the nearer ones went
# to earlier violations, and no spare buffer is left near them. Each gate now
# hangs on two spare inverters in series beside it: the long wire ends at the
# first, an inv_2 whose gate area is twice a mux input's, and the gate keeps
# a short net from the second
proc hang_gate {name net_name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco antenna: no pin $name of the antenna report"
  }
  lassign [centre [$iterm getInst]] x y
  set first [take_inverter sg13g2_inv_2 $x $y 300]
  set second [take_inverter "" $x $y 150]
  set net [$iterm getNet]
  set middle [odb::dbNet_create $::block eco_antenna_[$first getName]]
  set short [odb::dbNet_create $::block eco_antenna_[$second getName]]
  $iterm disconnect
  $iterm connect $short
  hang $first $net $middle
  hang $second $middle $short
  puts [format "eco antenna: %s on %s now hangs on %s and %s" $name $net_name [$first getName] [$second getName]]
}
proc route_changed {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_rules
  set start [clock seconds]
  detailed_route -droute_end_iter 30 -output_drc $::report_dir/eco_antenna_drc.rpt -verbose 1
  puts "eco antenna: detailed route took [expr {[clock seconds] - $start}] s"
}
set routed_shapes [wire_prints]
set changed {}
set_global_routing_rules
global_route -start_incremental
dict for {name net_name} $violations {
  hang_gate $name $net_name
}

# each overloaded driver hands its net's loads to two spare inverters in
# series beside it, the second an inv_2
dict for {name capacitance} $overloaded {
  set iterm [$block findITerm $name]
  set net [$iterm getNet]
  lassign [centre [$iterm getInst]] x y
  set first [take_inverter "" $x $y 150]
  set second [take_inverter sg13g2_inv_2 $x $y 300]
  set middle [odb::dbNet_create $block eco_load_[$first getName]]
  set far [odb::dbNet_create $block eco_load_[$second getName]]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $far
    }
  }
  hang $first $net $middle
  hang $second $middle $far
  puts [format "eco antenna: %s drove %.0f fF, its loads now hang on %s and %s" $name [expr {$capacitance * 1000}] \
    [$first getName] [$second getName]]
}
route_changed [dict keys $changed]

# a gate that the new routes put over the rule hangs on two inverters in turn,
# in up to two more rounds
for {set round 1} {$round <= 2} {incr round} {
  set violations [antenna_violations $report_dir/eco_antenna_$round.rpt]
  puts "eco antenna: round $round, [dict size $violations] gate pins over the limit"
  if {[dict size $violations] == 0} {
    break
  }
  set before [dict keys $changed]
  set_global_routing_rules
  global_route -start_incremental
  dict for {name net_name} $violations {
    hang_gate $name $net_name
  }
  route_changed [lmap name [dict keys $changed] {
    expr {$name ni $before || $name in [dict values $violations] ? $name : [continue]}
  }]
}

# wires kept and masks
set kept 0
set moved {}
set after [wire_prints]
set layers {}
dict for {name shapes} $after {
  set before [expr {[dict exists $routed_shapes $name] ? [dict get $routed_shapes $name] : {}}]
  if {$before eq $shapes} {
    incr kept
    continue
  }
  if {![dict exists $changed $name]} {
    lappend moved $name
  }
  foreach shape [concat [lmap item $before {expr {$item in $shapes ? [continue] : $item}}] \
      [lmap item $shapes {expr {$item in $before ? [continue] : $item}}]] {
    lassign $shape kind layer
    if {$kind eq "V"} {
      set via [$tech findVia $layer]
      if {$via eq "NULL"} {
        set via [$block findVia $layer]
      }
      set layer [[[$via getBottomLayer] getUpperLayer] getName]
    } elseif {$kind eq "R"} {
      set layer patch
    }
    dict incr layers $layer
  }
}
puts "eco antenna: [dict size $changed] changed nets routed, $kept other wires kept, [llength $moved] other wires changed: [lrange $moved 0 19]"
puts "eco antenna: shapes changed by layer: $layers"

# the changed nets of both stages, for the picture
set list [open $report_dir/eco_nets.txt w]
set stage_list [open $stage_dir/reports/eco_nets.txt]
puts -nonewline $list [read $stage_list]
close $stage_list
puts $list [join [concat [dict keys $changed] $moved] "\n"]
close $list

set violations [antenna_violations $report_dir/eco_antenna.rpt]
puts "eco antenna: [dict size $violations] gate pins over the antenna limit"
if {[dict size $violations] > 0} {
  error "eco antenna: [join [dict keys $violations]] still over the limit"
}
write_db $flow_dir/5_eco.odb
