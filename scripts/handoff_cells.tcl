lassign $argv kit_file cells_file out_dir
source $kit_file

proc cell_names {file} {
  if {[file extension $file] eq ".gz"} {
    set channel [open "|gzip -dc $file"]
  } else {
    set channel [open $file]
  }
  set names {}
  foreach {-> name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]] {
    lappend names $name
  }
  close $channel
  return [lsort -unique $names]
}

# one list a library, the same at every corner
file mkdir $out_dir/cells
set listed {}
set index 0
foreach file $kit_libs(SS) {
  if {![regexp {^(\w+?)_SS_} [file tail $file] -> library]} {
    error "no library name in [file tail $file]"
  }
  set names [cell_names $file]
  foreach corner {TT FF} {
    if {[cell_names [lindex $kit_libs($corner) $index]] ne $names} {
      error "$library has other cells at $corner than at SS"
    }
  }
  if {![llength $names]} {
    error "$library has no cells"
  }
  set slvt [lsearch -all -inline $names *_SL]
  if {[llength $slvt]} {
    error "$library lists SLVT cells: [lrange $slvt 0 4]"
  }
  set channel [open $out_dir/cells/$library.txt w]
  puts $channel [join $names \n]
  close $channel
  lappend listed {*}$names
  incr index
}

# the setup's own list must hold the same cells
set channel [open $cells_file]
set setup_cells [lsort -unique [split [string trim [read $channel]] \n]]
close $channel
if {[lsort -unique $listed] ne $setup_cells} {
  error "the lists by library differ from the setup's $cells_file"
}

# kit files by corner and view
set channel [open $out_dir/cells/libraries.txt w]
foreach corner {SS TT FF} {
  foreach file [concat $kit_libs($corner) $kit_macro_libs] {
    puts $channel "liberty $corner [file tail $file]"
  }
}
foreach file [concat [list $kit_tech_lef] $kit_cell_lefs $kit_macro_lefs] {
  puts $channel "lef [file tail $file]"
}
foreach file $kit_cell_gds {
  puts $channel "gds [file tail $file]"
}
close $channel

puts "handoff_cells: [llength $listed] cells in $index libraries, no SLVT cell"
