# Change list of release 2.2 on release 2.1's final layout, for the metal-only stage (flow/metal_eco.tcl).
# The revision lines were written by scripts/revision_changes.tcl for revision 2 (make revision-changes-2.2
# compares them with a fresh run); the counter freeze lines are written by hand from the netlist of 2.1's
# final layout, and name every spare cell that they use. Nets named fz_* are new.

# Revision 0x01 to 0x02
# bit 0: 1 to 0, 2 readers from u_reg_port.g_revision\[0\].u_bit.u_high/H to u_reg_port.g_revision\[0\].u_bit.u_low/L
connect _046280_/A3 _044420_
connect _046280_/A2 _044420_
# bit 1: 0 to 1, 1 reader from u_reg_port.g_revision\[1\].u_bit.u_low/L to u_reg_port.g_revision\[1\].u_bit.u_high/H
connect _046287_/C2 _044414_

# Freeze bit: spare flop of cluster 24, the clk spare flop nearest the register core and beside the counters'
# clock gates. Its QN stays on its scan link; it keeps its chain place, clock leaf and scan enable.
# Next state: 0 in core reset, else the written bit 1 on a write to 0x000C in START, else the bit.
#   _014625_ command_addr[15:10] == 0        _014629_ command_addr[9:6] == 0
#   _044237_ START & command_addr[5:2] == 4'b0011 (the counter clear's decode)
#   _014631_ command_write                   net19    command_wdata[1]
#   net4610  not core reset
connect spare_c23_nand2_0/A _014625_
connect spare_c23_nand2_0/B _014629_
connect spare_c23_nand2_0/Y fz_high_zero_n
connect spare_c23_nand2_1/A _044237_
connect spare_c23_nand2_1/B _014631_
connect spare_c23_nand2_1/Y fz_write_n
connect spare_c23_nor2_0/A fz_high_zero_n
connect spare_c23_nor2_0/B fz_write_n
connect spare_c23_nor2_0/Y fz_write
connect spare_c24_inv_1/A fz_write
connect spare_c24_inv_1/Y fz_write_n2
connect spare_c24_inv_0/A scan_link_4_55446
connect spare_c24_inv_0/Y fz_freeze
connect spare_c24_ao22_0/A1 fz_write
connect spare_c24_ao22_0/A2 net19
connect spare_c24_ao22_0/B1 fz_write_n2
connect spare_c24_ao22_0/B2 fz_freeze
connect spare_c24_ao22_0/Y fz_next_set
# AO21 with B on the cluster's tie net: an AND of A1 and A2
connect spare_c24_ao21_0/A1 fz_next_set
connect spare_c24_ao21_0/A2 net4610
connect spare_c24_ao21_0/Y fz_next
connect spare_c24_flop/D fz_next

# Read of 0x000C: bit 1 of the read data takes the freeze bit. The term is 1 only on a read of 0x000C at the
# load of the read data, where the old value of bit 1 is 0, so an XOR joins it to the old value.
#   _000354_ not command_addr[3]             _012919_ command_addr[4]
#   _014621_ command_addr[2]                 _000356_ not command_addr[5]
#   _011634_ not command_write               _014619_ load of the read data (RUN, delay 0)
#   _014646_ next value of read_data[1] before the change
connect spare_c23_nor2_1/A _000354_
connect spare_c23_nor2_1/B _012919_
connect spare_c23_nor2_1/Y fz_addr_3_not_4
# AO22 with B1 and B2, and OA21 with A2, on the cluster's tie net: ANDs of the other two inputs
connect spare_c23_ao22_0/A1 _014621_
connect spare_c23_ao22_0/A2 _000356_
connect spare_c23_ao22_0/Y fz_addr_2_not_5
connect spare_c23_oa21_0/A1 _011634_
connect spare_c23_oa21_0/B _014619_
connect spare_c23_oa21_0/Y fz_read_load
connect spare_c23_inv_0/A fz_high_zero_n
connect spare_c23_inv_0/Y fz_high_zero
connect spare_c23_ao21_0/A1 fz_addr_3_not_4
connect spare_c23_ao21_0/A2 fz_addr_2_not_5
connect spare_c23_ao21_0/Y fz_addr_low
connect spare_c24_nand2_0/A fz_high_zero
connect spare_c24_nand2_0/B fz_addr_low
connect spare_c24_nand2_0/Y fz_select_n
connect spare_c24_nand2_1/A fz_read_load
connect spare_c24_nand2_1/B fz_freeze
connect spare_c24_nand2_1/Y fz_freeze_load_n
connect spare_c24_nor2_0/A fz_select_n
connect spare_c24_nor2_0/B fz_freeze_load_n
connect spare_c24_nor2_0/Y fz_read
connect spare_c23_xor2_0/A _014646_
connect spare_c23_xor2_0/B fz_read
connect spare_c23_xor2_0/Y fz_read_data_1
connect u_reg_core.read_data\[1\]$_DFFE_PP_/D fz_read_data_1

# Counter clock gates: each enable becomes (old enable) & (not freeze | core reset | clear_q), an OA21 beside
# each gate. The gates take the flop's QN through the cluster's buffer, so that QN, which also drives its
# scan stitch, keeps only loads beside it. net4883 is core reset | clear_q.
#   _014195_, _014198_, _014203_ enables of the pipe 0, pipe 1 and engine gates before the change
connect spare_c24_buf_0/A scan_link_4_55446
connect spare_c24_buf_0/Y fz_freeze_n
connect spare_c35_oa21_0/A1 fz_freeze_n
connect spare_c35_oa21_0/A2 net4883
connect spare_c35_oa21_0/B _014195_
connect spare_c35_oa21_0/Y fz_enable_pipe0
connect u_counters.u_gate_pipe0.u_icg/ENA fz_enable_pipe0
connect spare_c24_oa21_0/A1 fz_freeze_n
connect spare_c24_oa21_0/A2 net4883
connect spare_c24_oa21_0/B _014198_
connect spare_c24_oa21_0/Y fz_enable_pipe1
connect u_counters.u_gate_pipe1.u_icg/ENA fz_enable_pipe1
connect spare_c36_oa21_0/A1 fz_freeze_n
connect spare_c36_oa21_0/A2 net4883
connect spare_c36_oa21_0/B _014203_
connect spare_c36_oa21_0/Y fz_enable_engine
connect u_counters.u_gate_engine.u_icg/ENA fz_enable_engine
