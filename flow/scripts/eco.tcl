source [file join [file dirname [info script]] common.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_rules
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
set block [ord::get_db_block]

# repair scope
# the march test paths and the test inputs are repaired with the functional
# ones, as in placement
unset_case_analysis [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_name"] \
  -filter "lib_pin_name == A_BIST_MEN"]
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay -clock clk 0.0 [get_ports {scan_en test_mode}]

# parasitics
# the flow's own extraction, unless SIGNOFF_PARASITICS names the folder of a
# sign-off run on this same layout, whose SPEF per corner is read instead
set slow_spef {}
set fast_spef {}
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  set slow_spef [glob -nocomplain $::env(SIGNOFF_PARASITICS)/*slow*.spef]
  set fast_spef [glob -nocomplain $::env(SIGNOFF_PARASITICS)/*fast*.spef]
  if {[llength $slow_spef] != 1 || [llength $fast_spef] != 1} {
    error "eco: no single SPEF per corner in $::env(SIGNOFF_PARASITICS)"
  }
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/5_eco_input.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_eco_input.spef
  }
}

# slack per corner, with the stage's name
proc report_slack {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach check {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    }
    puts [format "eco: %s %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $stage $corner {*}$figures]
  }
}
report_slack before

# master, place and nets of every cell, to find what the repair touches
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap pin [$inst getITerms] {$pin getNet}]
    dict set states $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# repair
remove_fillers
global_route -start_incremental
set before [cell_states]
# on a routed database repair_timing takes its parasitics' source as detailed
# routing and builds its buffer trees from the global routes that it rebuilds
# from the stored guides; on this layout one of them misses a load (RSZ-0074 at
# _151483_/Y, net _076000_) and stops the repair at its first move, so the
# setup repair sizes, swaps pins and clones, and neither rebuffers nor removes
# buffers, the two moves that build such trees (a stage estimate of the
# placement source is overridden by the command and then stops it with EST-0104)
repair_timing -setup -repair_tns 10 -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.03
detailed_placement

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
puts "eco: [dict size $touched] nets changed"

# wires
# the router stopped reading the wires that it had itself written on nets
# untouched by the repair (DRT-1010, a non-orthogonal wire, on 66 nets at
# off-grid macro and port pins, and DRT-1231 at four cell pins), so after any
# change every signal wire is removed and the whole layout is routed again from
# its guides; the antenna repair then runs on the global routes as in the
# routing stage
if {[dict size $touched] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# detailed route
if {[dict size $touched] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -allow_congestion
  detailed_route -droute_end_iter 30 \
    -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1

  # antennas on the detailed routes
  # the repair on the global routes ends clean, but the detailed router's
  # detours broke the rule again at 98 nets on the first full pass; on its
  # routed database one round here took them to 3 and the router ended clean,
  # so up to three rounds of repair on the detailed routes follow, each
  # routed again
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "eco: antenna round $round, $violations nets over the limit on the detailed routes"
    if {$violations == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    detailed_route -droute_end_iter 30 \
      -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
  }
}

# fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $report_dir/5_3_eco_antennas.rpt

estimate_parasitics -global_routing
report_slack after
report_design_area

write_db $flow_dir/5_eco.odb
