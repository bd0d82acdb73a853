lassign $argv netlist chains out_dir
set jobs [expr {[info exists env(SCAN_JOBS)] ? $env(SCAN_JOBS) : 3}]

proc fail {message} {
  puts "scan_shift: FAIL, $message"
  exit 1
}

proc elapsed {start} {
  format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]
}

if {[llength $argv] != 3} {
  fail "usage: tclsh scripts/scan_shift.tcl NETLIST CHAIN_LIST OUTPUT_FOLDER"
}
if {![info exists env(KIT_TCL)]} {
  fail "KIT_TCL is not set"
}
foreach {what file} [list netlist $netlist "chain list" $chains "kit settings" $env(KIT_TCL)] {
  if {![file isfile $file]} {
    fail "no $what at $file"
  }
}
source $env(KIT_TCL)
file mkdir $out_dir

# cell models from the kit's Liberty, read in place
set start [clock milliseconds]
set script ""
foreach lib $kit_libs(SS) {
  append script "read_liberty -ignore_miss_func $lib; "
}
append script "write_verilog -noattr $out_dir/cells.v"
if {[catch {exec yosys -q -l $out_dir/cells.log -p $script} result]} {
  fail "yosys could not read the Liberty: $result"
}

# models that exist, by module name
set models {}
foreach file [concat [list $out_dir/cells.v scripts/scan_shift.sv] [glob rtl/models/*.sv]] {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    dict set models $name 1
  }
  foreach {-> name} [regexp -all -inline -line {^`SCAN_SHIFT_CLOCK_GATE\((\w+)\)} $text] {
    dict set models $name 1
  }
}

# Taps and fillers have no pins and no model, so they get an empty module.
# Any other cell without a model stops the run.
set channel [open $netlist]
set text [read $channel]
close $channel
set physical {}
foreach {-> cell} [regexp -all -inline -line {^\s*(\w+)\s+\S+\s*\(\s*\);} $text] {
  if {![dict exists $models $cell]} {
    dict set physical $cell 1
  }
}
set missing {}
foreach {-> cell} [regexp -all -inline -line {^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(} $text] {
  if {$cell ni {module} && ![dict exists $models $cell] && ![dict exists $physical $cell]} {
    dict set missing $cell 1
  }
}
if {[dict size $missing]} {
  fail "no model for [join [dict keys $missing] {, }]"
}
set channel [open $out_dir/physical.v w]
foreach cell [dict keys $physical] {
  puts $channel "module $cell;\nendmodule"
}
close $channel
puts "scan_shift: cell models ready in [elapsed $start], [dict size $physical] pinless cells left empty"

# Every scan flop gets its D pin from a testbench bit that is random at each
# quarter period, edges included. Verilator has two states, so random bits
# stand for the unknown that a crossing or a hold miss can leave there. A flop
# that captured D in shift would then lose the bits shifted through it.
set channel [open $chains]
set flops {}
foreach {-> name} [regexp -all -inline -line {^flop (\S+)} [read $channel]] {
  dict set flops $name 1
}
close $channel
set copy ""
set at 0
set unknowns 0
set first_stages 0
foreach match [regexp -all -indices -inline {\n\s*SDF\w+\s+(?:\\\S+|\w+)\s*\([^;]*\);} $text] {
  lassign $match from to
  set instance [string range $text $from $to]
  regexp {SDF\w+\s+\\?(\S+)} $instance -> name
  if {[regsub {\.D\([^()]*\)} $instance ".D(scan_shift_unknown\[$unknowns\])" instance] != 1} {
    fail "no single D connection on scan flop $name"
  }
  dict unset flops $name
  incr first_stages [regexp {(^|[./])stage1_q([\[$]|$)} $name]
  append copy [string range $text $at [expr {$from - 1}]] $instance
  set at [expr {$to + 1}]
  incr unknowns
}
append copy [string range $text $at end]
if {[dict size $flops]} {
  fail "[dict size $flops] flops of the chain list are no scan flops of the netlist, [lindex [dict keys $flops] 0] among them"
}
if {!$first_stages} {
  fail "no synchronizer first stage (stage1_q) among the scan flops"
}
if {![regsub {(\nmodule cru \()([^;]*\);\n)} "\n$copy" "\\1scan_shift_unknown,\n    \\2  input \[[expr {$unknowns - 1}]:0\] scan_shift_unknown;\n" copy]} {
  fail "no module cru in $netlist"
}
set channel [open $out_dir/netlist.v w]
puts -nonewline $channel [string range $copy 1 end]
close $channel
puts "scan_shift: D pins of $unknowns scan flops random in shift, $first_stages of them synchronizer first stages"

# build
set start [clock milliseconds]
set command [list verilator --binary -j $jobs --top-module scan_shift_tb -GUNKNOWNS=$unknowns --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING --output-split 5000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  --Mdir $out_dir/obj -o Vscan_shift_tb \
  scripts/scan_shift.sv $out_dir/cells.v $out_dir/physical.v {*}[glob rtl/models/*.sv] $out_dir/netlist.v]
if {[catch {exec {*}$command > $out_dir/build.log 2>@1}]} {
  exec tail -n 20 $out_dir/build.log >@ stdout
  fail "the simulation did not build, see $out_dir/build.log"
}
puts "scan_shift: built in [elapsed $start]"

# shift
set start [clock milliseconds]
if {[catch {exec $out_dir/obj/Vscan_shift_tb +chains=$chains > $out_dir/run.log 2>@1}]} {
  exec tail -n 20 $out_dir/run.log >@ stdout
  fail "the simulation stopped with an error, see $out_dir/run.log"
}
set channel [open $out_dir/run.log]
set lines [split [string trim [read $channel]] \n]
close $channel
set report [lsearch -all -inline -glob $lines {scan_shift: *}]
puts [join [lrange $report 0 end-1] \n]
puts "scan_shift: simulated in [elapsed $start]"
if {[lindex $report end] ne "scan_shift: PASS"} {
  fail "see $out_dir/run.log"
}
puts "scan_shift: PASS, every chain of $netlist shifts as listed in $chains, with every D pin random"
