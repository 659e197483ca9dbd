source [file join [file dirname [info script]] .. flow scripts common.tcl]

set mode $::env(RESET_MODE)
read_db $::env(RESET_DB)
set block [ord::get_db_block]

# test case edit
if {[info exists ::env(RESET_EDIT)] && $::env(RESET_EDIT) ne ""} {
  source $::env(RESET_EDIT)
}

# constraints and parasitics
set ::clock_tree_built 1
read_constraints constraints/shadbush_voq_$mode.sdc
set_routing_rules
if {$::env(RESET_SPEF_SLOW) ne ""} {
  utl::redirectStringBegin
  read_spef -corner slow $::env(RESET_SPEF_SLOW)
  read_spef -corner fast $::env(RESET_SPEF_FAST)
  set messages [split [utl::redirectStringEnd] "\n"]
  set warnings [lsearch -all -inline $messages "*WARNING*"]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings from read_spef, the first: [lindex $warnings 0]"
  }
  puts "reset_clear_timing: parasitics from $::env(RESET_SPEF_SLOW) and $::env(RESET_SPEF_FAST)"
} else {
  estimate_parasitics -placement
  puts "reset_clear_timing: parasitics estimated from placement"
}

# registers behind each output
# read while the clear arcs are still out of the graph, so that only data
# paths count
set output_registers [dict create]
dict for {port registers} [port_registers] {
  if {[get_property [get_ports $port] direction] eq "output"} {
    dict set output_registers $port $registers
  }
}

# registers that each synchronizer resets
# each register's tree is followed through every gate and ends at register and
# macro pins; a register reached at RESET_B is cleared by it, one reached at
# another pin takes the reset as data, on a path that sign-off times. The
# database escapes the brackets that the timer's names hold
proc reset_registers {flop} {
  set cleared [dict create]
  set read [dict create]
  set seen [dict create]
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$pin getMTerm] getName] eq "RESET_B"} {
          dict set cleared $name $pin
        } else {
          dict lappend read $name $pin
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $cleared $read]
}

# registers of each synchronizer
set synchronizers {core u_core_reset lite u_lite_reset}

# clear arcs
# the timer leaves a register's RESET_B to Q arc out unless told, so sign-off
# times none of these paths
set sta_preset_clear_arcs_enabled 1

set table [open $::env(RESET_TABLE) w]
set judged 0
foreach {reset unit} $synchronizers {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "no register in $unit"
  }
  set cleared [dict create]
  set read [dict create]
  foreach flop $flops {
    lassign [reset_registers $flop] flop_cleared flop_read
    set cleared [dict merge $cleared $flop_cleared]
    set read [dict merge $read $flop_read]
  }
  foreach flop $flops {
    dict unset read [string map {\\ {}} [$flop getName]]
  }
  puts "reset_clear_timing: mode $mode, $reset reset clears [dict size $cleared] registers and reaches the data pins of [dict size $read] from [llength $flops] synchronizer registers"
  set launch [get_pins -of_objects [get_cells [lmap flop $flops {$flop getName}]] -filter "lib_pin_name == CLK"]

  # the tester reads scan_out only in shift mode, where the reset comes from its pin
  set ports {}
  set clears {}
  set data_ports [dict create]
  dict for {port registers} $output_registers {
    if {[string match scan_out* $port]} {
      continue
    }
    set found 0
    foreach register $registers {
      if {[dict exists $cleared $register]} {
        lappend clears [get_pins [[dict get $cleared $register] getName]]
        set found 1
      }
      if {[dict exists $read $register]} {
        foreach pin [dict get $read $register] {
          dict lappend data_ports $port [get_pins [$pin getName]]
        }
      }
    }
    if {$found} {
      lappend ports $port
    }
  }
  if {[llength $ports] == 0 && [dict size $data_ports] == 0} {
    error "mode $mode: the $reset reset resets no register behind an output port"
  }

  # synchronous clears
  # a port register that takes the reset at a data pin is on a path that
  # sign-off's setup and hold checks judge; here it must only be timed at all,
  # and with the clear arcs off, as sign-off times it
  set sta_preset_clear_arcs_enabled 0
  set timed 0
  set worst_data ""
  dict for {port pins} $data_ports {
    foreach corner {slow fast} {
      foreach delay {max min} {
        set paths [find_timing_paths -from $launch -to $pins -path_delay $delay -corner $corner]
        if {[llength $paths] == 0} {
          error "mode $mode, $corner $delay: no timed path from the $reset reset to the register behind $port"
        }
        set slack [get_property [lindex $paths 0] slack]
        if {![string is double -strict $slack] || $slack > 1e20} {
          error "mode $mode, $corner $delay: the path from the $reset reset to the register behind $port is not constrained"
        }
        if {$delay eq "max" && $corner eq "slow" && ($worst_data eq "" || $slack < [lindex $worst_data 0])} {
          set worst_data [list $slack $port]
        }
      }
    }
    incr timed
  }
  if {$timed > 0} {
    puts [format "reset_clear_timing: mode %s, %s reset reaches the registers behind %d output ports at a data pin, every path timed (worst slow setup %.3f ns to the register behind %s, judged by sign-off)" \
      $mode $reset $timed [lindex $worst_data 0] [lindex $worst_data 1]]
  }
  set sta_preset_clear_arcs_enabled 1
  if {[llength $ports] == 0} {
    puts "reset_clear_timing: mode $mode, $reset reset clears no register behind an output port"
    continue
  }

  # worst path to each port
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -from $launch -through $clears -to [get_ports $ports] \
        -path_delay $delay -corner $corner -group_path_count [llength $ports] -endpoint_path_count 1]
      set worst [dict create]
      foreach path $paths {
        dict set worst [get_full_name [get_property $path endpoint]] $path
      }
      foreach port $ports {
        if {![dict exists $worst $port]} {
          error "mode $mode, $corner $check: no timed path from the $reset reset through a clear to $port"
        }
        set path [dict get $worst $port]
        set points [get_property $path points]
        set register ""
        foreach point $points {
          set pin [get_property $point pin]
          if {[get_property $pin lib_pin_name] eq "RESET_B"} {
            set register [get_full_name [get_cells -of_objects $pin]]
            set clear [get_property $point arrival]
          }
        }
        if {$register eq ""} {
          error "mode $mode, $corner $check: the path to $port passes no clear pin"
        }
        puts $table [format "%s %s %s %s %s %.4f %.4f %.4f %s" $mode $corner $check $reset $port \
          [get_property $path slack] $clear [get_property [lindex $points end] arrival] $register]
        incr judged
      }
    }
  }
}
close $table
puts "reset_clear_timing: mode $mode, $judged checks"
