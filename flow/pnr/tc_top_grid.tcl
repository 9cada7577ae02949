add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps of the top's own rows
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At a pitch of 5.4 um each 10 um channel held one M5 strap for about 700 repair buffers, and the
# static drop peaked at its west edge (26.1 mV on the workload, sign-off run on the final of 08:15).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5

# upper grid, over the slices too
# The layers above M7 are the chip's, so M7 is the top's highest supply layer and carries its pins.
# M6 carries the fill bus and the far slices' buses over the slices, so its straps stay narrow,
# but at a pitch of 5.4 um they feed every M5 strap and each slice's M5 supply pins.
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7

# Default via arrays between M6 and M7 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# slices: the top's M6 lands on each slice's M5 supply pins
define_pdn_grid -name slices -macro -cells tc_slice -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M5 M6}

# slot arrays: M4 supply pins to the M5 straps
define_pdn_grid -name slots -macro -cells fakeregfile_128x64
add_pdn_connect -grid slots -layers {M4 M5}

pdngen
