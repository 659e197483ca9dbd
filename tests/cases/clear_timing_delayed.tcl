# expect: core reset to out0_valid slack
# the clear of the register behind out0_valid comes through four delay cells
# of its own, placed on top of it, about 3 ns at the slow corner
set block [ord::get_db_block]

# register behind the port, past its port buffer
set net [[$block findBTerm out0_valid] getNet]
set register ""
while {$register eq ""} {
  set next ""
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
    } else {
      set next [[$inst findITerm A] getNet]
    }
  }
  if {$register eq "" && $next eq ""} {
    error "no register behind out0_valid"
  }
  set net $next
}

set clear [$register findITerm RESET_B]
set reset_net [$clear getNet]
$clear disconnect
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set input $reset_net
for {set stage 0} {$stage < 4} {incr stage} {
  set delay [odb::dbInst_create $block $master case_reset_delay_$stage]
  $delay setLocation {*}[$register getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $input
  set input [odb::dbNet_create $block case_reset_delay_$stage]
  [$delay findITerm X] connect $input
}
$clear connect $input
