read_db $::env(ODB)
set block [ord::get_db_block]

# The fail flag of bank 0, half 0, takes that half's test-point output through one XOR.
set flag [$block findInst {banks\[0\].data_bank.bist_fail\[0\]_reg}]
set test_point [$block findInst {banks\[0\].data_bank.g_half\[0\].test_point_q_reg}]
set data [$flag findITerm D]
set flag_net [$data getNet]
set damaged_net [odb::dbNet_create $block damaged_fail_data]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster XOR2x2_ASAP7_75t_R] damaged_fail_gate]
[$gate findITerm A] connect $flag_net
[$gate findITerm B] connect [[$test_point findITerm QN] getNet]
[$gate findITerm Y] connect $damaged_net
$data disconnect
$data connect $damaged_net
puts [string map {\\ ""} "D of [$flag getName] now XORed with QN of [$test_point getName]"]
write_verilog $::env(DAMAGED)
