set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
suppress_message STA 1212

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# corners
# Stages time the slow and fast corners together, so that hold is repaired at both. A timing view
# is written in a session of one corner (TIMING_CORNER), because with both loaded the fast view gets the
# slow clock-to-output.
set corners [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$group
    }
  }
}

# kit memories
# Their Liberty has one view, which both corners take with the SDC's 10% derates.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# the placed slice, at the top
# Early views have only the slow corner, which then stands in for the fast one too.
if {$::env(LEVEL) eq "tc_top"} {
  read_lef $::env(SLICE_LEF)
  foreach corner $corners {
    set view [string map [list _slow. _$corner.] $::env(SLICE_LIB)]
    if {$corner eq "slow" || ![file exists $view]} {
      set view $::env(SLICE_LIB)
    }
    read_liberty -corner $corner $view
  }
}

# level hooks
# Each stage calls hook NAME after reading its database and around its main steps. The level's
# own flow/pnr/LEVEL_hooks.tcl is read once, and its proc LEVEL_NAME runs if it defines one.
set pnr_dir [file dirname [info script]]
proc hook {name} {
  set level $::env(LEVEL)
  if {![info exists ::hooks_read]} {
    set ::hooks_read 1
    set hooks [file join $::pnr_dir ${level}_hooks.tcl]
    if {[file exists $hooks]} {
      uplevel #0 [list source $hooks]
    }
  }
  if {[llength [info procs ::${level}_$name]]} {
    puts "hook: ${level}_$name"
    uplevel #0 ::${level}_$name
  }
}

# constraints for a timing view
# write_timing_model counts the input ports' driving cell into every arc (25 ps), which the top
# then counts again, so a view is written from a copy of the SDC without set_driving_cell.
proc read_sdc_without_drivers {sdc copy} {
  set source [open $sdc]
  set text [read $source]
  close $source
  regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
  set target [open $copy w]
  puts -nonewline $target $text
  close $target
  read_sdc $copy
}
