# Revision tie pairs of release 1.2 (REVISION 0x0200), drawn by scripts/draw_eco.py
# kind, target, label; the jumpers' boxes are the Metal3 that the ECO drew
cell u_core.u_reg_file.u_revision_ties.g_bit[0].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[0].u_lo "bit 0 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[1].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[1].u_lo "bit 1 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[2].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[2].u_lo "bit 2 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[3].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[3].u_lo "bit 3 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[4].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[4].u_lo "bit 4 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[5].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[5].u_lo "bit 5 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[6].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[6].u_lo "bit 6 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[7].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[7].u_lo "bit 7 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[8].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[8].u_lo "bit 8 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[9].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[9].u_lo "bit 9 = 1"
cell u_core.u_reg_file.u_revision_ties.g_bit[10].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[10].u_lo "bit 10 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[11].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[11].u_lo "bit 11 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[12].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[12].u_lo "bit 12 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[13].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[13].u_lo "bit 13 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[14].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[14].u_lo "bit 14 = 0"
cell u_core.u_reg_file.u_revision_ties.g_bit[15].u_hi+u_core.u_reg_file.u_revision_ties.g_bit[15].u_lo "bit 15 = 0"
stub u_core.u_reg_file.u_revision_ties.g_bit[*].high Metal3 -
stub u_core.u_reg_file.u_revision_ties.g_bit[*].low Metal3 -
jumper u_core.u_reg_file.revision[0] Metal3 1173.98 1407.74 1175.62 1407.94 jumper
jumper u_core.u_reg_file.revision[1] Metal3 1185.98 1407.74 1187.62 1407.94 -
jumper u_core.u_reg_file.revision[2] Metal3 1173.98 1411.52 1175.62 1411.72 -
jumper u_core.u_reg_file.revision[3] Metal3 1186.46 1411.52 1188.10 1411.72 -
jumper u_core.u_reg_file.revision[4] Metal3 1173.98 1415.30 1175.62 1415.50 -
jumper u_core.u_reg_file.revision[5] Metal3 1185.98 1419.08 1187.62 1419.28 -
jumper u_core.u_reg_file.revision[6] Metal3 1173.98 1419.08 1175.62 1419.28 -
jumper u_core.u_reg_file.revision[7] Metal3 1182.14 1419.08 1183.78 1419.28 -
jumper u_core.u_reg_file.revision[8] Metal3 1173.98 1426.64 1175.62 1426.84 -
jumper u_core.u_reg_file.revision[9] Metal3 1185.02 1422.86 1186.18 1423.06 -
jumper u_core.u_reg_file.revision[10] Metal3 1170.14 1426.64 1171.78 1426.84 -
jumper u_core.u_reg_file.revision[11] Metal3 1182.14 1422.86 1183.78 1423.06 -
jumper u_core.u_reg_file.revision[12] Metal3 1177.82 1426.64 1179.46 1426.84 -
jumper u_core.u_reg_file.revision[13] Metal3 1193.18 1430.42 1194.34 1430.62 -
jumper u_core.u_reg_file.revision[14] Metal3 1173.02 1437.98 1174.66 1438.18 -
jumper u_core.u_reg_file.revision[15] Metal3 1187.42 1437.98 1189.06 1438.18 -
legend Metal3 "Metal3"
legend outline "cell outline"
legend cell "tie pair, high tie on the left"
legend stub "unused tie stub"
legend jumper "jumper to the chosen tie"
