source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stored_wires.tcl]

# the frozen release database, and the ECO's own folder
set release_db $::env(RELEASE_DB)
set eco_dir $flow_dir
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $release_db
set ::clock_tree_built 1
read_constraints $flow_sdc
set_routing_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# the database escapes the brackets of bus bits in instance and net names
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the release's own extraction, for the clock arrivals that the stage reads
set release_dir [file dirname $release_db]
foreach corner {slow fast} {
  read_spef -corner $corner $release_dir/6_final_$corner.spef
}
# names
proc instance {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}
proc pin {name} {
  set split [string last / $name]
  set iterm [[instance [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name"
  }
  return $iterm
}
proc pin_net {name} {
  set net [[pin $name] getNet]
  if {$net eq "NULL"} {
    error "eco: pin $name has no net"
  }
  return $net
}
proc net {name} {
  set net [$::block findNet [escaped $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# spare cells
# a spare is taken by role from the groups nearest the point that the logic
# needs it at; a buffer is the largest size among those within 100 um of the
# nearest free one, so that a long net gets a strong driver without a detour,
# or within 250 um for the lines of OUTPUT_DISABLE, whose stretches are 500 um
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_.*_\d+)_(flop|nand|mux|inverter|buffer|delay|antenna)$} [$inst getName] -> group role]} {
    dict lappend spares $role [list $inst $group {*}[centre $inst]]
  }
}
set used {}
set changed_nets {}
proc touch {net} {
  dict set ::changed_nets [$net getName] 1
}
proc take_spare {role x y {reach 100}} {
  set best {}
  foreach entry [dict get $::spares $role] {
    lassign $entry inst group sx sy
    if {[dict exists $::used [$inst getName]]} {
      continue
    }
    lappend best [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
  }
  if {$best eq {}} {
    error "eco: no $role spare left"
  }
  set best [lsort -real -index 0 $best]
  if {$role eq "buffer"} {
    set reach [expr {[lindex $best 0 0] + $reach}]
    set near [lmap entry $best {expr {[lindex $entry 0] <= $reach ? $entry : [continue]}}]
    set best [lsort -decreasing -integer -command {apply {{a b} {
      expr {[regexp -inline {\d+$} [[[lindex $a 1] getMaster] getName]] - [regexp -inline {\d+$} [[[lindex $b 1] getMaster] getName]]}
    }}} $near]
  }
  set inst [lindex $best 0 1]
  dict set ::used [$inst getName] $role
  $inst setDoNotTouch 0
  return $inst
}

# a net already at the fanout limit of 8 is taken through the nearest buffer
# that it drives, whose output has room
proc loads {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}
proc tap {net iterm} {
  if {[loads $net] < 8} {
    return $net
  }
  lassign [centre [$iterm getInst]] x y
  set best {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {[loads $output] < 8} {
      lassign [centre $inst] bx by
      lappend best [list [expr {abs($bx - $x) + abs($by - $y)}] $output]
    }
  }
  if {$best eq {}} {
    error "eco: [$net getName] is at the fanout limit and drives no buffer with room"
  }
  set output [lindex [lsort -real -index 0 $best] 0 1]
  puts "eco: [$net getName] is at the fanout limit, [$output getName] taken for [[$iterm getInst] getName]"
  return $output
}

# a spare's input moves from its tie net to a design net, or stays on the tie
# for a 0. No 1 is taken from a tie-high cell, since sign-off's count of added
# cells takes a tie-high cell that gains its first net for a new one
proc attach {iterm value} {
  if {$value eq "0"} {
    return
  }
  set value [tap $value $iterm]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $value
  touch $value
}

# one gate on a spare: its inputs, and a new net on its output
set gate_places {}
proc gate {role name x y inputs {reach 100}} {
  return [gate_on [take_spare $role $x $y $reach] $name $inputs]
}
proc gate_on {inst name inputs} {
  set role [dict get $::used [$inst getName]]
  foreach {pin value} $inputs {
    attach [$inst findITerm $pin] $value
  }
  set output [$inst findITerm [expr {$role in {nand inverter} ? "Y" : "X"}]]
  set net [odb::dbNet_create $::block eco_$name]
  $output connect $net
  touch $net
  dict set ::gate_places $name [centre $inst]
  puts [format "eco: %-24s %-9s %-28s %s" $name $role [$inst getName] [[$inst getMaster] getName]]
  return $net
}

# pins spread over a stretch take a net in two halves, each from a buffer
# beside the source net's driver, so that the source net stays short and no
# net reaches the fanout limit of 8, where no diode could join it
proc drive_in_halves {name source pins} {
  lassign [centre [[$source getFirstOutput] getInst]] source_x source_y
  set xs [lmap pin $pins {lindex [centre [$pin getInst]] 0}]
  set ys [lmap pin $pins {lindex [centre [$pin getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [lindex [centre [$pin getInst]] $axis]}]]
  set middle [expr {([llength $sorted] + 1) / 2}]
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] side {0 1} {
    if {$half eq {}} {
      continue
    }
    set net [gate buffer ${name}_$side $source_x $source_y [list A $source]]
    foreach entry $half {
      attach [lindex $entry 0] $net
    }
  }
}

# an existing pin moves to a new net
proc move {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# the incremental global route follows the edits below, so that only the
# changed nets get new guides
set routed_shapes [wire_prints]
set_global_routing_rules
global_route -start_incremental

# register file
# OUTPUT_DISABLE's bits are spare flip-flops near the register file. The
# decodes reuse nets of the release netlist whose functions a search by
# simulation found and the equivalence check proves: _106040_ is
# write_address[11:5] == 0 with the write strobe, _106018_ and _106023_ are
# write_address[11:7] and [6:5] == 0, _106035_ is the inverse of a mapped
# write address, _106025_ a core-side one (above 0x004), _113900_ is
# read_address[11:5] == 0 and _113904_ is read_address[11:2] == 0
set write_accept [pin_net {u_csr.state[3]$_DFF_PN0_/Q}]
set read_accept [pin_net {u_csr.state[1]$_DFF_PN0_/Q}]
lassign [centre [instance {u_csr.state[1]$_DFF_PN0_}]] csr_x csr_y

set flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [take_spare flop $csr_x $csr_y]
  lappend flops $flop
  set output [odb::dbNet_create $block eco_output_disable_$bit]
  [$flop findITerm Q] connect $output
  touch $output
  puts "eco: output_disable\[$bit\] on [$flop getName]"
}

# spares that must stand beside a given cell are taken before the rest: the
# write decode's two muxes and the read decode's two buffers beside the
# single-drive gates whose nets they take over, the read data's scan-enable
# mux beside the eight registers of bits 7:0, and CONFIG bit 16's mux beside
# its register, whose next state has the least slack of those that keep a mux
# at the data pin
set reserved {}
foreach {name decode} {not_mapped _106035_ core_side _106025_} {
  dict set reserved write_$name [take_spare mux {*}[centre [[[net $decode] getFirstOutput] getInst]]]
}
set read_west {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend read_west [instance "u_csr.axil_rdata\[$bit\]\$_DFFE_PN0P_"]
}
set xs [lmap inst $read_west {lindex [centre $inst] 0}]
set ys [lmap inst $read_west {lindex [centre $inst] 1}]
set read_west_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set read_west_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
dict set reserved read_scan_enable [take_spare mux $read_west_x $read_west_y]
dict set reserved read_data_16 [take_spare mux {*}[centre [instance {u_csr.axil_rdata[16]$_DFFE_PN0P_}]]]
foreach {name decode} {read_high _113900_ read_zero _113904_} {
  dict set reserved $name [take_spare buffer {*}[centre [[[net $decode] getFirstOutput] getInst]]]
}

# the buffers that take each tdest pin to the muxes, the nearest free one of
# any size to the pin
for {set input 0} {$input < 8} {incr input} {
  foreach bit {0 1 2} {
    set box [[lindex [[$block findBTerm "in${input}_tdest\[$bit\]"] getBPins] 0] getBBox]
    dict set reserved input_${input}_tdest_$bit [take_spare buffer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] 0]
  }
}

# the clock buffers that may delay each input's beat_enable register, the
# four nearest within 200 um of any size; those that stay unused go back to
# the spares
for {set input 0} {$input < 8} {incr input} {
  lassign [centre [instance "g_input\[$input\].u_ingress.beat_enable\$_DFF_PN0_"]] x y
  set best {}
  foreach entry [dict get $spares buffer] {
    lassign $entry inst group sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![dict exists $used [$inst getName]] && $distance < 200} {
      lappend best [list $distance $inst]
    }
  }
  set candidates {}
  foreach entry [lrange [lsort -real -index 0 $best] 0 3] {
    set inst [lindex $entry 1]
    dict set used [$inst getName] buffer
    $inst setDoNotTouch 0
    lappend candidates $inst
  }
  dict set reserved input_${input}_clock $candidates
}

# the clock arrival at a register as the own port-register check takes it:
# midway between the early and the late rising arrival at the slow corner
proc clock_arrival {name} {
  utl::redirectStringBegin
  report_arrival -scene slow -digits 5 [sta::find_pin "$name/CLK"]
  set report [utl::redirectStringEnd]
  foreach line [split $report "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) } $line -> clock early late]} {
      return [list $clock [expr {($early + $late) / 2}]]
    }
  }
  error "eco: no rising clock arrival at $name"
}
proc mid_arrival {name} {
  return [lindex [clock_arrival $name] 1]
}

# inputs
# each input selects its output's bit by its tdest bits and clears the enable
# that its input register takes for a first beat; the ready decision keeps the
# port enable alone, as the specification gives it

# the pin's net must come from the input's enable bit through buffers, delay
# cells and inverters
proc enable_parity {net input} {
  set parity 0
  for {set step 0} {$step < 8} {incr step} {
    if {[$net getName] eq "g_input\\\[$input\\\].u_ingress.port_enable"} {
      return $parity
    }
    set driver [$net getFirstOutput]
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "eco: [$net getName] does not carry the enable of input $input"
}

# the muxes of an input stand on the way from its tdest pins to its
# beat_enable register, the last one beside the register. Each tdest bit
# reaches them from a spare buffer of its own beside the pin, beside the
# pin's delay cell, since the delay cell and the port's input buffer after it
# take 1 ns that the path into beat_enable does not have
proc select_input {input bus} {
  set enable [pin "g_input\[$input\].u_ingress.beat_enable\$_DFF_PN0_/D"]
  if {[enable_parity [$enable getNet] $input] != 0} {
    error "eco: beat_enable of input $input sees an inverted enable"
  }
  set register [$enable getInst]
  lassign [centre $register] enable_x enable_y
  set dest {}
  foreach bit {0 1 2} {
    set net [[$::block findBTerm "in${input}_tdest\[$bit\]"] getNet]
    set cells [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $cells] != 1 || ![regexp {^sg13g2_dlygate} [[[lindex $cells 0] getMaster] getName]]} {
      error "eco: in${input}_tdest\[$bit\] does not reach a single delay cell"
    }
    lappend dest [gate_on [dict get $::reserved input_${input}_tdest_$bit] input_${input}_tdest_$bit [list A $net]]
  }
  set pin_box [[lindex [[$::block findBTerm "in${input}_tdest\[1\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::dbu}]
  set places {}
  foreach name {accepts disabled low high pair_0 pair_1 pair_2 pair_3} share {0 0.15 0.3 0.3 0.45 0.45 0.45 0.45} {
    dict set places $name [take_spare mux [expr {$enable_x + $share * ($pin_x - $enable_x)}] \
      [expr {$enable_y + $share * ($pin_y - $enable_y)}]]
  }
  set leaves {}
  for {set pair 0} {$pair < 4} {incr pair} {
    lappend leaves [gate_on [dict get $places pair_$pair] input_${input}_pair_$pair [list \
      A0 [dict get $bus [expr {2 * $pair}]] A1 [dict get $bus [expr {2 * $pair + 1}]] S [lindex $dest 0]]]
  }
  set low [gate_on [dict get $places low] input_${input}_low [list A0 [lindex $leaves 0] A1 [lindex $leaves 1] S [lindex $dest 1]]]
  set high [gate_on [dict get $places high] input_${input}_high [list A0 [lindex $leaves 2] A1 [lindex $leaves 3] S [lindex $dest 1]]]
  set disabled [gate_on [dict get $places disabled] input_${input}_disabled [list A0 $low A1 $high S [lindex $dest 2]]]
  move $enable [gate_on [dict get $places accepts] input_${input}_accepts [list A0 [$enable getNet] A1 0 S $disabled]]

  # beat_enable now follows the tdest pins, which makes it a port register,
  # and its clock must arrive where the port registers' spread stays within
  # 150 ps: no earlier than the latest less 150 ps and no later than the
  # earliest plus 150 ps, 15 ps inside each. One that arrives before that
  # takes a spare buffer ahead of its clock pin, on its own leaf, which keeps
  # the leaf's sink count. Each candidate is tried in turn and taken out
  # again. A later clock shortens the paths that start at the register, so
  # the one nearest the window's middle is kept where those paths keep
  # 0.2 ns, and else the one that leaves them the most. Arrivals and slack
  # are read with the release's extraction and, on the buffer's new net,
  # 0.25 fF for each um between the buffer and the register, as routed wires
  # of Metal2 and Metal3 read at the slow corner
  set name [$register getName]
  set low [expr {[lindex $::port_window 1] - 0.150 + 0.015}]
  set high [expr {[lindex $::port_window 0] + 0.150 - 0.015}]
  set middle [expr {($low + $high) / 2}]
  set arrival [mid_arrival $name]
  set arrivals [format %.3f $arrival]
  set clock_pin [$register findITerm CLK]
  set clock_sta [sta::find_pin "$name/CLK"]
  set leaf [$clock_pin getNet]
  set chosen {}
  if {$arrival < $low} {
    set delayed [odb::dbNet_create $::block eco_input_${input}_clock]
    $delayed setSigType CLOCK
    move $clock_pin $delayed
    set tried {}
    foreach buffer [dict get $::reserved input_${input}_clock] {
      set input_pin [$buffer findITerm A]
      set output_pin [$buffer findITerm X]
      set tie [$input_pin getNet]
      $output_pin connect $delayed
      $input_pin disconnect
      $input_pin connect $leaf
      lassign [centre $buffer] buffer_x buffer_y
      set_load [expr {0.25e-3 * (abs($buffer_x - $enable_x) + abs($buffer_y - $enable_y))}] [get_nets [$delayed getName]]
      set trial_arrival [mid_arrival $name]
      set onward [get_property [lindex [find_timing_paths -from $clock_sta -path_delay max] 0] slack]
      $input_pin disconnect
      if {$tie ne "NULL"} {
        $input_pin connect $tie
      }
      $output_pin disconnect
      lappend arrivals [format "%.3f (%s, onward %.3f)" $trial_arrival [[$buffer getMaster] getName] $onward]
      if {$trial_arrival >= $low && $trial_arrival <= $high} {
        set cost [expr {$onward >= 0.2 ? abs($trial_arrival - $middle) : 10 - $onward}]
        lappend tried [list $cost $buffer $trial_arrival]
      }
    }
    set_load 0 [get_nets [$delayed getName]]
    if {$tried eq {}} {
      error "eco: input $input's beat_enable clock stays outside the port registers' window: [join $arrivals {, }]"
    }
    lassign [lindex [lsort -real -index 0 $tried] 0] cost chosen arrival
    [$chosen findITerm X] connect $delayed
    attach [$chosen findITerm A] $leaf
    dict set ::gate_places input_${input}_clock [centre $chosen]
  }
  foreach buffer [dict get $::reserved input_${input}_clock] {
    if {$buffer ne $chosen} {
      dict unset ::used [$buffer getName]
      $buffer setDoNotTouch 1
    }
  }
  puts [format "eco: input %d's beat_enable clock arrives at %s ns, tried %s, took %s, against %.3f to %.3f ns" \
    $input [format %.3f $arrival] [join $arrivals ", "] [expr {$chosen eq {} ? "none" : [$chosen getName]}] $low $high]
  if {$arrival < $low || $arrival > $high} {
    error "eco: input $input's beat_enable clock stays outside the port registers' window"
  }

  # where the paths from the register keep under 0.2 ns, the buffer or
  # single-drive gate on the worst of them that drives the longest wire, over
  # 300 um, hands that wire to a spare buffer beside it
  set worst [lindex [find_timing_paths -from $clock_sta -path_delay max] 0]
  set onward [get_property $worst slack]
  if {$onward < 0.2} {
    set best {}
    foreach point [get_property $worst points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {![regexp {^sg13g2_(buf_[12]|nand2_1|o21ai_1|nor2_1|inv_1)$} [[$driver getMaster] getName]]} {
        continue
      }
      lassign [centre $driver] dx dy
      set reach 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lassign [centre [$load getInst]] lx ly
          set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
        }
      }
      if {$reach > 300} {
        lappend best [list $reach $iterm]
      }
    }
    if {$best ne {}} {
      lassign [lindex [lsort -real -decreasing -index 0 $best] 0] reach iterm
      set net [$iterm getNet]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      set relief [gate buffer input_${input}_onward {*}[centre [$iterm getInst]] {}]
      foreach load $loads {
        move $load $relief
      }
      attach [[[$relief getFirstOutput] getInst] findITerm A] $net
      puts [format "eco: paths from input %d's beat_enable keep %.3f ns; %s's %.0f um wire now hangs on a spare buffer" \
        $input $onward [[$iterm getInst] getName] $reach]
    } else {
      puts [format "eco: paths from input %d's beat_enable keep %.3f ns, with no wire over 300 um on a weak driver" $input $onward]
    }
  }
}

# core copies
# the inputs take the bits from a copy in the clk domain, one for inputs 0 to 3
# and one for inputs 4 to 7, each near the middle of its inputs; the register
# file's bits reach the copies along one line of buffers
# clock leaves
# a leaf is a net from a tree buffer to flip-flop clock pins alone; its
# arrival is that of its first sink on the release's extraction
proc leaf_nets {pattern avoid} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match $pattern [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [dict exists $avoid [[$iterm getInst] getName]]} {
        set leaf 0
      }
      lappend sinks $iterm
    }
    if {$leaf && $sinks ne {}} {
      set first [lindex $sinks 0]
      set arrival [get_property [sta::find_pin "[[$first getInst] getName]/CLK"] arrival_max_rise]
      lappend leaves [list $net [llength $sinks] {*}[centre [$driver getInst]] $arrival 0]
    }
  }
  return $leaves
}

# the leaf within reach of a point whose arrival is nearest the target
proc pick_leaf {leaves_name x y target reach} {
  upvar $leaves_name leaves
  set best {}
  foreach entry $leaves {
    lassign $entry net sinks lx ly arrival added
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$sinks < 8 && $added < 2 && $distance < $reach} {
      lappend best [list [expr {abs($arrival - $target) + $distance / 1000.0}] $net $lx $ly]
    }
  }
  if {$best eq {}} {
    error "eco: no clock leaf within $reach um of $x $y"
  }
  return [lrange [lindex [lsort -real -index 0 $best] 0] 1 3]
}

# a flip-flop joins the given leaf, or else the leaf within reach whose
# arrival is nearest the target, or the nearest leaf with no target; a leaf
# takes at most two new sinks and stays within the fanout limit of 8
proc clock_from_leaf {flop leaves_name target reach {chosen {}}} {
  upvar $leaves_name leaves
  lassign [centre $flop] x y
  set best {}
  foreach entry $leaves {
    lassign $entry net sinks lx ly arrival added
    if {$chosen ne {}} {
      if {$net eq $chosen} {
        lappend best [list 0 $net $arrival]
      }
      continue
    }
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$sinks < 8 && $added < 2 && $distance < $reach} {
      set cost [expr {$target eq "" ? $distance : abs($arrival - $target) + $distance / 1000.0}]
      lappend best [list $cost $net $arrival]
    }
  }
  if {$best eq {}} {
    error "eco: no clock leaf within reach of [$flop getName]"
  }
  lassign [lindex [lsort -real -index 0 $best] 0] cost net arrival
  attach [$flop findITerm CLK] $net
  set leaves [lmap entry $leaves {
    expr {[lindex $entry 0] eq $net ? [lreplace $entry 1 1 [expr {[lindex $entry 1] + 1}] [lindex $entry 2] \
      [lindex $entry 3] [lindex $entry 4] [expr {[lindex $entry 5] + 1}]] : $entry}
  }]
  puts [format "eco: %s clocked from %s, arrival %.3f ns" [$flop getName] [$net getName] $arrival]
}

# leaves of the core copies
# registers with a port among their paths keep their leaves as they are; a
# copy's clock arrives about 0.8 ns before that of the input registers that it
# feeds, which shares the period between the paths into the copy from the
# register file and out of it to the far input
set avoid {}
foreach names [dict values [port_registers]] {
  foreach name $names {
    dict set avoid [escaped $name] 1
  }
}
set core_leaves [leaf_nets clknet_*clk_leaf_* $avoid]

# the port registers' window of clk arrivals on the release's extraction, as
# the own port-register check measures them
set arrivals {}
foreach name [dict keys $avoid] {
  set clock [[$block findInst $name] findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    lassign [clock_arrival $name] clock arrival
    if {$clock eq "clk"} {
      lappend arrivals $arrival
    }
  }
}
set arrivals [lsort -real $arrivals]
set port_window [list [lindex $arrivals 0] [lindex $arrivals end]]
puts [format "eco: clk port registers arrive from %.3f to %.3f ns, %d registers" {*}$port_window [llength $arrivals]]

# the core reset tree's nets: a buffer or inverter driving only reset pins of
# the inputs' and outputs' registers
set reset_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads 0
  set tree 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "RESET_B" || ![string match {g_[io]*put*} [[$iterm getInst] getName]]} {
      set tree 0
      break
    }
    incr loads
  }
  if {$tree && $loads > 0} {
    dict set reset_nets [$net getName] [list $loads {*}[centre [$driver getInst]]]
  }
}
puts "eco: [dict size $reset_nets] nets of the core reset tree"

# each bit's flip-flop drives one buffer beside it, which drives the line,
# the hold mux, the read data's scan input and the scan chain
set copies {}
set line {}
set starts {}
for {set bit 0} {$bit < 8} {incr bit} {
  lassign [centre [lindex $flops $bit]] x y
  set start [gate buffer output_disable_${bit}_start $x $y [list A [[[lindex $flops $bit] findITerm Q] getNet]]]
  dict set starts $bit $start
  dict set line $bit [list $start $x]
}
foreach {copy inputs} {west {0 1 2 3} east {4 5 6 7}} {
  set xs [lmap input $inputs {lindex [centre [instance "g_input\[$input\].u_ingress.beat_enable\$_DFF_PN0_"]] 0}]
  set copy_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set anchor [instance "g_input\[[lindex $inputs 1]\].u_ingress.beat_enable\$_DFF_PN0_"]
  set copy_y [lindex [centre $anchor] 1]
  set target [expr {[get_property [sta::find_pin "[$anchor getName]/CLK"] arrival_max_rise] - 0.8}]
  set flops_here {}
  for {set bit 0} {$bit < 8} {incr bit} {
    # the leaf comes first, since the trees near the middle have few free
    # places, and the flip-flop is the spare nearest its buffer
    lassign [pick_leaf core_leaves $copy_x $copy_y $target 600] leaf leaf_x leaf_y
    set flop [take_spare flop $leaf_x $leaf_y]
    lassign [centre $flop] flop_x flop_y
    clock_from_leaf $flop core_leaves $target 250 $leaf

    # a buffer about every 500 um on the way
    lassign [dict get $line $bit] net x
    while {abs($flop_x - $x) > 700} {
      set x [expr {$x + ($flop_x > $x ? 500 : -500)}]
      set net [gate buffer output_disable_${bit}_line_[expr {int($x)}] $x $flop_y [list A $net] 250]
    }
    lappend flops_here $flop
    attach [$flop findITerm D] $net
    set output [odb::dbNet_create $block eco_output_disable_${copy}_$bit]
    [$flop findITerm Q] connect $output
    touch $output
    dict set copies $copy $bit $output
    puts "eco: output_disable_core\[$bit\] ($copy) on [$flop getName]"
    if {$copy eq "west"} {
      dict set line $bit [list [gate buffer output_disable_${bit}_onward $flop_x $flop_y [list A $net] 250] $flop_x]
    }
  }

  # core reset and scan
  # each bit takes the nearest net of the core's reset tree that has room, so
  # that the reset's recovery time holds as at the input registers; scan enable
  # comes through two buffers from the middle input register's net, and the
  # bits join that register's chain just ahead of it
  set next [$anchor findITerm SCD]
  set previous [$next getNet]
  foreach flop $flops_here {
    lassign [centre $flop] x y
    set best {}
    foreach {name entry} $reset_nets {
      lassign $entry loads rx ry
      if {$loads < 8} {
        lappend best [list [expr {abs($rx - $x) + abs($ry - $y)}] $name]
      }
    }
    set name [lindex [lsort -real -index 0 $best] 0 1]
    dict set reset_nets $name [lreplace [dict get $reset_nets $name] 0 0 [expr {[lindex [dict get $reset_nets $name] 0] + 1}]]
    attach [$flop findITerm RESET_B] [$block findNet $name]
    puts "eco: [$flop getName] reset from $name"
    attach [$flop findITerm SCD] $previous
    set previous [[$flop findITerm Q] getNet]
  }
  move $next $previous
  drive_in_halves output_disable_${copy}_scan [[$anchor findITerm SCE] getNet] \
    [lmap flop $flops_here {$flop findITerm SCE}]

  # the copy feeds its inputs nearest first, in a branch each way from a
  # buffer halfway between each bit's flip-flop and the branch's first input,
  # with a buffer at each input that drives the next stretch
  set west_inputs [lsort -integer -decreasing [lsearch -all -inline -not [lmap input $inputs {
    expr {[lindex [centre [instance "g_input\[$input\].u_ingress.beat_enable\$_DFF_PN0_"]] 0] < $copy_x ? $input : -1}
  }] -1]]
  set east_inputs [lsort -integer [lsearch -all -inline -not [lmap input $inputs {
    expr {[lindex [centre [instance "g_input\[$input\].u_ingress.beat_enable\$_DFF_PN0_"]] 0] >= $copy_x ? $input : -1}
  }] -1]]
  foreach branch [list $west_inputs $east_inputs] side {west east} {
    set bus {}
    if {$branch eq {}} {
      continue
    }
    lassign [centre [instance "g_input\[[lindex $branch 0]\].u_ingress.beat_enable\$_DFF_PN0_"]] first_x first_y
    for {set bit 0} {$bit < 8} {incr bit} {
      set copy_q [dict get $copies $copy $bit]
      lassign [centre [[$copy_q getFirstOutput] getInst]] qx qy
      dict set bus $bit [gate buffer output_disable_${bit}_${copy}_$side [expr {($qx + $first_x) / 2.0}] \
        [expr {($qy + $first_y) / 2.0}] [list A $copy_q] 250]
    }
    foreach input $branch {
      select_input $input $bus
      if {$input ne [lindex $branch end]} {
        for {set bit 0} {$bit < 8} {incr bit} {
          lassign [dict get $gate_places input_${input}_pair_[expr {$bit / 2}]] px py
          dict set bus $bit [gate buffer output_disable_${bit}_input_$input $px $py [list A [dict get $bus $bit]] 250]
        }
      }
    }
  }
}

# read decode
# the read address's decode of index 5 stands beside the read address
# registers in the east part of the register file: read_address[11:5] == 0
# from the release (_113900_, over a buffer beside its single-drive gate),
# bit 4, and bits 3:2 == 1 from the registers. The decode goes west over a
# buffer, and each side takes the accepting state there
set address [lmap bit {2 3 4} {pin_net "u_csr.read_address\[$bit\]\$_DFF_P_/Q"}]
lassign [centre [instance {u_csr.read_address[3]$_DFF_P_}]] read_x read_y
set high [gate_on [dict get $reserved read_high] read_high [list A [net _113900_]]]
set zero [gate_on [dict get $reserved read_zero] read_zero [list A [net _113904_]]]
set pair [gate mux read_index_pair $read_x $read_y [list A0 [lindex $address 0] A1 0 S [lindex $address 1]]]
set four [gate mux read_index_four $read_x $read_y [list A0 0 A1 $pair S [lindex $address 2]]]
set index [gate mux read_index_five $read_x $read_y [list A0 0 A1 $four S $high]]
lassign [centre [instance {u_csr.axil_rresp[0]$_DFFE_PN0P_}]] east_x east_y
set read_five_east [gate mux read_five_east $east_x $east_y [list A0 0 A1 $index S $read_accept]]
set read_config [gate mux read_config $east_x $east_y [list A0 0 A1 $zero S $read_accept]]
set index_west [gate buffer read_index_west $read_x $read_y [list A $index]]
set read_five_west [gate mux read_five_west $read_west_x $read_west_y [list A0 0 A1 $index_west S $read_accept]]

# read data and responses
# a read of 0x014 used to answer DECERR with zero data, and CONFIG's bit 16
# used to read 0, so each changed register's next state is its old one unless
# the new decode selects it.
# Bits 7:0 take it through their scan input, which keeps their data paths as
# they are: their scan enable becomes scan_en or read_five, and each bit's
# scan input is OUTPUT_DISABLE's bit, whose flip-flop joins the lite_clk chain
# just ahead of the read data's register; in shift mode the chain is as
# before with the new bit in it. The mux takes the old scan enable as its
# select and its A1, so that in shift mode its output is 1 whatever the read
# decode holds, unknown states included
set scan_enable [[lindex $read_west 0] findITerm SCE]
set scan_net [$scan_enable getNet]
set read_enable [gate_on [dict get $reserved read_scan_enable] read_scan_enable [list A0 $read_five_west]]
foreach register $read_west {
  move [$register findITerm SCE] $read_enable
}
foreach pin {A1 S} {
  attach [[dict get $reserved read_scan_enable] findITerm $pin] $scan_net
}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [lindex $read_west $bit]
  set flop [lindex $flops $bit]
  set next [$register findITerm SCD]
  set previous [$next getNet]
  move $next [dict get $starts $bit]
  attach [$flop findITerm SCD] $previous
}

# CONFIG's bit 16 is its old next state or'ed with the CONFIG read, which
# needs no constant 1, and the responses take OKAY for index 5, on muxes at
# their data pins
set data [pin {u_csr.axil_rdata[16]$_DFFE_PN0P_/D}]
move $data [gate_on [dict get $reserved read_data_16] read_data_16 [list A0 [$data getNet] A1 $read_config S $read_config]]
for {set bit 0} {$bit < 2} {incr bit} {
  set data [pin "u_csr.axil_rresp\[$bit\]\$_DFFE_PN0P_/D"]
  move $data [gate mux axil_rresp_$bit {*}[centre [$data getInst]] [list A0 [$data getNet] S $read_five_east]]
}

# each bit holds unless written, through a mux whose select joins the write
# decode below; the mux takes the bit from its buffer, so that the flip-flop
# drives that buffer alone
set hold_muxes {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [lindex $flops $bit]
  lassign [centre $flop] x y
  set data [gate mux output_disable_next_$bit $x $y [list A0 [dict get $starts $bit] A1 \
    [pin_net "u_csr.write_data\[$bit\]\$_DFF_P_/Q"]]]
  attach [$flop findITerm D] $data
  lappend hold_muxes $data
}

# write decode: the write's index is 5, at the accepting edge
set address [lmap bit {2 3 4} {pin_net "u_csr.write_address\[$bit\]\$_DFF_P_/Q"}]
set pair [gate mux write_index_pair $csr_x $csr_y [list A0 0 A1 [lindex $address 0] S [lindex $address 2]]]
set index [gate mux write_index_five $csr_x $csr_y [list A0 $pair A1 0 S [lindex $address 1]]]
set accept [gate mux write_five_accept $csr_x $csr_y [list A0 0 A1 $index S $write_accept]]
set strobe [gate mux output_disable_write $csr_x $csr_y [list A0 0 A1 $accept S [net _106040_]]]

# the write's response follows from the release's decode of a mapped address
# (_106035_, its inverse) and of a core-side one (_106025_), which the response
# and the write enables share; 0x014 becomes mapped and leaves the core side
# there, so that every register that the decode reaches takes the new RTL's
# next state, whatever the state register holds
set high [gate mux address_five_high $csr_x $csr_y [list A0 0 A1 $index S [net _106018_]]]
set address_five [gate mux address_five $csr_x $csr_y [list A0 0 A1 $high S [net _106023_]]]
foreach {name decode} {not_mapped _106035_ core_side _106025_} {
  set pins [lmap iterm [[net $decode] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set output [gate_on [dict get $reserved write_$name] write_$name [list A0 [net $decode] A1 0 S $address_five]]
  foreach iterm $pins {
    move $iterm $output
  }
}

# the hold muxes take the write enable now that it exists, over a buffer for
# those south of the register file and one for those north of it
foreach side {south north} {
  set muxes [lmap data $hold_muxes {
    set mux [[$data getFirstOutput] getInst]
    expr {([lindex [centre $mux] 1] < $csr_y) == ($side eq "south") ? $mux : [continue]}
  }]
  if {$muxes eq {}} {
    continue
  }
  set ys [lmap mux $muxes {lindex [centre $mux] 1}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set enable [gate buffer output_disable_write_$side [lindex [centre [lindex $muxes 0]] 0] $y [list A $strobe]]
  foreach mux $muxes {
    attach [$mux findITerm S] $enable
  }
}

# clock, reset and scan enable of the new bits
# each bit takes the nearest lite_clk leaf that has fewer than eight sinks;
# reset and scan enable come through two buffers each from nets of the
# register file
set leaves [leaf_nets *lite_clk* {}]
foreach flop $flops {
  clock_from_leaf $flop leaves {} 450
}
drive_in_halves output_disable_reset [pin_net {u_csr.state[1]$_DFF_PN0_/RESET_B}] \
  [lmap flop $flops {$flop findITerm RESET_B}]
drive_in_halves output_disable_scan [pin_net {u_csr.state[1]$_DFF_PN0_/SCE}] \
  [lmap flop $flops {$flop findITerm SCE}]

puts "eco: [dict size $used] spares used, [dict size $changed_nets] nets changed"

# routing of the changed nets
# every other net keeps its wires and the fill stays where it is, so the change
# needs only the masks of the layers that these routes use
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set_routing_rules
estimate_parasitics -global_routing
utl::redirectFileBegin $report_dir/eco_global_route.txt
report_checks -path_delay max -through [get_nets eco_*] -group_path_count 10 -format end -digits 3
report_checks -path_delay max -through [get_nets eco_*] -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -through [get_nets eco_*] -group_path_count 10 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
for {set input 0} {$input < 8} {incr input} {
  report_checks -path_delay max -to [get_pins "g_input\[$input\].u_ingress.beat_enable\$_DFF_PN0_/D"] \
    -fields {fanout capacitance slew} -digits 3
  report_checks -path_delay max -from [get_pins "g_input\[$input\].u_ingress.beat_enable\$_DFF_PN0_/CLK"] \
    -format end -digits 3
}
utl::redirectFileEnd

# the port registers' clock window on the same estimates, with the inputs'
# beat_enable registers in it
set arrivals {}
foreach name [dict keys $avoid] {
  set clock [[$block findInst $name] findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![string match *lite_clk* [[$clock getNet] getName]]} {
    lappend arrivals [mid_arrival $name]
  }
}
set arrivals [lsort -real $arrivals]
set inputs {}
for {set input 0} {$input < 8} {incr input} {
  lappend inputs [format %.3f [mid_arrival [escaped "g_input\[$input\].u_ingress.beat_enable\$_DFF_PN0_"]]]
}
puts [format "eco: global route clk port registers from %.3f to %.3f ns, beat_enable of inputs 0 to 7 at %s" \
  [lindex $arrivals 0] [lindex $arrivals end] $inputs]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco: global route %s setup WNS %.3f hold WNS %.3f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "global_route"} {
  write_db $eco_dir/eco_global_route.odb
  exit
}
set start [clock seconds]
detailed_route -droute_end_iter 30 -output_drc $report_dir/eco_drc.rpt -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# antennas
# a long new route can break the antenna rule at a gate that it reaches; the
# nearest spare diode to that gate joins the net, which is routed again, in up
# to three rounds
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
for {set round 1} {$round <= 3} {incr round} {
  set violations [antenna_violations $report_dir/eco_antenna_$round.rpt]
  puts "eco: antenna round $round, [dict size $violations] gate pins over the limit"
  if {[dict size $violations] == 0} {
    break
  }
  set before [dict keys $changed_nets]
  set_global_routing_rules
  global_route -start_incremental
  dict for {name net_name} $violations {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco: no pin $name of the antenna report"
    }
    if {[loads [$iterm getNet]] >= 8} {
      puts "eco: [[$iterm getNet] getName] is at the fanout limit, so no diode joins it for $name"
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set diode [take_spare antenna $x $y]
    attach [$diode findITerm A] [$iterm getNet]
    puts "eco: [$diode getName] on [[$iterm getNet] getName] for $name"
  }
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$name ni $before || [lsearch -exact [dict values $violations] $name] >= 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set_routing_rules
  set start [clock seconds]
  detailed_route -droute_end_iter 30 -output_drc $report_dir/eco_drc.rpt -verbose 1
  puts "eco: antenna round $round, detailed route took [expr {[clock seconds] - $start}] s"
}

# wires kept
set kept 0
set moved {}
set routed_again 0
set after [wire_prints]
dict for {name shapes} $after {
  if {[dict exists $changed_nets $name]} {
    incr routed_again
  } elseif {[dict exists $routed_shapes $name] && [dict get $routed_shapes $name] eq $shapes} {
    incr kept
  } else {
    lappend moved $name
  }
}
puts "eco: $routed_again changed nets routed, $kept other wires kept, [llength $moved] other wires changed: [lrange $moved 0 19]"
set list [open $report_dir/eco_nets.txt w]
puts $list [join [concat [dict keys $changed_nets] $moved] "\n"]
close $list

# masks
# the layers of every segment, via and patch that the change removed or added,
# which are the masks that the change needs
set layers {}
dict for {name shapes} $after {
  set before [expr {[dict exists $routed_shapes $name] ? [dict get $routed_shapes $name] : {}}]
  if {$before eq $shapes} {
    continue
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
puts "eco: shapes changed by layer: $layers"
set violations [antenna_violations $report_dir/eco_antenna.rpt]
puts "eco: [dict size $violations] gate pins over the antenna limit"
write_db $eco_dir/5_eco.odb
