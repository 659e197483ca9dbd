source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

source [file join [file dirname [info script]] stored_wires.tcl]

read_db $flow_dir/5_route.odb

# port registers of every sign-off mode
# read before the clock counts as built, since a mode's input delays then take
# reference pins that clearing the timer leaves behind for the next mode
set port_registers [dict create]
foreach mode {func shift bist} {
  read_constraints constraints/shadbush_voq_$mode.sdc
  foreach name [concat {*}[dict values [port_registers]]] {
    dict set port_registers $name 1
  }
  sta::clear_sta
}
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_rules
set block [ord::get_db_block]

# repair scope
# the march test paths and the test inputs are repaired with the functional
# ones, as in placement
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_name"] \
  -filter "lib_pin_name == A_BIST_MEN"]
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# slack per corner, with the stage's name
proc report_slack {stage} {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach check {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    }
  }
  puts [format "eco: %s slow setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $stage {*}[lrange $figures 0 3]]
  puts [format "eco: %s fast setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $stage {*}[lrange $figures 4 7]]
  return $figures
}

# electrical limits broken
proc report_limits {stage} {
  puts "eco: $stage [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load violations"
}

# master, place and nets of every cell, to find what the repair touches
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap pin [$inst getITerms] {$pin getNet}]
    dict set states $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# detailed route
# extraction rewrites every wire in place into a form that the router misreads
# (DRT-1010, then DRT-1231 once those nets are cleared), and the incremental
# global route takes the detailed wires off the nets that it routes again. The
# first route after either therefore puts the routing stage's own wires back on
# every net whose pins are unchanged, and the router routes the rest alone.
# Later routes in the session work on the router's own state
set ::stored_wires $flow_dir/5_route.odb
set ::wires_extracted 0
set ::changed_nets {}
proc route_changed {} {
  if {$::wires_extracted} {
    set start [clock seconds]
    lassign [restore_stored_wires $::stored_wires $::changed_nets] restored cleared
    puts "eco: stored wires back on $restored nets, $cleared nets with other pins cleared,\
      [expr {[clock seconds] - $start}] s"
    set ::wires_extracted 0
  }
  set start [clock seconds]
  if {![catch {detailed_route -droute_end_iter 30 -output_drc $::report_dir/5_3_eco_drc.rpt -verbose 1} message]} {
    puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
    return
  }

  # a route on the stored wires of the fifth pass's ECO with its rebuffer chains
  # removed stopped at pins without access points (DRT-1231) next to cells that
  # the repair had placed, a new pin at each retry; the layout is then routed
  # whole from its guides, as the ECO did before it kept the wires
  puts "eco: detailed route on the stored wires stopped after [expr {[clock seconds] - $start}] s: $message"
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: the route starts again from the guides, $removed nets lose their wires"
  set start [clock seconds]
  detailed_route -droute_end_iter 30 -output_drc $::report_dir/5_3_eco_drc.rpt -verbose 1
  puts "eco: detailed route from the guides took [expr {[clock seconds] - $start}] s"
}

# repair rounds
# each round repairs slew, load, setup and hold on the extraction of the wires
# that the layout has now, with the resizer estimating only the nets that it
# changes; estimates of every net from those routes read the second pass's
# routed layout 1.5 ns better than its extraction, on nets in the crowded band.
# Cells that the repair leaves alone are locked while the new and resized ones
# are legalized, and only the nets on changed cells are routed again
set routed_shapes [wire_prints]
remove_fillers
extract_corners 5_eco_round_0
set ::wires_extracted 1
set figures [report_slack "round 0 extracted"]
report_limits "round 0 extracted"
set worst [lindex $figures 0]

# rounds
# each round's route starts from the wires of the database that the round
# before wrote, so a second round no longer meets the router's connectivity
# stop of the fourth pass (DRT-0206); each round writes a database of its own,
# and the best one (setup, hold and the port-register spread met, then hold
# met, then the better worst setup) becomes the stage's
set rounds 2
set results {}

# port-register clock spread
# slow-corner arrivals of the port registers of each clock, earliest first
proc port_register_arrivals {} {
  set found {}
  dict for {clock latencies} [::clock_arrival::latencies] {
    set arrivals {}
    dict for {pin corners} $latencies {
      if {[dict exists $::port_registers [get_full_name [get_cells -of_objects $pin]]]} {
        lappend arrivals [list [expr {[dict get $corners slow] * 1e9}] [[sta::sta_to_db_pin $pin] getInst]]
      }
    }
    if {[llength $arrivals] > 0} {
      dict set found $clock [lsort -real -index 0 $arrivals]
    }
  }
  return $found
}

proc report_port_registers {stage} {
  set widest 0.0
  dict for {clock arrivals} [port_register_arrivals] {
    set spread [expr {[lindex $arrivals end 0] - [lindex $arrivals 0 0]}]
    puts [format "eco: %s, %s port registers from %.3f to %.3f ns, spread %.0f ps" $stage $clock \
      [lindex $arrivals 0 0] [lindex $arrivals end 0] [expr {1000 * $spread}]]
    set widest [expr {max($widest, $spread)}]
  }
  return $widest
}

# port-register clock balance
# the tree stage balanced the port registers on estimated clock wires, and the
# extraction of the routed wires reads some taps up to 0.4 ns earlier than the
# estimate (slot 3's north tap), which spread the clk port registers over 391
# ps against the specification's 150. Where a clock's port registers spread
# over 0.15 ns, each one more than 0.10 ns ahead of the latest gets buf_2
# cells ahead of its clock pin, as many as keep it at or before the latest,
# which leaves room for the routes of the changed clock nets. A buf_2 input loads the
# leaf as a flop's clock pin does. Each one adds about 0.101 ns at the slow
# corner and each next one 0.103 ns, as sign-off's extraction read them once
# legalized and routed (commit 9d6f9d5 counted 0.094 from the placement beside
# the register, and its chains of four ended 0.05 ns past the latest). The
# register that the SDC takes for the mean arrival keeps its clock, since the
# port budgets count from it
set skew_bar 0.15
set skew_aim 0.10
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set first_delay 0.101
set stage_delay 0.103
proc balance_port_registers {} {
  set block [ord::get_db_block]
  set reference [sta::sta_to_db_inst [get_cells -of_objects [lindex [at_mean_arrival clk] 3]]]
  set ::balanced {}
  set added 0
  dict for {clock arrivals} [port_register_arrivals] {
    set latest [lindex $arrivals end 0]
    if {$latest - [lindex $arrivals 0 0] <= $::skew_bar} {
      continue
    }
    foreach entry $arrivals {
      lassign $entry arrival inst
      if {$arrival >= $latest - $::skew_aim} {
        break
      }
      if {$inst eq $reference} {
        continue
      }
      set count 0
      while {$arrival + $::first_delay + $count * $::stage_delay <= $latest + 0.01} {
        incr count
      }
      set pin [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      for {set k 1} {$k <= $count} {incr k} {
        set name clk_eco${::round}_port_[$inst getId]_$k
        set buffer [odb::dbInst_create $block $::delay_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$pin getNet]
        [$buffer findITerm X] connect $net
        $pin disconnect
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      if {$count > 0} {
        lappend ::balanced $inst
      }
      incr added $count
    }
  }
  return $added
}
report_port_registers "round 0 extracted"

# drivers of long wires
# the repairs size for the estimates of their own stage, and leave small cells
# driving wires across the block on paths that the extraction then reads under
# the margin, which repair_timing does not mend (RSZ-0062): on the routing
# stage's extraction of commit 56cab2a, u_csr.axil_rdata[0] read -0.341 ns
# through buf_1, buf_2 and nand2_1 cells driving 0.1 to 0.23 pF over 0.4 to 0.8
# mm, and six of them one size up (buf_8, nand2_2) read +1.328 ns. Each driver
# whose net spans over 150 um and whose pin is under the setup margin takes the
# size below, ahead of repair_design, which mends the slew that the larger input
# loads may cost the cells before them. Flip-flops, spare cells and the clock
# nets are left as they are. On that extraction the step sized 185 cells in 5 s
# and took the worst setup from -0.795 to -0.173 ns
set size_up {
  sg13g2_buf_1 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_inv_1 sg13g2_inv_8 sg13g2_inv_2 sg13g2_inv_8 sg13g2_inv_4 sg13g2_inv_8
  sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nand2b_1 sg13g2_nand2b_2 sg13g2_nor2_1 sg13g2_nor2_2
  sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_nor3_1 sg13g2_nor3_2 sg13g2_nor4_1 sg13g2_nor4_2
  sg13g2_and2_1 sg13g2_and2_2 sg13g2_and3_1 sg13g2_and3_2 sg13g2_and4_1 sg13g2_and4_2
  sg13g2_or2_1 sg13g2_or2_2 sg13g2_or3_1 sg13g2_or3_2 sg13g2_or4_1 sg13g2_or4_2
  sg13g2_a21o_1 sg13g2_a21o_2 sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_mux2_1 sg13g2_mux2_2
}
set long_span 150.0
proc size_long_drivers {margin} {
  set db [ord::get_db]
  set sized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::size_up $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach term [$net getITerms] {
        lassign [[$term getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
      if {$span < $::long_span} {
        continue
      }
      set slack [get_property [sta::find_pin "[$inst getName]/[[$pin getMTerm] getName]"] slack_max]
      if {$slack < $margin} {
        lappend sized [list $inst $master]
      }
    }
  }
  foreach entry $sized {
    lassign $entry inst master
    $inst swapMaster [$db findMaster [dict get $::size_up $master]]
  }
  return [llength $sized]
}

for {set round 1} {$round <= $rounds} {incr round} {
  remove_fillers
  set before [cell_states]
  set ::changed_nets {}
  set chain_buffers [rebuffer_chains 4]
  puts "eco: round $round, [llength $chain_buffers] buffers in rebuffer chains"
  set_global_routing_rules
  global_route -start_incremental
  set clock_buffers [balance_port_registers]
  puts "eco: round $round, $clock_buffers delay buffers ahead of port registers"
  puts "eco: round $round, [size_long_drivers 0.25] drivers of long wires sized up"
  report_slack "round $round after sizing"
  # repair_design buffers along Steiner trees, because a tree built from a
  # stored route stopped it at a net whose route missed a load (RSZ-0074);
  # repair_timing takes the stored routes itself on a routed layout
  est::set_parasitics_src placement
  repair_design -slew_margin 10 -cap_margin 10
  report_slack "round $round after repair_design"
  # the second pass's ECO stopped here at its first buffer (RSZ-0074, a tree
  # from a stored route that missed a load), and this stage's first test at a
  # net missing from the router's incremental state (GRT-0013); the repair
  # then goes on by sizing
  # the margin covers the routes of the changed nets, which the repair sees
  # only as estimates (the fourth pass's ECO reached +0.003 ns on the routing
  # stage's extraction and read -0.183 ns once routed, with every net routed
  # again from the guides); the port buffers stay: buffer removal is barred, as in placement, since
  # dont_touch on them stopped repair_design, which would not buffer ahead of a
  # dont_touch load (RSZ-3006)
  if {[catch {repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffer_removal} message]} {
    puts "eco: round $round, setup repair with buffering stopped: $message"
    repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffering -skip_buffer_removal
  }
  repair_timing -hold -hold_margin 0.06
  set diodes [macro_diodes]

  # legalize the changed cells alone
  # the balanced port registers stay where they are and their buffers move
  set unchanged {}
  set after [cell_states]
  dict for {inst state} $after {
    if {[dict exists $before $inst] && [dict get $before $inst] eq $state && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  foreach inst $::balanced {
    if {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $inst] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  report_macro_diodes "eco: round $round" $diodes

  # nets on a new, changed or moved cell
  set touched {}
  dict for {inst state} [cell_states] {
    if {![dict exists $before $inst] || [dict get $before $inst] ne $state} {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $net 1
        }
      }
    }
  }
  puts "eco: round $round, [dict size $touched] nets changed"
  foreach net [dict keys $touched] {
    dict set ::changed_nets [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_routing_rules
  route_changed

  # antennas on the detailed routes
  # the detailed router's detours can break the rule again, so up to three
  # rounds of repair follow, each routed again
  for {set antenna_round 1} {$antenna_round <= 3} {incr antenna_round} {
    set violations [check_antennas]
    puts "eco: round $round, antenna round $antenna_round, $violations nets over the limit"
    if {$violations == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    route_changed
  }

  # wires kept
  # every net's wire against the routing stage's, those of the changed nets apart
  set kept 0
  set moved {}
  set routed_again 0
  dict for {name shapes} [wire_prints] {
    if {[dict exists $::changed_nets $name]} {
      incr routed_again
    } elseif {[dict exists $routed_shapes $name] && [dict get $routed_shapes $name] eq $shapes} {
      incr kept
    } else {
      lappend moved $name
    }
  }
  puts "eco: round $round, [expr {$kept + $routed_again + [llength $moved]}] nets compared,\
    $routed_again changed by the round, $kept other wires kept, [llength $moved] other wires changed:\
    [lrange $moved 0 9]"

  # fill and write
  # the database is written ahead of the extraction, which drops the router's
  # patches: the fourth pass's first ECO lost them and sign-off found 19,607
  # Metal2 to Metal4 minimum-area violations
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_db $flow_dir/5_eco_round_$round.odb
  set ::stored_wires $flow_dir/5_eco_round_$round.odb
  set routed_shapes [wire_prints]

  # a round that meets setup, hold and the port-register spread, or that gains
  # under 50 ps of setup, ends the repair
  extract_corners 5_eco_round_$round
  set ::wires_extracted 1
  set figures [report_slack "round $round extracted"]
  report_limits "round $round extracted"
  set spread [report_port_registers "round $round extracted"]
  set hold_met [expr {[lindex $figures 2] >= 0.0 && [lindex $figures 6] >= 0.0}]
  set met [expr {$hold_met && [lindex $figures 0] >= 0.0 && $spread <= $skew_bar}]
  lappend results [list $round $hold_met [lindex $figures 0] $met]
  if {$met} {
    break
  }
  if {$hold_met && [lindex $figures 0] < $worst + 0.05} {
    break
  }
  set worst [lindex $figures 0]
}
# a round that meets setup, hold and the spread first, then hold met, then the
# better setup
set best [lindex [lsort -integer -decreasing -index 3 [lsort -integer -decreasing -index 1 \
  [lsort -real -decreasing -index 2 $results]]] 0]
puts "eco: round [lindex $best 0] is the stage's database (setup [format %.3f [lindex $best 2]] ns)"
file copy -force $flow_dir/5_eco_round_[lindex $best 0].odb $flow_dir/5_eco.odb

# checks of the last round's database
check_placement
check_antennas -report_file $report_dir/5_3_eco_antennas.rpt
report_design_area
