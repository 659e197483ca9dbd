source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] stored_wires.tcl]

# closing ECO on the routed database
# mends what the ECO stage's last extraction and antenna check leave: pins over
# their slew limit get a stronger driver, and a gate over the antenna rule
# gets a buffer beside it, so that the long wire ends at the buffer's larger
# gate. Only the nets on new, resized or moved cells are routed again; every
# other wire is the ECO stage's. The layout of aab8992 left two macro pins
# over their slew limit (0.5983 against 0.5952 ns) and two gates over the
# antenna rule, whose diodes the router had joined through Metal3, above the
# Metal2 run that broke the rule

set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/5_eco.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_rules
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# checking scope
# the march test paths and the test inputs are judged with the functional ones,
# as in the ECO stage
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_name"] \
  -filter "lib_pin_name == A_BIST_MEN"]
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# the ECO stage's extraction of this database
# the stage copies its chosen round's database byte for byte, and that round's
# extraction is the one of these wires; extracting here would rewrite every
# wire into a form that the detailed router misreads
set round ""
foreach file [lsort [glob $flow_dir/5_eco_round_*.odb]] {
  if {![catch {exec cmp -s $file $flow_dir/5_eco.odb}]} {
    regexp {5_eco_round_(\d+)\.odb$} $file -> round
  }
}
if {$round eq ""} {
  error "close: no round of the ECO stage matches 5_eco.odb"
}
foreach corner {slow fast} {
  set spef $flow_dir/5_eco_round_${round}_$corner.spef
  if {![file exists $spef]} {
    error "close: $spef is missing"
  }
  read_spef -corner $corner $spef
}
puts "close: the ECO stage's round $round and its extraction"

# slack per corner
proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    }
    puts [format "close: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $stage $corner {*}$figures]
  }
}
report_slack "before"

# pins near their slew limit
# every pin whose slew comes within the margin of its limit, at either corner;
# a line of the report that is neither a pin's figures nor a known heading
# stops the stage
set slew_margin 0.030
proc slew_pins {margin} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_count 1000 -digits 4
  set report [utl::redirectStringEnd]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit slew slack]} {
      if {$slack < $margin} {
        dict set pins $pin [list $limit $slew $slack]
      }
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|Scene: .*|=+.*)$} [string trim $line]]} {
      error "close: unread line of the slew report: $line"
    }
  }
  return $pins
}
set near [slew_pins $slew_margin]
puts "close: [dict size $near] pins within $slew_margin ns of their slew limit: $near"

# a stronger driver for each
# the next size of the same cell; a driver with none, a flip-flop or a spare
# stops the stage, since it wants another mend
proc next_size {master} {
  if {![regexp {^(sg13g2_(buf|inv))_(\d+)$} $master -> base kind size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $size} {
      return ${base}_$next
    }
  }
  return ""
}
set resized {}
dict for {pin figures} $near {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "close: no pin $pin in the database"
  }
  set driver ""
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "" || [string match spare_* [$driver getName]]} {
    error "close: $pin has no driver that the stage may size"
  }
  if {[dict exists $resized [$driver getName]]} {
    continue
  }
  set master [[$driver getMaster] getName]
  set next [next_size $master]
  if {$next eq ""} {
    error "close: [$driver getName] ($master) drives $pin and has no larger size"
  }
  dict set resized [$driver getName] [list $master $next]
}

# antenna violations
# the gate pins that break the rule, with their nets and worst ratios
proc antenna_violations {file} {
  set count [check_antennas -report_file $file]
  set found {}
  set source [open $file]
  set net ""
  set pin ""
  set ratio 0
  while {[gets $source line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match "*VIOLATED*" $line]} {
      if {$pin eq ""} {
        error "close: a violation without its pin in $file: $line"
      }
      set worst [expr {[dict exists $found $pin] ? max([lindex [dict get $found $pin] 1], $ratio) : $ratio}]
      dict set found $pin [list $net $worst]
    } elseif {[regexp {^\s+(Partial|Cumulative) (side )?area ratio:\s+([0-9.]+)$} $line -> kind side ratio]} {
    }
  }
  close $source
  set nets [lsort -unique [lmap entry [dict values $found] {lindex $entry 0}]]
  if {[llength $nets] != $count} {
    error "close: $file names [llength $nets] nets over the limit, the check counted $count"
  }
  return $found
}

# gate area of a cell's input pin, from the kit's LEF
proc gate_area {master pin} {
  foreach lef [list $::platform_dir/lef/sg13g2_stdcell.lef $::platform_dir/lef/$::macro_name.lef] {
    set source [open $lef]
    set text [read $source]
    close $source
    set start [string first "\nMACRO $master\n" $text]
    if {$start < 0} {
      continue
    }
    set cell [string range $text $start [string first "\nEND $master" $text $start]]
    set pin_start [string first "\n  PIN $pin\n" $cell]
    if {$pin_start < 0} {
      break
    }
    set body [string range $cell $pin_start [string first "END $pin\n" $cell $pin_start]]
    set area 0.0
    foreach {-> value} [regexp -all -inline {ANTENNAGATEAREA ([0-9.]+)} $body] {
      set area [expr {max($area, $value)}]
    }
    if {$area > 0} {
      return $area
    }
    break
  }
  error "close: no gate area for $master/$pin in the kit's LEF"
}

# the buffer for a gate
# the smallest buffer whose gate area brings the worst ratio to half the
# limit, should the long wire end at it in the same way
set antenna_limit 200.0
set antenna_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc antenna_buffer {area ratio} {
  set needed [expr {$area * $ratio / ($::antenna_limit / 2.0)}]
  foreach master $::antenna_buffers {
    if {[gate_area $master A] >= $needed} {
      return $master
    }
  }
  return [lindex $::antenna_buffers end]
}

# a gate hangs on a new buffer placed at the gate's pin; the legalizer moves it
# to the nearest free site
set buffered 0
set changed {}
proc buffer_gate {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    error "close: no pin $name of the antenna report"
  }
  lassign [dict get $::violations_now $name] net_name ratio
  set inst [$iterm getInst]
  set area [gate_area [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
  set master [antenna_buffer $area $ratio]
  set net [$iterm getNet]
  incr ::buffered
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] close_antenna_$::buffered]
  set short [odb::dbNet_create $::block close_antenna_net_$::buffered]
  $iterm disconnect
  $iterm connect $short
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $short
  set box [$iterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  dict set ::changed [$net getName] 1
  dict set ::changed [$short getName] 1
  puts [format "close: %s on %s (ratio %.2f, gate area %.4f) now hangs on %s (%s)" \
    $name $net_name $ratio $area [$buffer getName] $master]
}

# master, place and nets of every cell, to find what the round touches
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap pin [$inst getITerms] {$pin getNet}]
    dict set states $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# legalize the new and resized cells alone, then route every net on a cell
# that changed; the first route puts the ECO stage's wires back on every net
# whose pins are unchanged, since the incremental global route takes the
# detailed wires off the nets that it routes again
set ::stored_wires $flow_dir/5_eco.odb
proc place_and_route {before} {
  set unchanged {}
  dict for {inst state} [cell_states] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq $state && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  # a new, resized or moved cell has every net routed again; a cell whose pins
  # changed nets only (a gate handed to a buffer) has only those, which the
  # buffering step names
  dict for {inst state} [cell_states] {
    if {![dict exists $before $inst] || [lrange [dict get $before $inst] 0 2] ne [lrange $state 0 2]} {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set ::changed [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $::changed] {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  puts "close: [dict size $::changed] nets to route: [dict keys $::changed]"
  global_route -end_incremental
  set_routing_rules
  if {$::stored_wires ne ""} {
    lassign [restore_stored_wires $::stored_wires $::changed] restored cleared
    puts "close: stored wires back on $restored nets, $cleared nets with other pins cleared"
    set ::stored_wires ""
  }
  set start [clock seconds]
  detailed_route -droute_end_iter 30 -output_drc $::report_dir/5_4_close_drc.rpt -verbose 1
  puts "close: detailed route took [expr {[clock seconds] - $start}] s"
}

set routed_shapes [wire_prints]
set ::violations_now [antenna_violations $report_dir/5_4_close_antennas_before.rpt]

# signal nets in the routing violations that the ECO stage's last route left
# are routed again in the first round
set drc_report $report_dir/5_3_eco_drc.rpt
if {![file exists $drc_report]} {
  error "close: $drc_report is missing"
}
set source [open $drc_report]
set drc_nets {}
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $source]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "close: no net $name of the ECO stage's routing violations"
  }
  if {![$net isSpecial]} {
    dict set drc_nets [$net getName] 1
  }
}
close $source
puts "close: [dict size $drc_nets] signal nets in the ECO stage's routing violations: [dict keys $drc_nets]"
puts "close: [dict size $::violations_now] gate pins over the antenna limit: $::violations_now"

# round 1: sizing and the antenna buffers; further rounds buffer any gate
# that the new routes put over the rule, up to three rounds in all
set rounds 0
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    set ::violations_now [antenna_violations $report_dir/5_4_close_antennas_$round.rpt]
    puts "close: round $round, [dict size $::violations_now] gate pins over the antenna limit: $::violations_now"
  }
  # diodes are added in the first round alone, since a pin among crowded
  # neighbours gets its diode legalized beyond the reach again in every round
  set undiode [llength [macro_diode_targets]]
  if {[dict size $::violations_now] == 0 && ($round > 1 || ([dict size $resized] == 0 && $undiode == 0 &&
      [dict size $drc_nets] == 0))} {
    break
  }
  incr rounds
  remove_fillers
  set before [cell_states]
  set_global_routing_rules
  global_route -start_incremental
  if {$round == 1} {
    dict for {name masters} $resized {
      lassign $masters master next
      [$block findInst $name] swapMaster [$db findMaster $next]
      puts "close: $name from $master to $next"
    }
  }
  foreach name [dict keys $::violations_now] {
    buffer_gate $name
  }
  set diodes {}
  if {$round == 1} {
    set diodes [macro_diodes]
    # a pin taken off and put back marks the net for the incremental global
    # route, so that it gets new guides as well as a new wire
    foreach name [dict keys $drc_nets] {
      set net [$block findNet $name]
      set pin [lindex [$net getITerms] 0]
      $pin disconnect
      $pin connect $net
      dict set ::changed $name 1
    }
  }
  place_and_route $before
  report_macro_diodes "close: round $round" $diodes
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
puts "close: $rounds routing rounds, [dict size $resized] drivers resized, $buffered gates buffered"

# wires kept
set kept 0
set moved {}
dict for {name shapes} [wire_prints] {
  if {[dict exists $changed $name]} {
    continue
  }
  if {[dict exists $routed_shapes $name] && [dict get $routed_shapes $name] eq $shapes} {
    incr kept
  } else {
    lappend moved $name
  }
}
puts "close: [dict size $changed] nets routed again, $kept other wires kept,\
  [llength $moved] other wires changed: [lrange $moved 0 19]"

# the database is written ahead of any extraction, which drops the router's
# patches; the final stage extracts and reports the timing and the limits
check_placement
set remaining [antenna_violations $report_dir/5_4_close_antennas.rpt]
puts "close: [dict size $remaining] gate pins over the antenna limit after the stage"
puts "close: [llength [macro_diode_targets]] macro inputs and macro-driven gates without a diode beside them after the stage"
write_db $flow_dir/5_close.odb
