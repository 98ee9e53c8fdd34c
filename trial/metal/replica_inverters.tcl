# Written by trial/metal/pick_load.tcl from build/replica/final.odb.
# Spares spare_01_inv_0 and spare_01_inv_1 in series in front of _09356_/A (sg13g2_inv_1),
# with 7.19 ns of setup slack, 3.4 um from the group.
eco_net spare_01_trial_middle
eco_net spare_01_trial_out
eco_connect spare_01_inv_0 A {u_decode.pc_d_q\[28\]}
eco_connect spare_01_inv_0 Y spare_01_trial_middle
eco_connect spare_01_inv_1 A spare_01_trial_middle
eco_connect spare_01_inv_1 Y spare_01_trial_out
eco_connect _09356_ A spare_01_trial_out
