# Host-in skid count
# pad_valid_q now resets to 1. The flop keeps its reset to 0 and holds the
# inverse of hin_valid, as synthesis maps a set flop, with an inverter on
# each side. Its scan path keeps the stored value, so the chain is unchanged.
set valid_cell u_core.u_hin_port.pad_valid_q_sg13g2_dfrbpq_1_Q
expect_master $valid_cell sg13g2_sdfrbpq_1
set valid_pin [pin_net $valid_cell D]
set valid_q [pin_net $valid_cell Q]
set valid_loads {}
set valid_chain {}
foreach {name pin} [input_loads $valid_q] {
  set master [[[inst $name] getMaster] getName]
  if {$pin eq "SCD" || [string match sg13g2_dlygate* $master] || $master eq "sg13g2_dllrq_1"} {
    lappend valid_chain $name $pin
  } else {
    lappend valid_loads $name $pin
  }
}
if {[llength $valid_loads] != 10 || [llength $valid_chain] != 2} {
  error "ECO: pad_valid_q has [expr {[llength $valid_loads] / 2}] logic loads and [expr {[llength $valid_chain] / 2}] on the chain, not 5 and 1"
}
set valid_inverse [new_net u_core.u_hin_port.pad_valid_q_inverse]
move_pin $valid_cell Q $valid_inverse
foreach {name pin} $valid_chain {
  move_pin $name $pin $valid_inverse
}
add_cell sg13g2_inv_1 u_core.u_hin_port.pad_valid_q_set_q [list A $valid_inverse] $valid_q
set valid_d [add_cell sg13g2_inv_1 u_core.u_hin_port.pad_valid_q_set_d [list A $valid_pin]]
move_pin $valid_cell D $valid_d
puts "ECO: pad_valid_q held inverted, [expr {[llength $valid_loads] / 2}] loads behind its output inverter"
