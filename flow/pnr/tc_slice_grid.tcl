add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M5 straps are the slice's supply pins, where the top's M6 grid lands.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories: the M5 straps run on over them and land on their M4 supply pins
# The banks' and tag arrays' supply pins cross their full width on M4, so the straps reach
# them every 5.4 um. A ring in a macro grid would cut the core straps at the memories instead.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# no signal routing on M5 over the banks
# A bank's pins are reached on M4 from its column only, since the bank's obstruction covers M1 to
# M4 over its whole outline. M5 over a bank therefore leads nowhere, but the global router counted
# its tracks and sent read data of banks 1 and 3 up over the banks; the detailed router then jogged
# on M4 inside the banks to reach those tracks, which left 317 M4 shorts against the banks'
# obstruction and supply pins in the final of 00:54. An M5 obstruction over each bank keeps signal
# routes in the columns. The supply straps above were drawn before it and stay.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
set bank_blockages 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr bank_blockages
  }
}
if {$bank_blockages != 4} {
  error "grid: $bank_blockages banks found for the M5 obstructions, 4 expected"
}
puts "grid: M5 signal obstruction over the 4 banks"
