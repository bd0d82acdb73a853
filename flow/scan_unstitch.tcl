# The chains come apart so that they can be stitched again on the clock
# nets of the built tree. Scan inputs are opened, the chains' own latches
# and buffers removed, and then every buffer left without loads or without a
# driver, which takes out the repeaters that repair put on the scan wires.
set block [ord::get_db_block]
set opened 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    incr opened
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_(lockup|hop|out_driver|in_buffer)_} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

proc scan_dangling {net} {
  if {$net eq "NULL"} {
    return 1
  }
  return [expr {![llength [$net getBTerms]] && [llength [$net getITerms]] <= 1}]
}

set repeaters 0
set pass 0
while 1 {
  set found {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} continue
    if {[scan_dangling $output] || [scan_dangling $input]} {
      lappend found $inst
    }
  }
  if {![llength $found]} break
  foreach inst $found {
    odb::dbInst_destroy $inst
  }
  incr repeaters [llength $found]
  incr pass
  if {$pass > 50} {
    error "scan: buffers still dangle after 50 passes"
  }
}

set nets 0
foreach net [$block getNets] {
  if {[regexp {^scan_\d+_\d+$} [$net getName]] && [llength [$net getITerms]] <= 1} {
    odb::dbNet_destroy $net
    incr nets
  } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr nets
  }
}
puts "scan: $opened scan inputs opened, $removed chain cells and $repeaters repeaters removed, $nets empty nets"
