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
set violations [antenna_violations $report_dir/eco_antenna_before.rpt]
puts "eco antenna: [dict size $violations] gate pins over the limit after the ECO stage"

# free spares
# a spare buffer that the ECO stage left unused drives nothing
set free_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_buffer$} [$inst getName]] && [[$inst findITerm X] getNet] eq "NULL"} {
    lappend free_buffers $inst
  }
}

# repair
# the stage's diodes stand far from these gates, since the nearer ones went
# to earlier violations. Each gate now hangs on a spare buffer beside it, of a
# larger gate area than a mux input where one is within 150 um, so that the
# long wire ends at that buffer's input and the gate keeps a short net
set routed_shapes [wire_prints]
set changed {}
set_global_routing_rules
global_route -start_incremental
dict for {name net_name} $violations {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco antenna: no pin $name of the antenna report"
  }
  lassign [centre [$iterm getInst]] x y
  set best {}
  foreach inst $free_buffers {
    lassign [centre $inst] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    set size [regexp -inline {\d+$} [[$inst getMaster] getName]]
    if {$distance < 150} {
      lappend best [list [expr {-$size * 1000 + $distance}] $inst $distance]
    }
  }
  if {$best eq {}} {
    error "eco antenna: no spare buffer within 150 um of $name"
  }
  lassign [lindex [lsort -real -index 0 $best] 0] cost buffer distance
  set free_buffers [lsearch -all -inline -not -exact $free_buffers $buffer]
  $buffer setDoNotTouch 0
  set net [$iterm getNet]
  set input_pin [$buffer findITerm A]
  set tie [$input_pin getNet]
  set short [odb::dbNet_create $block eco_antenna_[$buffer getName]]
  [$buffer findITerm X] connect $short
  $iterm disconnect
  $iterm connect $short
  $input_pin disconnect
  $input_pin connect $net
  foreach touched [list $net $short $tie] {
    if {$touched ne "NULL"} {
      dict set changed [$touched getName] 1
    }
  }
  puts [format "eco antenna: %s on %s now hangs on %s (%s, %.0f um)" $name $net_name [$buffer getName] \
    [[$buffer getMaster] getName] $distance]
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_rules
set start [clock seconds]
detailed_route -droute_end_iter 30 -output_drc $report_dir/eco_antenna_drc.rpt -verbose 1
puts "eco antenna: detailed route took [expr {[clock seconds] - $start}] s"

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
