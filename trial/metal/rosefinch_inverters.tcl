# Written by trial/metal/pick_load.tcl from build/rosefinch/final.odb.
# Spares spare_09_inv_0 and spare_09_inv_1 in series in front of _05956_/A (sg13g2_inv_1),
# with 2.38 ns of setup slack, 3.4 um from the group.
eco_net spare_09_trial_middle
eco_net spare_09_trial_out
eco_connect spare_09_inv_0 A _00240_
eco_connect spare_09_inv_0 Y spare_09_trial_middle
eco_connect spare_09_inv_1 A spare_09_trial_middle
eco_connect spare_09_inv_1 Y spare_09_trial_out
eco_connect _05956_ A spare_09_trial_out
