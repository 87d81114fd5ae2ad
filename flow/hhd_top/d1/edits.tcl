# REVISION ID
# Bit 0 of the revision field moves from its pair's TIELO to the TIEHI.
set id_high [find_inst {u_axi.u_revision/g_bit\[0\].u_high}]
set id_low [find_inst {u_axi.u_revision/g_bit\[0\].u_low}]
set id_net [pin_net $id_low L]
set id_spare [pin_net $id_high H]
connect_pin $id_low L $id_spare
connect_pin $id_high H $id_net

# SEED ROW 2, WEST END
# Word addresses 0x008 and 0x009 (address[9:1] = 0x004) answer OKAY. The
# decode reads the address register's inverted outputs and masks the error
# term of each response register's next state.
foreach bit {1 2 3 4 5 6 7 8 9} {
  set address_n($bit) [pin_net [find_inst "u_axi.u_slave.address\\\[$bit\\\]"] QN]
}
set read_flop [find_inst {u_axi.u_slave.read_failed}]
set write_flop [find_inst {u_axi.u_slave.write_failed}]
set west [centre [list $read_flop $write_flop [find_inst {u_axi.u_slave.address\[3\]}]]]

set pair_98 [spare_gate nand2 $west seed2_pair_98 [list A $address_n(9) B $address_n(8)]]
set pair_76 [spare_gate nand2 $west seed2_pair_76 [list A $address_n(7) B $address_n(6)]]
set pair_54 [spare_gate nand2 $west seed2_pair_54 [list A $address_n(5) B $address_n(4)]]
set pair_21 [spare_gate nand2 $west seed2_pair_21 [list A $address_n(2) B $address_n(1)]]
set clear_upper [spare_gate nor2 $west seed2_clear_upper [list A $pair_98 B $pair_76]]
set clear_lower [spare_gate nor2 $west seed2_clear_lower [list A $pair_54 B $pair_21]]
# An AOI22 with its second pair on the tie net is a NAND2
set not_clear [spare_gate aoi22 $west seed2_not_clear [list A1 $clear_upper A2 $clear_lower]]
set hit [spare_gate nor2 $west seed2_hit [list A $not_clear B $address_n(3)]]
set miss [spare_gate inv $west seed2_miss [list A $hit]]

# Read response: the capture term of the AO21 in front of read_failed
set read_gate [driver [pin_net $read_flop D]]
expect_master $read_gate AO21x*
set read_term [spare_gate ao22 $west seed2_read_error [list A1 [pin_net $read_gate B] A2 $miss]]
connect_pin $read_gate B $read_term

# Write response: the error input of the AO33 in front of write_failed
set write_gate [driver [pin_net $write_flop D]]
expect_master $write_gate AO33x*
set write_term [spare_gate ao22 $west seed2_write_error [list A1 [pin_net $write_gate A2] A2 $miss]]
connect_pin $write_gate A2 $write_term

# OWED RECORDS, EAST END
# The count's limit falls from 255 to 15. The net that tells a count below 255
# is an OR3 of the low six bits' carry and bits 6 and 7. Its loads move to a
# test of the low four bits.
foreach bit {0 1 2 3 6 7} {
  set owed_n($bit) [pin_net [find_inst "u_reporter.u_records.owed\\\[$bit\\\]"] QN]
}
set below_255 {}
foreach iterm [$owed_n(7) getITerms] {
  set gate [$iterm getInst]
  if {[string match OR3x* [[$gate getMaster] getName]] && [pin_net $gate B] eq $owed_n(7) && [pin_net $gate C] eq $owed_n(6)} {
    lappend below_255 [pin_net $gate Y]
  }
}
if {[llength $below_255] != 1} {
  error "[llength $below_255] nets tell a count below 255"
}
set east [centre [lmap bit {0 1 2 3} {find_inst "u_reporter.u_records.owed\\\[$bit\\\]"}]]
set owed_01 [spare_gate nor2 $east owed_ones_01 [list A $owed_n(0) B $owed_n(1)]]
set owed_23 [spare_gate nor2 $east owed_ones_23 [list A $owed_n(2) B $owed_n(3)]]
set below_15 [spare_gate nand2 $east owed_below_15 [list A $owed_01 B $owed_23]]
move_loads [lindex $below_255 0] $below_15
