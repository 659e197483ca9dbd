# expect: FAIL, worst Metal5 strap
# the Metal5 straps of VDD within 60 um of the centreline, where the taps feed
# them, shrink to 0.2 um about their own centre line while the currents of the
# IR run stay as they were
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set metal5 [[ord::get_db_tech] findLayer Metal5]

set narrowed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getWireShapeType] ne "STRIPE"} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($middle - $centre) > 60 * $dbu} {
      continue
    }
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $metal5 $x0 [expr {$middle - $dbu / 10}] $x1 [expr {$middle + $dbu / 10}] STRIPE
    incr narrowed
  }
}
puts "case: $narrowed Metal5 straps of VDD narrowed"

write_db $::env(CASE_OUTPUT)
