source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] gds.tcl]

set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/5_antenna.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_rules
set block [ord::get_db_block]

# database, netlist and DEF
# these are written before extraction, which drops the router's patches; the
# netlist leaves out the fill cells, which have no logic
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/6_final.v

# GDS
write_gds $flow_dir 6_final

# pictures
set ::env(QT_QPA_PLATFORM) offscreen
set no_grid {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
save_image -resolution 2 {*}$no_grid $report_dir/6_final_layout.png
save_image -resolution 8 $report_dir/6_final_small.png

# extracted timing
extract_corners 6_final
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach check {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
  }
  puts [format "final: %s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" $corner {*}$figures]
}

utl::redirectFileBegin $report_dir/6_final.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3
report_clock_latency -clocks {clk lite_clk} -scenes slow -digits 3
report_clock_latency -clocks {clk lite_clk} -scenes fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
report_design_area
utl::redirectFileEnd
