source [file join [file dirname [info script]] .. flow scripts common.tcl]

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kinds and groups
# a group's cells share the name up to their role, as in spare_column_3_5_mux
set labels {
  flop flip-flop nand2 nand2 mux2 mux2 inverter inverter buffer buffer delay "delay cell"
  antenna "antenna diode" tie_low "tie-low cell" tie_high "tie-high cell"
}
proc kind_of {inst} {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_sdfrbpq_* {return flop}
    sg13g2_nand2_* {return nand2}
    sg13g2_mux2_* {return mux2}
    sg13g2_inv_* {return inverter}
    sg13g2_buf_* {return buffer}
    sg13g2_dlygate4sd3_1 {return delay}
    sg13g2_antennanp {return antenna}
    sg13g2_tielo {return tie_low}
    sg13g2_tiehi {return tie_high}
  }
  return ""
}

proc group_of {inst} {
  if {![regexp {^(spare_[a-z]+(?:_[0-9]+)+)_[a-z]} [$inst getName] -> group]} {
    return ""
  }
  return $group
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# use of a spare
# an unused spare has every input on a tie cell of its own group and no load
# on its outputs; a used one drives a load, or for an antenna diode sits on a
# design net. A spare with an input on no driver is floating, and one that an
# edit put on design nets without a load drives nothing; both are faults.
# The answer is the state and the connections that decided it
proc spare_use {inst} {
  set group [group_of $inst]
  set kind [kind_of $inst]
  set design {}
  set floating {}
  set loads 0
  foreach pin [$inst getITerms] {
    set term [$pin getMTerm]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {[$term getIoType] eq "OUTPUT"} {
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {$other ne $pin && ($kind ne "tie_low" || [group_of [$other getInst]] ne $group)} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
      continue
    }
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        lappend floating [$term getName]
      } else {
        lappend design "[$term getName] on [$net getName]"
      }
    } elseif {[group_of [$driver getInst]] ne $group || [kind_of [$driver getInst]] ne "tie_low"} {
      lappend design "[$term getName] on [$net getName]"
    }
  }
  if {[llength $floating] > 0} {
    return [list floating "[join $floating {, }] on no driver"]
  }
  if {$loads > 0} {
    return [list used [join [concat $design [list "load of $loads pin[expr {$loads == 1 ? {} : {s}}]"]] {, }]]
  }
  if {[llength $design] == 0} {
    return [list unused {}]
  }
  if {$kind eq "antenna"} {
    return [list used [join $design {, }]]
  }
  return [list unconnected [join $design {, }]]
}

# regions
# the control column lies west of the first slot; each slot's logic column
# lies north of the band top, between its macro columns, and its band south of it
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_name} {
    lappend banks [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 16} {
  error "spare_cells: found [llength $banks] macros, expected 16"
}
set band_top [expr {double([[lindex $banks 0] yMin]) / $dbu}]
set back_gap [expr {[[lindex $banks 2] xMin] - [[lindex $banks 1] xMax]}]
set slot_x0 [expr {([[lindex $banks 0] xMin] - $back_gap / 2.0) / $dbu}]
set slot_pitch [expr {double([[lindex $banks 2] xMin] - [[lindex $banks 0] xMin]) / $dbu}]
set regions [list "control column"]
for {set slot 0} {$slot < 8} {incr slot} {
  lappend regions "slot $slot column" "band under slot $slot"
}
proc region_of {inst} {
  lassign [centre $inst] x y
  if {$x < $::slot_x0} {
    return "control column"
  }
  set slot [expr {min(7, int(($x - $::slot_x0) / $::slot_pitch))}]
  return [expr {$y >= $::band_top ? "slot $slot column" : "band under slot $slot"}]
}

# unused spares of one kind in one region, for the test cases
proc unused_spares {kind region} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [kind_of $inst] eq $kind && [region_of $inst] eq $region &&
        [lindex [spare_use $inst] 0] eq "unused"} {
      lappend found $inst
    }
  }
  return $found
}

# test case edit
if {[info exists ::env(SPARE_EDIT)] && $::env(SPARE_EDIT) ne ""} {
  source $::env(SPARE_EDIT)
}

# limits
# count, mix and reach are judged over unused spares. Reach is the straight
# line between cell centres from every register to the nearest spare of each
# kind; a register whose only spares of a kind within the limit are used is
# reported, and one with no spare of that kind placed within the limit fails
set share_limit_pct 1.0
set distance_limit_um 100.0
set fanout_limit 8
set reach_kinds {flop nand2 mux2 inverter buffer delay}
set group_kinds {flop nand2 mux2 inverter buffer delay antenna tie_low tie_high}

set failures {}
proc miss {message} {
  lappend ::failures $message
  puts "spare_cells: $message"
}

# spares and the design's logic cells
# the logic cells are those with an output pin less buffers, delay cells and
# tie cells, so that their count stays that of the synthesized netlist while
# the tree and the repairs add buffers; fill and antenna diodes have no output
set spares {}
set design_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
    continue
  }
  if {[$master isBlock] || [regexp {^sg13g2_(buf|dly|tie)} [$master getName]]} {
    continue
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getIoType] eq "OUTPUT"} {
      incr design_cells
      break
    }
  }
}
if {[llength $spares] == 0} {
  puts "spare_cells: FAIL, no spare cell found"
  exit 1
}
if {$design_cells == 0} {
  error "spare_cells: no design cell found"
}

# use, placement, supplies and dont_touch
# every spare keeps its name when an ECO uses it, so the connections tell
# a used spare from an unused one
array set state {}
set used 0
set groups [dict create]
foreach inst $spares {
  set name [$inst getName]
  set kind [kind_of $inst]
  set group [group_of $inst]
  if {$kind eq "" || $group eq ""} {
    miss "$name is a [[$inst getMaster] getName], which is no kind of spare"
    continue
  }
  dict lappend groups $group $kind
  lassign [spare_use $inst] state($name) detail
  switch $state($name) {
    floating {
      miss "$name is floating, $detail"
    }
    unconnected {
      miss "$name has $detail but drives nothing"
    }
    used {
      puts "spare_cells: used $name ([[$inst getMaster] getName]), $detail"
      incr used
    }
  }
  if {![$inst isPlaced]} {
    miss "$name is not placed"
  }
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      miss "$name/[[$pin getMTerm] getName] is not connected to a supply"
    }
  }
  if {$state($name) eq "unused" && $kind ne "flop" && ![$inst isDoNotTouch]} {
    miss "$name is not dont_touch, so a repair may remove or resize it"
  }
  if {$kind eq "tie_low"} {
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $fanout_limit} {
      miss "$name drives [expr {[llength [$net getITerms]] - 1}] pins, over the fanout limit of $fanout_limit"
    }
  }
}
puts "spare_cells: $used of [llength $spares] spare cells used"

# groups
set incomplete 0
dict for {group kinds} $groups {
  set missing {}
  foreach kind $group_kinds {
    if {$kind ni $kinds} {
      lappend missing [dict get $labels $kind]
    }
  }
  if {[llength $missing] > 0} {
    miss "$group holds no [join $missing {, }]"
    incr incomplete
  }
}
puts "spare_cells: [dict size $groups] groups, $incomplete without a kind"

# count and mix over unused spares, area over all
array set count {}
array set area {}
array set held {}
array set present {}
foreach region $regions {
  set area($region) 0.0
}
set spare_area 0.0
foreach inst $spares {
  set kind [kind_of $inst]
  if {$kind eq ""} {
    continue
  }
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set region [region_of $inst]
  set area($region) [expr {$area($region) + $cell_area}]
  set spare_area [expr {$spare_area + $cell_area}]
  dict incr present($region) $kind
  if {$state([$inst getName]) ne "unused"} {
    continue
  }
  dict incr count($kind) [$master getName]
  dict incr held($region) $kind
}
puts [format "%-14s %7s  %s" kind unused masters]
set logic_spares 0
foreach kind $group_kinds {
  if {![info exists count($kind)]} {
    set count($kind) {}
  }
  set total [tcl::mathop::+ 0 {*}[dict values $count($kind)]]
  if {$kind in $reach_kinds} {
    incr logic_spares $total
  }
  puts [format "%-14s %7d  %s" [dict get $labels $kind] $total [join [lsort -stride 2 $count($kind)]]]
}
set share [expr {100.0 * $logic_spares / $design_cells}]
puts [format "spare_cells: %d unused spare cells, %.2f%% of the design's %d logic cells (tie cells and antenna diodes aside); all spares %.0f um2" \
  $logic_spares $share $design_cells $spare_area]
if {$share < $share_limit_pct} {
  miss [format "%d unused spare cells are %.2f%% of the design's %d logic cells, under %.1f%%" $logic_spares $share $design_cells $share_limit_pct]
}

puts [format "%-20s %10s %10s  %s" region flip-flops "area um2" "kinds without an unused spare"]
foreach region $regions {
  set found {}
  if {[info exists held($region)]} {
    set found $held($region)
  }
  set missing {}
  set used_up {}
  foreach kind $group_kinds {
    if {[dict exists $found $kind]} {
      continue
    }
    if {[info exists present($region)] && [dict exists $present($region) $kind]} {
      lappend used_up [dict get $labels $kind]
    } else {
      lappend missing [dict get $labels $kind]
    }
  }
  set flops [expr {[dict exists $found flop] ? [dict get $found flop] : 0}]
  puts [format "%-20s %10d %10.0f  %s" $region $flops $area($region) [join [concat $missing $used_up] {, }]]
  # an ECO uses spares up, which is reported as for the reach below; a kind
  # that no group of the region holds at all is a miss
  if {[llength $used_up] > 0} {
    puts "spare_cells: $region holds no unused [join $used_up {, }] only because an ECO used them (reported, not failed)"
  }
  if {[llength $missing] > 0} {
    miss "$region holds no unused [join $missing {, }]"
  }
}

# reach
# spares are binned on the distance limit, so that a spare within the limit
# lies in the register's bin or a neighbour; beyond it every spare is searched
proc bin_key {x y} {
  return "[expr {int(floor($x / $::distance_limit_um))}],[expr {int(floor($y / $::distance_limit_um))}]"
}
proc nearest {pool x y} {
  lassign $pool bins entries
  lassign [split [bin_key $x $y] ,] column row
  set best {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach entry [dict get $bins $key] {
        set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [lindex $entry 2]]
        }
      }
    }
  }
  if {$best ne "" && [lindex $best 0] <= $::distance_limit_um} {
    return $best
  }
  foreach entry $entries {
    set distance [expr {hypot([lindex $entry 0] - $x, [lindex $entry 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $entry 2]]
    }
  }
  return $best
}

foreach kind $reach_kinds {
  foreach pool {unused placed} {
    set entries($kind,$pool) {}
  }
}
foreach inst $spares {
  set kind [kind_of $inst]
  if {$kind ni $reach_kinds || ![$inst isPlaced]} {
    continue
  }
  set entry [list {*}[centre $inst] [$inst getName]]
  lappend entries($kind,placed) $entry
  if {$state([$inst getName]) eq "unused"} {
    lappend entries($kind,unused) $entry
  }
}
foreach key [array names entries] {
  set bins [dict create]
  foreach entry $entries($key) {
    dict lappend bins [bin_key {*}[lrange $entry 0 1]] $entry
  }
  set pools($key) [list $bins $entries($key)]
}

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isBlock] &&
      !([string match spare_* [$inst getName]] && [info exists state([$inst getName])] && $state([$inst getName]) eq "unused")} {
    lappend registers [list {*}[centre $inst] [$inst getName]]
  }
}
if {[llength $registers] == 0} {
  error "spare_cells: no register found"
}

puts [format "%-12s %7s %9s  %-40s %-32s %6s %6s" kind unused "worst um" register "nearest unused spare" lost beyond]
foreach kind $reach_kinds {
  set label [dict get $labels $kind]
  if {[llength $entries($kind,placed)] == 0} {
    miss "no spare $label is placed, so no register has one within $distance_limit_um um"
    continue
  }
  set worst {-1}
  set lost 0
  set beyond 0
  set farthest {-1}
  foreach register $registers {
    lassign $register x y name
    set nearest_unused {}
    if {[llength $entries($kind,unused)] > 0} {
      set nearest_unused [nearest $pools($kind,unused) $x $y]
    }
    if {$nearest_unused ne "" && [lindex $nearest_unused 0] > [lindex $worst 0]} {
      set worst [list {*}$nearest_unused $name]
    }
    if {$nearest_unused ne "" && [lindex $nearest_unused 0] <= $distance_limit_um} {
      continue
    }
    set nearest_placed [nearest $pools($kind,placed) $x $y]
    if {[lindex $nearest_placed 0] <= $distance_limit_um} {
      incr lost
      continue
    }
    incr beyond
    if {[lindex $nearest_placed 0] > [lindex $farthest 0]} {
      set farthest [list {*}$nearest_placed $name]
    }
  }
  lassign $worst distance spare register
  puts [format "%-12s %7d %9.1f  %-40s %-32s %6d %6d" $label [llength $entries($kind,unused)] $distance \
    $register $spare $lost $beyond]
  if {$lost > 0} {
    puts [format "spare_cells: %d registers lie over %.0f um from an unused spare %s only because the spare within that distance is used (reported, not failed)" \
      $lost $distance_limit_um $label]
  }
  if {$beyond > 0} {
    lassign $farthest distance spare register
    miss [format "%d registers lie over %.0f um from every spare %s, the farthest %s at %.1f um from %s" \
      $beyond $distance_limit_um $label $register $distance $spare]
  }
}
puts "spare_cells: [llength $registers] registers measured"

if {[llength $failures] > 0} {
  puts "spare_cells: FAIL, [llength $failures] rule(s) missed"
  exit 1
}
puts "spare_cells: PASS"
