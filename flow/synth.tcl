yosys -import
source $::env(KIT_TCL)
source flow/config.tcl

set top $::env(TOP)
set netlist $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
set libs $kit_libs($synth_corner)
set lvt_seq [lsearch -inline -glob $libs *SEQ_LVT*]

# cells and macros as black boxes
foreach lib [concat $libs $kit_macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# the read table size is a package parameter, which no option of the front
# end can reach, so it comes in as the define CRU_OUTSTANDING; synthesis stops
# when the package does not read it rather than quietly keep the default
set defines {-D SYNTHESIS}
if {$::env(OUTSTANDING) ne ""} {
  set package [open rtl/cru_pkg.sv]
  set text [read $package]
  close $package
  if {![string match *CRU_OUTSTANDING* $text]} {
    error "OUTSTANDING=$::env(OUTSTANDING) given, but rtl/cru_pkg.sv does not read the define CRU_OUTSTANDING"
  }
  lappend defines -D CRU_OUTSTANDING=$::env(OUTSTANDING)
}
read_slang {*}$defines --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Arrays become registers an element at a time before Yosys can merge
# their words, so that every flop keeps the name of its RTL element.
yosys proc
yosys flatten
memory_collect
memory_map
opt_clean

# generic synthesis, flat
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc
chformal -remove
delete t:\$print
opt -purge

# Synthesis removes a macro whose read data reaches no output, which would
# only show later as a floorplan without it.
foreach {macro count} $macro_count {
  set found [llength [tee -q -s result.string select -list t:$macro]]
  if {$found != $count} {
    error "synthesis kept $found $macro macros of $count; the RTL leaves the others unread"
  }
}

# flops named after their registers, one bit each
splitnets
yosys rename -wire t:*DFF*

# leaf clock gates only on early enables; the other enable flops get their
# multiplexer back first, so that clockgate leaves them alone
set generic [file rootname $netlist]_generic.json
set ungated [file rootname $netlist]_ungated.txt
write_json $generic
exec python3 flow/gate_select.py $generic --top $top --clock clk --min-flops $clock_gate_min_flops \
  --max-depth $clock_gate_max_depth --max-cone $clock_gate_max_cone \
  --ungated $ungated --report $report_dir/1_synth_gates.txt >@ stdout
file delete $generic
select -read $ungated
dffunmap -ce-only
select -clear

# the test enable goes to scan_en rather than a tie
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
yosys cd $top
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
  connect -port [lindex [split $gate /] end] SE scan_en
}
yosys cd ..

# flops and logic, mapped for delay at SS
dfflibmap -liberty $lvt_seq {*}[concat {*}[lmap cell $kit_dont_use_synth {list -dont_use $cell}]]
opt
setundef -zero
set abc_libs [concat {*}[lmap lib $libs {list -liberty $lib}]]
set abc_dont_use [concat {*}[lmap cell $kit_dont_use_synth {list -dont_use $cell}]]
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" {*}$abc_libs {*}$abc_dont_use
splitnets
opt_clean -purge

# one tie cell per constant pin, so that none drives a net across the die
hilomap -locell {*}$tie_low_cell -hicell {*}$tie_high_cell
insbuf -buf {*}$buffer_cell

# reports and netlist
tee -o $report_dir/1_synth_check.txt check -assert -mapped
tee -o $report_dir/1_synth_stat.txt stat {*}$abc_libs -liberty [lindex $kit_macro_libs 0] -liberty [lindex $kit_macro_libs 1]
write_verilog -noattr -noexpr -nohex -nodec $netlist
