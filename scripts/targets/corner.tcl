# usage: source with CORNER set to slow, typical or fast; corner_libraries then lists its Liberty files

set corner_tag [dict get {slow SS typical TT fast FF} $::env(CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_libraries {}
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                  OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    lappend corner_libraries $lib_dir/asap7sc7p5t_$name
  }
}

# The kit memories ship one timing view, which every corner reads under the SDC's derate.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  lappend corner_libraries $lib_dir/$macro.lib
}
