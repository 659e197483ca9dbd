# diodes at the macros
# the router's antenna check sees a macro only through its LEF, while in the
# GDS the macro's own wiring takes up to 41% of the limit at an SRAM input and
# its output drivers join the net only on the pin's layer; every macro input,
# and every gate that a macro drives, therefore gets a diode beside it, so that
# the diode joins the net before any long run does
set diode_master sg13g2_antennanp
set diode_reach 40.0
proc macro_diode_targets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::diode_reach * $dbu}]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set gates {}
      if {[$pin isInputSignal]} {
        set gates [list $pin]
      } elseif {[$pin isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::diode_master} {
            lappend gates $load
          }
        }
      }
      foreach gate $gates {
        set box [$gate getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getName] eq $::diode_master} {
            set diode_box [[$other getInst] getBBox]
            set distance [expr {abs(([$diode_box xMin] + [$diode_box xMax]) / 2 - $x) +
              abs(([$diode_box yMin] + [$diode_box yMax]) / 2 - $y)}]
            if {$distance <= $reach} {
              set covered 1
              break
            }
          }
        }
        if {!$covered} {
          lappend targets [list $net $gate $x $y]
        }
      }
    }
  }
  return $targets
}

# a macro pin's diode is set down at the edge of the macro's halo (macros.tcl)
# across from the pin, a gate's on the gate; the legalizer then takes each to
# the nearest free site
proc macro_diodes {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::diode_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set step_x [expr {round(10.08 * $dbu)}]
  set step_y [expr {round(5.04 * $dbu)}]
  set added {}
  set index 0
  foreach target [macro_diode_targets] {
    lassign $target net gate pin_x pin_y
    set x [expr {$pin_x - $width / 2}]
    set y [expr {$pin_y - $height / 2}]
    set inst [$gate getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set edges [list \
        [expr {$pin_y - [$box yMin]}] [list $x [expr {[$box yMin] - $step_y - $height}]] \
        [expr {[$box yMax] - $pin_y}] [list $x [expr {[$box yMax] + $step_y}]] \
        [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $step_x - $width}] $y] \
        [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $step_x}] $y]]
      lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] x y
    }
    while {[$block findInst macro_diode_[incr index]] ne "NULL"} {}
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend added $diode
  }
  return $added
}

# gates still without a diode once the new ones are legalized
proc report_macro_diodes {stage diodes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set missing [llength [macro_diode_targets]]
  puts "$stage: [llength $diodes] diodes added at macro inputs and macro-driven gates,\
    $missing gates left without a diode within $::diode_reach um"
  return $missing
}
