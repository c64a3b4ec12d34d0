# Power grid
source build/flow/platform.tcl
read_db build/flow/2_4_taps.odb

# Connect supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the drop analysis. The values are those of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Standard-cell grid
# M5 and M6 straps sit as in the platform's grid. M8 straps fall in the gaps between the M6 pairs, so
# that the M6 to M9 via stacks never land on an M8 strap of the other supply, and a wider M8 strap no
# longer leaves room for the stacks' M8 pads. The M9 straps are narrow and close, because a stack's M7
# landing pad is as wide as its M9 strap and M7 may be at most 0.64 um wide. They stand 2.7 um apart
# for each supply, because M9 is thin and the window macros draw about 7.5 mW each at the die's west
# and east edges.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.4 -spacing 4.0 -pitch 10.8 -offset 2.849
add_pdn_stripe -grid core -layer M9 -width 0.6 -spacing 0.75 -pitch 2.7 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join M6 to M9 through via stacks
# M7 carries no strap, so the stack's M7 and M8 metal is only its landing pads. A cut pitch of
# 0.114 um keeps the V6, V7 and V8 cuts of every array at their spacing.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114

# Macro grids
# The core grid's M5 straps cross the stripe macros, and their grid drops vias onto the macros' M4
# supply pins wherever the straps cross them. A window macro is only 8.4 um wide, so the core grid's
# M5 straps would cross it once for each supply. Its own M5 straps, 1.08 um apart, join every M4 pin
# and the core grid's M6 straps above.
define_pdn_grid -name stripe_macros -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid stripe_macros -layers {M4 M5}
define_pdn_grid -name window_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid window_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid window_macros -layers {M4 M5}
add_pdn_connect -grid window_macros -layers {M5 M6}

# Build the grid
pdngen

# Check both supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db build/flow/2_5_pdn.odb
