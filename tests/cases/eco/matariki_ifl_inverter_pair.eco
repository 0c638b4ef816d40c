# Two spare inverters in series ahead of one destuffer register's data input
# The function stays as it is, so the change can be checked for its base layers and its routing alone.
net eco_pair_middle
net eco_pair_data
connect spare_g020_inv0 A @u_core.u_destuffer.copy1\[1\]$_DFFE_PN0P_/D
connect spare_g020_inv0 Y eco_pair_middle
connect spare_g020_inv1 A eco_pair_middle
connect spare_g020_inv1 Y eco_pair_data
connect u_core.u_destuffer.copy1\[1\]$_DFFE_PN0P_ D eco_pair_data
