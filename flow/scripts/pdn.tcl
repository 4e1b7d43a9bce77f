# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# M6 and M8 both run horizontally, and pdngen only drops vias where straps
# cross, so M8 is joined to the grid by stacked vias (V5 to V7, with M6 and M7
# landing pads) at every crossing with an M5 strap. M7 carries no strap and
# stays for signals. M8 runs at half the M9 pitch to double those stacks, which
# are held to eight cuts each. Each M6 strap lies in a gap between two M8
# straps, because pdngen places no stack where an M6 strap runs under the M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 10.8 -offset 5.563
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.513
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6/V7 arrays and the V8 arrays within the deck's spacing.
# Eight rows of cuts keep the stack's M6 pad at 600 nm, under M6's 640 nm
# maximum width, and give V7 the rows of V6, so that the M7 pad encloses them.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The macros' supply pins are horizontal M4 bars over the whole width, so M5
# straps over each macro pick them up and join the core grid above.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078 -max_rows 8

# TOP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the flow's IR
# analysis (PSM-0021). set_layer_rc writes the technology layers, so the value
# stays in the database for every later stage. The values are the
# minimum-width entries (kOhm/um) of the Metal 8 and Metal 9 RESOVER tables in
# the platform's Extraction Rules for OpenRCX.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
