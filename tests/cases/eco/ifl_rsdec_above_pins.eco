# The inverter pair held to Metal4 and Metal5, above the cells' Metal1 pins, so the stage must refuse the range
layers Metal4 Metal5
net eco_pair_middle
net eco_pair_data
connect spare_g007_inv0 A @u_kes.gamma_copy\[0\]\[4\]$_DFFE_PN0P_/D
connect spare_g007_inv0 Y eco_pair_middle
connect spare_g007_inv1 A eco_pair_middle
connect spare_g007_inv1 Y eco_pair_data
connect u_kes.gamma_copy\[0\]\[4\]$_DFFE_PN0P_ D eco_pair_data
