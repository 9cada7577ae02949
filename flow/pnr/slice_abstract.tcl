# routed top with the slice's current abstract
# A database keeps the abstract of every block that it was made with. This session reads the
# routed top, loads the slice's LEF of today into it as a library of its own, moves the four slice
# instances to that master (the pins must match, or swapMaster refuses) and removes the old
# library, so that the database names one tc_slice. A copy through DEF would lose the netlist's
# hierarchy, and the extraction's net names would then no longer match the timing network.
read_db $::env(IN)
set db [ord::get_db]
set old [$db findMaster tc_slice]
set old_library [$old getLib]
set library [odb::read_lef $db $::env(SLICE_LEF)]
set new [$library findMaster tc_slice]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $old} {
    if {![$inst swapMaster $new]} {
      error "slice abstract: [$inst getName] does not take the slice's new abstract"
    }
    incr moved
  }
}
if {$moved != 4} {
  error "slice abstract: $moved slice instances, 4 expected"
}
odb::dbLib_destroy $old_library
set first [lindex [$new getObstructions] 0]
puts [format "slice abstract: 4 slices on %s, first obstruction from x %.3f um" $::env(SLICE_LEF) \
  [expr {[$first xMin] / 1000.0}]]
write_db $::env(OUT)
