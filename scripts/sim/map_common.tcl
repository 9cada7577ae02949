proc fail {message} {
  puts stderr "[file rootname [file tail $::argv0]]: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# rows of a tab-separated file, comments and the column line left out
proc read_table {path columns} {
  set rows {}
  foreach line [split [string trim [read_file $path]] "\n"] {
    if {[string match "#*" $line] || [regexp {^(chain|instance)\t} $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != $columns} {
      fail "unparsed line in $path: $line"
    }
    lappend rows $fields
  }
  return $rows
}
