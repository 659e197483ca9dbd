set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# buffer macros by slot and bank
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set column_width [expr {double([$sram getHeight]) / $dbu}]
set column_height [expr {double([$sram getWidth]) / $dbu}]
array unset bank_macro
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^g_input\[([0-7])\]\.u_buffer\..*bank\D?([01])} $name -> port bank]} {
    error "macros: $name belongs to no input slot"
  }
  if {[info exists bank_macro($port,$bank)]} {
    error "macros: two macros for input $port bank $bank"
  }
  set bank_macro($port,$bank) $inst
}
if {[array size bank_macro] != 16} {
  error "macros: found [array size bank_macro] buffer macros, expected 16"
}

# slots
# the west control column takes what is left over after eight slots of whole
# sites; it holds the register file, BIST sequencer and reset synchronizers
# (about 40,000 um2 of cells at half density over the full height)
set control_min 96.0
set slot_width [expr {0.48 * floor(($core_x1 - $core_x0 - $control_min) / 8 / 0.48)}]
set slot_x0 [expr {$core_x1 - 8 * $slot_width}]

# macro columns
# bank 0 turns its pin edge east (R90) and bank 1 west (MXR90), so that both
# face the logic column and data bit k of both banks lies at the same height;
# slots meet back to back, 2.88 um apart to clear the macros' own n-well
# the macros are set through the database because place_macro checks the
# unrotated outline against the core and refuses columns near the east edge
# the macro's pins are 0.26 um squares on its pin edge, so each column is
# shifted by under a track towards its logic column until the pins' centres lie
# on the Metal2 tracks (0.48 um from the die's edge), which keeps the back-to-back
# gap at least 2.88 um; on the second pass the router could not read back its
# wires to off-track pins (DRT-1010) and an ECO routed the whole layout again.
# On the fourth pass, with the pins on the tracks, it still read 111 stored
# wires as diagonal, which a reading of those wires found orthogonal, so the
# ECO routes from the guides (see the ECO stage)
set back_gap 2.88
set track 0.48
set pin_depth 0.13
set column_y [expr {$core_y1 - $column_height}]
for {set port 0} {$port < 8} {incr port} {
  set x [expr {$slot_x0 + $port * $slot_width}]
  set bank0 $bank_macro($port,0)
  set bank1 $bank_macro($port,1)
  set bank0_pins [expr {$track * ceil(($x + $back_gap / 2 + $column_width - $pin_depth) / $track)}]
  set bank1_pins [expr {$track * floor(($x + $slot_width - $back_gap / 2 - $column_width + $pin_depth) / $track)}]
  $bank0 setOrient R90
  $bank0 setLocation [expr {round(($bank0_pins + $pin_depth - $column_width) * $dbu)}] [expr {round($column_y * $dbu)}]
  $bank0 setPlacementStatus FIRM
  $bank1 setOrient MXR90
  $bank1 setLocation [expr {round(($bank1_pins - $pin_depth) * $dbu)}] [expr {round($column_y * $dbu)}]
  $bank1 setPlacementStatus FIRM
}
puts [format "macros: control column %.2f um, slot %.2f um, logic column %.2f um, south band %.2f um" \
  [expr {$slot_x0 - $core_x0}] $slot_width \
  [expr {double([[$bank_macro(0,1) getBBox] xMin] - [[$bank_macro(0,0) getBBox] xMax]) / $dbu}] \
  [expr {$column_y - double([$core yMin]) / $dbu}]]

# keep-outs
# 10 um in front of the pin edges leaves room for pin access, and 5 um under
# the columns keeps cells off the macros' south end
set halo_x 10.08
set halo_y 5.04
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
foreach key [array names bank_macro] {
  set box [$bank_macro($key) getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - round($halo_x * $dbu), [$core xMin])}] \
    [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {min([$box xMax] + round($halo_x * $dbu), [$core xMax])}] \
    [$box yMax]
}
