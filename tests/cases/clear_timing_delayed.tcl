# expect: core reset to out7_valid slack
# the register behind out7_valid takes the core's asynchronous clear from the
# tree of an ingress 7 register, through four delay cells placed on top of it
set block [ord::get_db_block]

# register behind the port, past its port buffer
set net [[$block findBTerm out7_valid] getNet]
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
    error "no register behind out7_valid"
  }
  set net $next
}

# a branch of the core reset tree
set reset_net ""
foreach inst [$block getInsts] {
  if {![string match {g_input\\\[7\\\].u_ingress.*} [$inst getName]]} {
    continue
  }
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    set reset_net [$pin getNet]
    break
  }
}
if {$reset_net eq ""} {
  error "no ingress 7 register with a reset tree"
}

set clear [$register findITerm RESET_B]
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
