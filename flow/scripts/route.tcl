source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_rules

# slack per corner, with the stage's name
proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    }
    puts [format "route: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $stage $corner {*}$figures]
  }
}

# gaps between back-to-back macros
# the 3.66 um between the slots' macro columns left a Metal4 track to the
# global router, which sent 75 routes north-south through the gaps, and
# detailed routing stood at 820 violations on Metal4 and Metal5 after ten
# iterations; the gaps are closed to Metal1 to Metal4 like the macros beside them
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set gaps 0
foreach west $macro_boxes {
  foreach east $macro_boxes {
    set gap [expr {[$east xMin] - [$west xMax]}]
    if {$gap > 0 && $gap < 5000} {
      foreach layer {Metal1 Metal2 Metal3 Metal4} {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
          [$west xMax] [$west yMin] [$east xMin] [$west yMax]
      }
      incr gaps
    }
  }
}
puts "route: $gaps gaps between macro columns closed to Metal1 to Metal4"

# global route
# the eight crossbar buses and the scheduler's wires cross the south band east
# to west, where only Metal3 and Metal5 run that way, so the layers keep only a
# small reserve; the larger reserves that speed up detailed routing overflowed
# the band, and Metal1 as a routing layer took long nets onto its resistance
set_global_routing_rules
file delete -force $report_dir/5_1_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion.rpt
write_db $flow_dir/5_1_global_route.odb

# congestion map
# pictures are drawn without a display, and without the grid, which hides the rest
set ::env(QT_QPA_PLATFORM) offscreen
set no_grid {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 2 {*}$no_grid -display_option {{Heat Maps/Routing Congestion} true} \
  $report_dir/5_1_congestion.png

estimate_parasitics -global_routing
report_slack global_route

# repair on the global routes
# the first full pass lost its slack between the tree (-0.005 ns) and global
# route (-2.841 ns) on nets that the router detoured round the congestion,
# each still on the single small driver that placement had given it, and the
# routed layout broke the slew and load limits at the same drivers; buffers
# and sizes are chosen here from the global routes' parasitics, where the
# buffer trees follow the routes, and the layout is routed again after the
# repair. The march test paths and the test inputs are repaired with the
# functional ones, as in placement. The margins keep the repair clear of the
# limits that extraction of the detailed routes then reads
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_name"] \
  -filter "lib_pin_name == A_BIST_MEN"]
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
# the router's incremental mode searched the congested gcells again at every
# repeater, and repair_design stood at its first progress line for 35
# minutes; without it the repair took under 3 minutes. Both repairs therefore
# work on the first global route, with the nets that they change estimated
# from placement, and one global route of the whole layout follows
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
puts "route: repair_design took [expr {[clock seconds] - $start}] s"
report_slack repair_design
set start [clock seconds]
repair_timing -setup -repair_tns 100 -skip_buffer_removal
set chain_buffers [rebuffer_chains 4]
puts "route: [llength $chain_buffers] buffers in rebuffer chains"
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}$chain_buffers
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal
}
repair_timing -hold -hold_margin 0.03
puts "route: repair_timing took [expr {[clock seconds] - $start}] s"

# diodes at the macros
# set after the repair, whose buffers would otherwise part a diode from its pin
set diodes [macro_diodes]
detailed_placement
global_connect
report_macro_diodes route $diodes

file delete -force $report_dir/5_1_congestion.rpt
set start [clock seconds]
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $report_dir/5_1_congestion.rpt
puts "route: second global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_slack repaired
write_db $flow_dir/5_1_repaired.odb

# global route verdict
# detailed routing should start only from a global route without overflow and
# with setup close to met, because it repairs neither; setup reads about 0.6 ns
# worse here than once the routed layout is extracted. The verdict is written
# out and the stage goes on, so that a layout that misses it is still routed
# and judged whole; its misses then stand in the run record
set overflow 0
set places 0
if {[file exists $report_dir/5_1_congestion.rpt]} {
  set source [open $report_dir/5_1_congestion.rpt]
  foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $source]] {
    incr overflow $count
    incr places
  }
  close $source
}
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set verdict [open $report_dir/5_1_verdict.txt w]
puts $verdict "global route overflow $overflow in $places gcells"
puts $verdict [format "global route setup WNS %.3f ns slow" $setup]
if {$overflow > 0 || $setup < -0.6} {
  puts $verdict "detailed routing starts against the verdict"
}
close $verdict
puts "route: global route overflow $overflow in $places gcells"
if {$overflow > 0 || $setup < -0.6} {
  puts "route: detailed routing starts against the verdict (overflow or setup)"
}

# antennas
# the repair reroutes the nets that it changed, and on a global route that still
# overflows that reroute fought the congestion for over 40 minutes on one thread
# after the first 775 diodes, so it is told to accept congestion as the global
# route did
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion

# fill
# plain fill only, because the kit's decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
set_routing_rules
detailed_route -droute_end_iter 30 \
  -output_drc $report_dir/5_2_route_drc.rpt -verbose 1

# antennas on the detailed routes
# the router's detours break the rule again on about a hundred nets, which the
# ECO used to repair with two or three routes of its own; the stage repairs them
# here in up to three rounds, with the fill taken out for the diodes
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "route: antenna round $round, $violations nets over the limit"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
  detailed_route -droute_end_iter 30 -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}
check_antennas -report_file $report_dir/5_2_antennas.rpt

# clock nets alone
save_image -resolution 2 {*}$no_grid -display_option {Nets/Signal false} $report_dir/5_2_clock.png

# routed timing
estimate_parasitics -global_routing
report_slack detailed_route
report_design_area

write_db $flow_dir/5_route.odb
