# stage files
# The top's steps for a stage stand in tc_top_STAGE.tcl beside this file, named after the stage's
# database, and define that stage's hook procs.
set stage_hooks [file join $::pnr_dir tc_top_[file rootname [file tail $::env(OUT)]].tcl]
if {[file rootname [file tail $::env(OUT)]] in {place cts route final} && [file exists $stage_hooks]} {
  source $stage_hooks
}

# global routing over the slices
# The global router takes about half of M6 away over a block whose obstructions end on M5 (M6
# resources 1,681,060 with the slices as blocks, 2,521,902 with them typed as core cells, on the
# same placement), and the top then overflowed 390,996 where it overflows 3,221. The detailed
# router sees M6 over a slice free. The slice is therefore typed as a core cell while the global
# router runs, and as a block again before anything is placed or timed.
rename ::global_route ::tc_top_block_global_route
proc ::global_route args {
  set master [[ord::get_db] findMaster tc_slice]
  $master setType CORE
  set status [catch {uplevel 1 [list ::tc_top_block_global_route {*}$args]} result options]
  $master setType BLOCK
  return -options $options $result
}

# legalization of far repair buffers
# Repair drops long-wire buffers over the slices, where there are no rows. After the clock tree
# of 01:21 eight of them found no free site within the stage's reach (DPL-0036), so a failed
# legalization runs once more with twice the reach across and four times along the rows' height.
rename ::detailed_placement ::tc_top_block_detailed_placement
proc ::detailed_placement args {
  if {![catch {uplevel 1 [list ::tc_top_block_detailed_placement {*}$args]} result options]} {
    return $result
  }
  set index [lsearch -exact $args -max_displacement]
  if {$index < 0} {
    return -options $options $result
  }
  lassign [lindex $args [expr {$index + 1}]] across along
  lset args [expr {$index + 1}] [list [expr {2 * $across}] [expr {4 * $along}]]
  puts "hooks: legalization failed, run again with -max_displacement [lindex $args [expr {$index + 1}]]"
  uplevel 1 [list ::tc_top_block_detailed_placement {*}$args]
}

# commands run by a hook in place of the stage's own
# The generic stages build the tree, route and repair with the slice's options. Where the top has
# run the command with its own, the stage's next calls of it are passed over.
proc tc_top_skip_next {command {count 1}} {
  set ::tc_top_skips($command) $count
  if {[info commands ::tc_top_tool_$command] ne ""} {
    return
  }
  rename ::$command ::tc_top_tool_$command
  proc ::$command args [string map [list COMMAND $command] {
    if {$::tc_top_skips(COMMAND) > 0} {
      incr ::tc_top_skips(COMMAND) -1
      puts "hooks: stage's COMMAND $args passed over, the top ran its own"
      return
    }
    uplevel 1 [list ::tc_top_tool_COMMAND {*}$args]
  }]
}

# repair in bounded time
# At the top one setup repair over every violating endpoint had not finished its first iteration
# after 15 minutes, and with buffering moves ten iterations on the fill bus took over 11 minutes.
# Setup repair therefore sizes and swaps only, on the worst tenth of the endpoints a round, until
# the given minutes have passed or a round gains nothing, and hold repair follows at both corners.
proc tc_top_repair {minutes setup_margin hold_margin} {
  set deadline [expr {[clock seconds] + 60 * $minutes}]
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  puts [format "hooks: setup before repair, worst %.1f ps, total %.1f ns" $worst [expr {$total / 1000}]]
  # Repair runs on one thread: with four, a single iteration took over a minute, and on one
  # about 250 took a minute.
  set threads [ord::thread_count]
  set_thread_count 1
  while {$worst < $setup_margin && [clock seconds] < $deadline} {
    set start [clock seconds]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 10 -max_passes 1 \
      -sequence "sizeup,swap,vt_swap" -skip_buffering -skip_gate_cloning -skip_last_gasp
    set new_worst [sta::worst_slack -max]
    set new_total [sta::total_negative_slack -max]
    puts [format "hooks: setup round of %d s, worst %.1f ps, total %.1f ns" [expr {[clock seconds] - $start}] \
      $new_worst [expr {$new_total / 1000}]]
    if {$new_worst <= $worst + 0.5 && $new_total <= $total + 500} {
      break
    }
    set worst $new_worst
    set total $new_total
  }
  set_thread_count $threads

  # Hold repair ends in an error once it has placed its share of buffers, and what it left is
  # reported below.
  if {![info exists ::env(TOP_HOLD_REPAIR)] || $::env(TOP_HOLD_REPAIR)} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10} message]} {
      puts "hooks: hold repair stopped, $message"
    }
  }
  puts [format "hooks: after repair, setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
