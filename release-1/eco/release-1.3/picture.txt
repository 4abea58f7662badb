# Release 1.3 metal-only ECO, drawn by scripts/draw_eco.py
# kind, target, label; DEF keys release-1.2 and release-1.3 name the final layouts

panel release-1.3 1157 1443 1197 1462.5 "release 1.3: PA fault trip flag in spare group spare_c02_r03"
layers Metal2 Metal3 Metal4 outline
cell spare_c02_r03_flop "flop: trip_flag"
cell spare_c02_r03_aoi21 "aoi21: trip_next_n"
cell spare_c02_r03_inv0 "inv0: status_write"
cell spare_c02_r03_inv1 "inv1: trip_next"
cell spare_c02_r03_nand2 "nand2: fault_clear_n"
cell spare_c02_r03_or2 "or2: fault_held"
net u_core.u_output_control.trip -
net u_core.u_output_control.fault_held -
net u_core.u_output_control.trip_next -
net u_core.u_output_control.trip_next_n -
net u_core.u_reg_file.write_status -
net u_core.u_reg_file.fault_clear_n -

row
panel release-1.2 1170.2 1405.2 1178.2 1410.8 "release 1.2: bit 0 = 0 (low tie)"
layers Metal2 Metal3 outline
cell u_core.u_reg_file.u_revision_ties.g_bit[0].u_hi "tiehi u_hi"
cell u_core.u_reg_file.u_revision_ties.g_bit[0].u_lo "tielo u_lo"
net u_core.u_reg_file.revision[0] "revision[0]"
stub u_core.u_reg_file.u_revision_ties.g_bit[0].high Metal3 "unused stub"
jumper u_core.u_reg_file.revision[0] Metal3 1173.98 1407.74 1175.62 1407.94 "jumper"

panel release-1.3 1170.2 1405.2 1178.2 1410.8 "release 1.3: bit 0 = 1 (high tie)"
layers Metal2 Metal3 outline
cell u_core.u_reg_file.u_revision_ties.g_bit[0].u_hi "tiehi u_hi"
cell u_core.u_reg_file.u_revision_ties.g_bit[0].u_lo "tielo u_lo"
net u_core.u_reg_file.revision[0] "revision[0]"
stub u_core.u_reg_file.u_revision_ties.g_bit[0].low Metal3 "unused stub"
jumper u_core.u_reg_file.revision[0] Metal3 1173.02 1407.74 1174.18 1407.94 "jumper"

legend u_core.u_output_control.trip "trip"
legend u_core.u_output_control.trip_next "trip_next"
legend u_core.u_output_control.trip_next_n "trip_next_n"
legend u_core.u_output_control.fault_held "fault_held"
legend u_core.u_reg_file.write_status "write_status"
legend u_core.u_reg_file.fault_clear_n "fault_clear_n"
legend Metal2 "Metal2"
legend Metal3 "Metal3"
legend Metal4 "Metal4"
legend outline "cell outline"
legend cell "marked cell"
legend stub "unused tie stub"
legend jumper "jumper"
