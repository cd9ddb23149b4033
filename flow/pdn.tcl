# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps take them up to wide M7 straps, and the M8 and M9 mesh feeds those
# from the block's supply pins on M9. At an estimated 0.1 A spread over the core, each VDD rail pair carries 3 uA per um,
# and between M5 straps 10.8 um apart its 28 ohm per um drop 1.3 mV (0.2% of the supply). The wide upper straps add less
# than that again, well inside the 2% design figure at the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
# M7, M8 and M9 pairs stand 10.8 um apart, as the M5 and M6 straps do, so that no cell or SRAM pin lies more than
# about 5.4 um from a strap of each. At 21.6 um, run full1 dropped 2.95% on the rails east of the weight SRAM (the
# last pairs stood 20 um from the core edge), and run full2, with the pairs moved half a pitch east, 3.39% at the
# weight SRAM's pins, which then fell between two pairs. Signals use M7 for under 0.3% of its tracks.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen stacks V6 cuts 34 nm apart, and the rule deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 array fails the GDS wire check, so its cuts are spread too.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# Each SRAM has its supply on horizontal M4 stripes under a full M1 to M4 obstruction, so M5 straps over the macro pick
# them up and join the core grid's M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64} \
    -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
