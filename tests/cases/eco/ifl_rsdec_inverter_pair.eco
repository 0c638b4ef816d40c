# Two spare inverters in series ahead of one solver register's data input
# The function stays as it is, so the change can be checked for its base layers and its routing alone.
net eco_pair_middle
net eco_pair_data
connect spare_g007_inv0 A @u_kes.gamma_copy\[0\]\[4\]$_DFFE_PN0P_/D
connect spare_g007_inv0 Y eco_pair_middle
connect spare_g007_inv1 A eco_pair_middle
connect spare_g007_inv1 Y eco_pair_data
connect u_kes.gamma_copy\[0\]\[4\]$_DFFE_PN0P_ D eco_pair_data
