# expect: axil_bvalid unknown
# the register behind axil_bvalid loses its reset: its reset pin moves to a tie-high
# cell of its own, and with BREADY low nothing else defines it
set block [ord::get_db_block]

# register behind the port, past any buffer or hold delay cell
set net [[$block findBTerm axil_bvalid] getNet]
while {1} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set register [$pin getInst]
    }
  }
  set master [[$register getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    break
  }
  set net [[$register findITerm A] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] case_reset_tie]
set tie_net [odb::dbNet_create $block case_reset_tie_high]
[$tie findITerm L_HI] connect $tie_net
[$register findITerm RESET_B] disconnect
[$register findITerm RESET_B] connect $tie_net
puts "case: [$register getName] has its reset pin tied high"
