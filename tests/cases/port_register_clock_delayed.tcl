# expect: latest at in0_tdata[0]
# the register behind in0_tdata[0] gets its clock through a delay cell of its
# own, placed on top of it, which takes it far past the other port registers
set block [ord::get_db_block]

# register behind the port, past any port buffer or hold delay cell
set net [[$block findBTerm {in0_tdata[0]}] getNet]
set register ""
while {$register eq ""} {
  set next ""
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      set register $inst
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
              [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm X] getNet]
    }
  }
  if {$register eq "" && $next eq ""} {
    error "no register behind in0_tdata\[0\]"
  }
  set net $next
}

set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] case_clock_delay]
$delay setLocation {*}[$register getLocation]
$delay setPlacementStatus PLACED
set delayed_net [odb::dbNet_create $block case_clock_delayed]
set clock_pin [$register findITerm CLK]
[$delay findITerm A] connect [$clock_pin getNet]
[$delay findITerm X] connect $delayed_net
$clock_pin disconnect
$clock_pin connect $delayed_net
puts "case: [$register getName] takes its clock through [$delay getName]"
