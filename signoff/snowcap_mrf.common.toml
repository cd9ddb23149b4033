# SNOWCAP-MRF sign-off settings of release 2.0 and the compact derivative

design = "design.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Lane registers that synthesis renames or merges
[[retimed]]
registers = ["g_lane[0].u_lane.u_log2.c0_s2*", "g_lane[0].u_lane.u_log2.c1_s2*", "g_lane[0].u_lane.u_log2.c2_offset_s2*"]
reason = "synthesis merges the segment address register into the log2 coefficient ROM, whose output registers (u_log2.c0, c1, c2) take their place"

[[retimed]]
registers = ["g_lane[0].u_lane.log2_u_s5*", "g_lane[0].u_lane.g_exponent_s10*", "g_lane[0].u_lane.out_influence*", "g_lane[0].u_lane.u_exp2.part_high_s6*", "g_lane[0].u_lane.u_exp2.part_low_s6*", "g_lane[0].u_lane.u_exp2.g_mantissa_s10*", "g_lane[0].u_lane.u_recip.exponent_s11*", "g_lane[0].u_lane.u_recip.exponent_s12*", "g_lane[0].u_lane.u_recip.recip_s14*", "g_lane[0].u_lane.u_products.influence_s20*", "g_lane[0].u_lane.u_products.potential_s20*", "g_lane[0].u_lane.u_products.influence_low_s19*", "g_lane[0].u_lane.u_products.potential_shift_s19*", "g_lane[0].u_lane.u_weight.difference_s13*", "g_lane[0].u_lane.u_weight.difference_s14*", "g_lane[0].u_lane.u_weight.linear_low_s16*", "g_lane[0].u_lane.u_weight.square_high_s13*"]
reason = "synthesis removes constant bits and merges equal bits of these lane registers across stages, so they have no partner by name"
