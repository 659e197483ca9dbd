source [file join [file dirname [info script]] .. flow scripts common.tcl]

set mode $::env(CLOCK_MODE)
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# test case edit
if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
  source $::env(CLOCK_EDIT)
}

# constraints and parasitics
# clock_tree_built makes the SDC propagate every clock through the built tree
set ::clock_tree_built 1
read_constraints constraints/shadbush_voq_$mode.sdc
set_routing_rules
if {$::env(CLOCK_SPEF_SLOW) ne ""} {
  utl::redirectStringBegin
  read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
  read_spef -corner fast $::env(CLOCK_SPEF_FAST)
  set messages [split [utl::redirectStringEnd] "\n"]
  set warnings [lsearch -all -inline $messages "*WARNING*"]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings from read_spef, the first: [lindex $warnings 0]"
  }
  puts "port_register_clock: parasitics from $::env(CLOCK_SPEF_SLOW) and $::env(CLOCK_SPEF_FAST)"
} else {
  estimate_parasitics -placement
  puts "port_register_clock: parasitics estimated from placement"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}

# port registers and their clock pins
set clock_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}
if {[dict size $clock_pin] == 0} {
  error "no edge-triggered register found"
}
set served [dict create]
set unregistered {}
dict for {port registers} [port_registers] {
  if {[llength $registers] == 0} {
    lappend unregistered $port
  }
  foreach name $registers {
    dict lappend served $name $port
  }
}
puts "port_register_clock: mode $mode, [dict size $served] port registers"
if {[llength $unregistered] > 8} {
  puts "port_register_clock: mode $mode, [llength $unregistered] ports reach no register: [join [lrange $unregistered 0 7]] and [expr {[llength $unregistered] - 8}] more"
} elseif {[llength $unregistered] > 0} {
  puts "port_register_clock: mode $mode, [llength $unregistered] ports reach no register: [join $unregistered]"
}
if {[dict size $served] == 0} {
  error "no port register found in mode $mode"
}

# clock arrival at every port register
# each arrival is midway between the early and the late derated arrival of the
# rising clock edge at the register's clock pin
set table [open $::env(CLOCK_TABLE) w]
foreach corner {slow fast} {
  dict for {name ports} $served {
    set pin [dict get $clock_pin $name]
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 5 $pin
    set report [utl::redirectStringEnd]
    set found 0
    foreach line [split $report "\n"] {
      if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) } $line -> clock early late]} {
        puts $table [format "%s %s %s %.5f %s %s" $mode $corner $clock [expr {($early + $late) / 2}] $name [lindex $ports 0]]
        incr found
      } elseif {![regexp {^\(\S+ v\) r ---:--- f } $line] && [string trim $line] ne ""} {
        error "unread arrival line at $name: $line"
      }
    }
    if {$found == 0} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
  }
}
close $table

# utilization
# the standard-cell area leaves out cells with no signal pin (fill, decap, taps)
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      set cell_area [expr {$cell_area + $area}]
      break
    }
  }
}
puts [format "port_register_clock: utilization %.1f%% of the core less macros (cells %.0f um2, core %.0f um2, macros %.0f um2), %.1f%% with macros" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
