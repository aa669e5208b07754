# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M5 straps run across the macros and pick up their M4 supply pins. The block's
# supply pins are its M9 straps. The straps stand at half the platform's pitch
# on M5 and M6 and at 10.8 um above, because the engines' datapaths dropped up
# to a quarter of the supply on the stock pitch in the flow's own analysis.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $::env(JADE_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}

# The via stacks from the rails up to each M5 strap take M4 tracks, and the
# global router overflows where a strap column crosses a dense register file.
# JADE_RAIL_VIA_ARGS can put the stacks' M3 and M4 pads on the tracks at
# their minimum width.
add_pdn_connect -grid core -layers {M2 M5} {*}$::env(JADE_RAIL_VIA_ARGS)
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way, so sparse M7 straps join them. They sit under
# the M9 straps and take about one M7 track in ten.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.8 -offset 2.5

# The default via arrays above M6 break the cut spacing rules, so the cuts are
# spread to the kit's pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
