source [file join [file dirname [info script]] common.tcl]

# shift-mode hold
# in shift the tester drives rst_n and the scan inputs against the clock's
# mean arrival, and sign-off checks hold at the data pin of the core reset
# synchronizer's first stage, which rst_n drives, though scan_en selects the
# scan input there; func leaves rst_n without a hold check, so the tree stage's own
# repair did not see that path, which missed hold by 0.243 ns at sign-off in
# the first full pass. The repair runs here under the shift constraints, in a
# session of its own, because an input delay taken from a reference pin
# can't be replaced once set, and with a margin for the difference between
# placement parasitics and the routed layout
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/shadbush_voq_shift.sdc
set_routing_rules
estimate_parasitics -placement

proc report_hold {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cts_shift: %s %s hold WNS %.3f TNS %.3f" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_checks -path_delay min -from [get_ports rst_n] -format end
}
report_hold before
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
report_hold after

write_db $flow_dir/4_cts.odb
