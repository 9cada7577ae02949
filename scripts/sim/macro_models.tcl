#!/usr/bin/env tclsh
# usage: tclsh scripts/sim/macro_models.tcl OUTDIR MODEL.sv ...

source [file join [file dirname [info script]] map_common.tcl]

# Icarus gives every thread of an automatic task one shared frame, so a read's expiry thread
# reads the stamp of the next read and turns valid data unknown. The copies made here carry the
# stamp through a delayed assignment, which keeps the model's timing.
set outdir [lindex $argv 0]
file mkdir $outdir
foreach model [lrange $argv 1 end] {
  set text [read_file $model]
  set pattern {task automatic expire\(input int unsigned stamp\);.*?fork.*?(\w+) = 'x;.*?join_none\s*endtask}
  if {![regexp $pattern $text whole output]} {
    fail "$model has no read expiry task of the expected form"
  }
  set replacement "int unsigned expiry_stamp;

  task automatic expire(input int unsigned stamp);
    if (high_time == 0.0) begin
      return;
    end
    expiry_stamp <= #(3.0 * high_time) stamp;
  endtask

  always @(expiry_stamp) begin
    if (read_count == expiry_stamp) begin
      $output = 'x;
    end
  end"
  set text [string map [list $whole $replacement] $text]
  set handle [open $outdir/[file tail $model] w]
  puts -nonewline $handle $text
  close $handle
}
