source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] stored_wires.tcl]
source [file join [file dirname [info script]] gds.tcl]

# strict antenna stage on the routed database
# the router's antenna check reads a cell's gate area from its LEF and takes a
# diode as protecting the gate from the first layer, even where the diode joins
# the net only on a higher metal. The project's own check (antenna_gds.sh) runs
# the kit's antenna deck in its strict form on the GDS, where a diode protects
# a gate only from the metal layer that joins it. This stage writes the GDS of
# the closing stage's database, runs that check on it, and for each gate that
# the check reports puts a diode beside the input pin that the gate belongs to,
# then routes that net again, so that the diode joins it next to the gate.
# Up to three rounds of mends are made; the database with the fewest items is
# written, and the check at sign-off judges it

set report_dir $flow_dir/reports
set work $flow_dir/antenna
file delete -force $work
file mkdir $report_dir $work
set rounds 3
set threads [expr {[info exists ::env(ANTENNA_THREADS)] ? $::env(ANTENNA_THREADS) : 4}]

# gates of every standard cell, with their pins, from the kit's cell GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python [file join [file dirname [info script]] antenna_pins.py] \
  $platform_dir/gds/sg13g2_stdcell.gds $work/gates.txt >@ stdout 2>@ stderr
set gate_map {}
set source [open $work/gates.txt]
while {[gets $source line] >= 0} {
  if {![regexp {^(\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> cell pin x0 y0 x1 y1]} {
    error "antenna: unread line of the gate map: $line"
  }
  dict lappend gate_map $cell [list $pin $x0 $y0 $x1 $y1]
}
close $source

read_db $flow_dir/5_close.odb
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_rules
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the check on a round's database
# returns the reported gate centres in um; a check that cannot run, or fails
# without an item that this stage can read, stops the stage
proc strict_items {round} {
  set folder $::work/round_$round
  file mkdir $folder
  write_def $folder/5_antenna.def
  write_gds $folder 5_antenna
  set status 0
  if {[catch {exec env CHECK_DIR=$folder ANTENNA_THREADS=$::threads \
      bash scripts/antenna_gds.sh $folder/5_antenna.gds 2>@1} output]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} {
      error "antenna: round $round: the check did not run: $output"
    }
    set status [lindex $::errorCode 2]
  }
  set log [open $folder/antenna_gds.log w]
  puts $log $output
  close $log
  puts "antenna: round $round: [lindex [split [string trim $output] \n] end]"
  set items {}
  foreach line [split $output "\n"] {
    if {[regexp {^antenna_gds: item (\S+) at (-?[0-9.]+) (-?[0-9.]+) um(.*)$} $line -> rule x y rest]} {
      if {[string match " (in *" $rest]} {
        error "antenna: round $round: an item inside a cell of the GDS: $line"
      }
      dict set items [list $x $y] 1
    }
  }
  if {$status == 0 && [dict size $items] == 0 && [string match "*antenna_gds: PASS*" $output]} {
    return {}
  }
  if {$status == 1 && [dict size $items] > 0 && [string match "*antenna_gds: FAIL, * items over*" $output]} {
    return [dict keys $items]
  }
  error "antenna: round $round: the check gave status $status and [dict size $items] items: [lrange [split $output \n] end-3 end]"
}

# standard cells by 20 um square, to find the cell that holds a gate
proc cell_buckets {} {
  set buckets {}
  set size [expr {20 * $::dbu}]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $size}]} {$bx <= [$box xMax] / $size} {incr bx} {
      for {set by [expr {[$box yMin] / $size}]} {$by <= [$box yMax] / $size} {incr by} {
        dict lappend buckets "$bx $by" $inst
      }
    }
  }
  return $buckets
}

# the input pin that a reported gate belongs to
# the gate's centre is taken into the cell's frame (the rows hold cells as
# placed, flipped in x or y, or turned half round) and found in the gate map
proc gate_pin {buckets x y} {
  set px [expr {round($x * $::dbu)}]
  set py [expr {round($y * $::dbu)}]
  set size [expr {20 * $::dbu}]
  set holder ""
  foreach inst [expr {[dict exists $buckets "[expr {$px / $size}] [expr {$py / $size}]"] ?
      [dict get $buckets "[expr {$px / $size}] [expr {$py / $size}]"] : {}}] {
    set box [$inst getBBox]
    if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
      set holder $inst
    }
  }
  if {$holder eq ""} {
    foreach inst [$::block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
        error "antenna: the gate at $x $y um lies inside macro [$inst getName], whose inputs have diodes beside them"
      }
    }
    error "antenna: no cell holds the gate at $x $y um"
  }
  set master [$holder getMaster]
  set box [$holder getBBox]
  set w [$master getWidth]
  set h [$master getHeight]
  set ox [$box xMin]
  set oy [$box yMin]
  switch [$holder getOrient] {
    R0 { set lx [expr {$px - $ox}]; set ly [expr {$py - $oy}] }
    MX { set lx [expr {$px - $ox}]; set ly [expr {$oy + $h - $py}] }
    MY { set lx [expr {$ox + $w - $px}]; set ly [expr {$py - $oy}] }
    R180 { set lx [expr {$ox + $w - $px}]; set ly [expr {$oy + $h - $py}] }
    default { error "antenna: [$holder getName] stands in orientation [$holder getOrient]" }
  }
  set lx [expr {double($lx) / $::dbu}]
  set ly [expr {double($ly) / $::dbu}]
  set name [$master getName]
  if {![dict exists $::gate_map $name]} {
    error "antenna: the gate at $x $y um lies in [$holder getName], a $name, which the gate map lacks"
  }
  foreach gate [dict get $::gate_map $name] {
    lassign $gate pin x0 y0 x1 y1
    if {$lx > $x0 && $lx < $x1 && $ly > $y0 && $ly < $y1} {
      set iterm [$holder findITerm $pin]
      if {$pin eq "-" || $iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        error "antenna: the gate at $x $y um in [$holder getName] ($name) belongs to no connected input (pin $pin)"
      }
      return $iterm
    }
  }
  error "antenna: no gate of $name at [format {%.3f %.3f} $lx $ly] um in [$holder getName], where the check reports one at $x $y um"
}

# master, place and nets of every cell, to tell new and moved cells
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    set nets [lmap pin [$inst getITerms] {$pin getNet}]
    dict set states $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

# one round of mends
# a diode set down on each reported pin and legalized alone; the net of each,
# and every net on a cell that the legalizer moved, is routed again, and every
# other net keeps its wire from the round's input
set diodes 0
set diode_index 0
proc mend {pins stored} {
  remove_fillers
  set before [cell_states]
  set_global_routing_rules
  global_route -start_incremental
  set master [$::db findMaster $::diode_master]
  set changed {}
  foreach iterm $pins {
    set net [$iterm getNet]
    while {[$::block findInst antenna_diode_[incr ::diode_index]] ne "NULL"} {}
    set diode [odb::dbInst_create $::block $master antenna_diode_$::diode_index]
    incr ::diodes
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    dict set changed [$net getName] 1
    puts "antenna: [$diode getName] on [[$iterm getInst] getName]/[[$iterm getMTerm] getName], net [$net getName]"
  }
  set unchanged {}
  dict for {inst state} $before {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  dict for {inst state} [cell_states] {
    if {![dict exists $before $inst] || [lrange [dict get $before $inst] 0 2] ne [lrange $state 0 2]} {
      foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set changed [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $changed] {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  puts "antenna: [dict size $changed] nets to route: [dict keys $changed]"
  global_route -end_incremental
  set_routing_rules
  lassign [restore_stored_wires $stored $changed] restored cleared
  puts "antenna: stored wires back on $restored nets, $cleared nets with other pins cleared"
  set start [clock seconds]
  detailed_route -droute_end_iter 30 -output_drc $::report_dir/5_5_antenna_drc.rpt -verbose 1
  puts "antenna: detailed route took [expr {[clock seconds] - $start}] s"
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
  return $changed
}

# rounds: a check, then mends while it reports items
set stored $flow_dir/5_close.odb
set best 0
set best_count -1
set counts {}
for {set round 0} {1} {incr round} {
  set items [strict_items $round]
  lappend counts [llength $items]
  write_db $work/round_$round.odb
  if {$best_count < 0 || [llength $items] < $best_count} {
    set best $round
    set best_count [llength $items]
  }
  if {[llength $items] == 0 || $round == $rounds} {
    break
  }
  set buckets [cell_buckets]
  set pins {}
  foreach item $items {
    set iterm [gate_pin $buckets {*}$item]
    dict set pins $iterm 1
    puts "antenna: round $round: the gate at $item um belongs to [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  mend [dict keys $pins] $stored
  set stored $work/round_[expr {$round + 1}].odb
}
puts "antenna: gates reported by round: $counts; $diodes diodes added"
if {$best_count > 0} {
  puts "antenna: WARNING: round $best, the best, leaves $best_count gates over the rule, which the check at sign-off reports"
}
puts "antenna: the database of round $best is written"
file copy -force $work/round_$best.odb $flow_dir/5_antenna.odb
