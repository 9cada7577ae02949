# trunk and taps in place of the stage's tree
proc tc_top_pre_cts {} {
  uplevel #0 [list source [file join $::pnr_dir tc_top_clock.tcl]]
  tc_top_skip_next clock_tree_synthesis
}

# tree before repair
# Unlegalized, the tree's buffers stand outside the rows and global routing stops (STT-0009). The
# legalized tree is written beside the stage's database, where it can be judged before repair ends.
proc tc_top_post_cts {} {
  detailed_placement -max_displacement {100 20}
  estimate_parasitics -placement

  # gates lined up again on the legal tree
  # Legalization spreads a long delay chain over the crowded scoreboard rows. Eight buffers ahead
  # of a slot gate then stood about 13 um apart and gave 31 ps each in place of 23, and the gates
  # with the longest chains came up to 100 ps late at the slow corner (tree of 17:34).
  line_up $::gate_limits $::gate_before [arrivals $::gate_registers 0]
  detailed_placement -max_displacement {100 20}
  estimate_parasitics -placement
  report_taps $::reports/cts_trunk_legal.rpt
  set tree [file rootname $::env(OUT)]_tree.odb
  write_db $tree
  puts "hooks: legalized tree before repair in $tree"
}

# repair in bounded time, after the stage's electrical repair
# The platform bars the HB delay cells with every other x0.67 cell. Freed for hold repair, one of
# them stands for two to four BUFx2 on the l2_ input paths, whose hold repair filled the east end.
proc tc_top_pre_cts_repair {} {
  tc_top_skip_next repair_timing 2
  unset_dont_use {HB*xp67_ASAP7_75t_*}
}

proc tc_top_post_cts_repair {} {
  set minutes [expr {[info exists ::env(TOP_SETUP_MINUTES)] ? $::env(TOP_SETUP_MINUTES) : 15}]
  tc_top_repair $minutes 0 $::hold_margin
}
