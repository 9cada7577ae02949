source [file dirname [info script]]/libraries.tcl
set level $::env(LEVEL)
set out_dir [file dirname $::env(OUT)]
set reports $out_dir/reports
file mkdir $reports

# detailed route of the whole level once more, after the eco stage
# The eco stage routes its changed nets with five passes of the router, which start its pass
# schedule again. On the slice's eco database of 02:16 that left 3,585 markers, among them bank
# read data shorted to both supplies, since the later passes of the schedule, which rip up with
# rising costs, never ran. This stage runs the router once, with its whole schedule up to the
# given pass, on the eco database's wires and guides; the router keeps every wire without a
# marker. The router can stop with DRT-1231 (a pin without access point) on a net next to a
# ripped-up one: that net's wire is cleared and the call run again.
# Eight passes took the slice's eco database from 3,585 to 1,232 markers in 35 minutes; in a longer
# run the 16th pass stood at 1,055, and the passes had grown from 2 to 13 minutes. On the rebuild of
# 16:46 the eighth pass still took the markers from 177 to 163, at one to two minutes a pass, so
# the stage runs sixteen.
set passes [expr {[info exists ::env(REROUTE_PASSES)] ? $::env(REROUTE_PASSES) : 16}]
# An antenna round routes only the diodes' nets anew, with a short schedule.
set antenna_rounds 2

read_db $::env(IN)
set block [ord::get_db_block]
hook read
set top_layer [expr {$level eq "tc_slice" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
hook pre_detail_route

proc count_markers {file} {
  if {![file exists $file]} {
    error "reroute: no marker report $file"
  }
  set markers 0
  set drc [open $file]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
  return $markers
}

proc route_all {tag iterations} {
  set log $::reports/reroute_${tag}.log
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set command [list detailed_route -output_drc $::reports/reroute_${tag}_drc.rpt -droute_end_iter $iterations \
      -verbose 1]
    if {![catch {tee -file $log $command} message]} {
      return
    }
    set source [open $log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $source]]
    close $source
    if {[llength $pins] == 0} {
      error $message
    }
    foreach {line pin} $pins {
      set inst [$::block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "reroute: $tag: no access point at $pin, wire of [$net getName] cleared"
    }
  }
  error "reroute: $tag: the detailed route stopped on DRT-1231 six times"
}

route_all whole $passes
set markers [count_markers $reports/reroute_whole_drc.rpt]
puts "reroute: $markers markers after $passes passes"
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas -iterations 3
  route_all antenna$round [expr {min($passes, 8)}]
  set markers [count_markers $reports/reroute_antenna${round}_drc.rpt]
  puts "reroute: $markers markers after antenna round $round"
}
check_antennas -report_file $reports/reroute_antennas.rpt
hook post_detail_route
write_db $::env(OUT)

set report [open $reports/reroute_summary.rpt w]
puts $report "level $level"
puts $report "router passes $passes, markers $markers"
close $report
puts [exec cat $reports/reroute_summary.rpt]
