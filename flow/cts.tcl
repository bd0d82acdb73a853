source flow/common.tcl
source flow/shift_paths.tcl
source flow/config_backend.tcl

read_corner_views
read_db $flow_dir/4_scan.odb
read_constraints $::env(SDC_FUNC)

source $kit_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
source flow/wire_rc.tcl
set_wire_estimates
set_dont_use $kit_dont_use_place
set_routing_layers -signal [join $route_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# clock root in the centre channel, just south of the root gates
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_\w+[./]u_icg$} [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 5} {
  error "expected five root clock gates, found [llength $gates]"
}
set root_x [tcl::mathfunc::min {*}[lmap gate $gates {[$gate getBBox] xMin}]]
set root_y [tcl::mathfunc::min {*}[lmap gate $gates {[$gate getBBox] yMin}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
insert_buffer -net clk -buffer_cell $clock_root_buffer -buffer_name clock_root -net_name clk_root \
  -location [list [microns $root_x] [microns [expr {$root_y - $row_height}]]]

# The root buffer drives the root gates and one buffer for the
# free-running branch, all beside it, and the tree builder starts below
# them. Left to itself, it hung the root gates on the leaves of a tree over
# the whole die, 350 ps after the root at SS.
set root_buffer ""
foreach iterm [[$block findNet clk] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
set root_net [[$root_buffer findITerm Y] getNet]
if {$clock_trunk} {
  set free [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clock_free]
  set free_net [odb::dbNet_create $block clk_free]
  $free_net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $gates} continue
    $iterm disconnect
    $iterm connect $free_net
  }
  [$free findITerm A] connect $root_net
  [$free findITerm Y] connect $free_net
  $free setLocation $root_x [expr {$root_y - 2 * $row_height}]
  $free setPlacementStatus PLACED
  detailed_placement
}

# The SRAM clock pins come off before the tree and go back onto the
# register tree after it. Left on, the tree builder gives the macros a tree
# of their own that clocks them well ahead of the flops around them.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  dict set macro_clocks $inst [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [dict size $macro_clocks] SRAM clock pins set aside"

set_max_transition $clock_max_slew -clock_path [all_clocks]
set tree_args {}
if {$clock_trunk} {
  set tree_nets [list clk_free [[[$block findBTerm reg_clk] getNet] getName]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  set tree_args [list -clk_nets $tree_nets]
  puts "cts: trees below [llength $tree_nets] nets"
}
# Clusters of up to 30 registers within 60 um, against the builder's own
# choice of 10 within 50 um, leave fewer levels below each root gate.
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets {*}$tree_args

# The tree builder clones a clock gate that drives many sinks and leaves
# the clone's clock pin open; it takes the clock of its original.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL"} continue
  if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original] || [$block findInst $original] eq "NULL"} {
    error "clock gate [$inst getName] has no clock"
  }
  $iterm connect [[[$block findInst $original] findITerm CLK] getNet]
  puts "cts: clone [$inst getName] clocked like $original"
}
global_connect

# nets below a clock net, through the tree's own buffers and no clock gate
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}

# Each SRAM goes onto the nearest leaf net of its own register tree. Where
# none lies within reach, it takes the nearest net of that tree that feeds
# any sink, whose earlier clock makes up for the longer wire.
dict for {inst name} $macro_clocks {
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set leaf ""
  set branch ""
  foreach net [tree_nets [$block findNet $name]] {
    set masters [lmap load [$net getITerms] {
      expr {[$load isInputSignal] ? [[[$load getInst] getMaster] getName] : [continue]}
    }]
    if {![llength [lsearch -all -inline -not -glob $masters BUF*]]} continue
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$branch eq "" || $distance < [lindex $branch 0]} {
      set branch [list $distance $net]
    }
    if {[llength [lsearch -all -regexp $masters {^(DFF|SDF)}]] && ($leaf eq "" || $distance < [lindex $leaf 0])} {
      set leaf [list $distance $net]
    }
  }
  if {$leaf ne "" && [microns [lindex $leaf 0]] <= $macro_clock_reach} {
    set best $leaf
  } elseif {$branch ne ""} {
    set best $branch
  } else {
    error "no net of the $name tree can clock [$inst getName]"
  }
  lassign $best distance net
  $iterm connect $net
  puts [format "cts: %-28s on %-32s %6.1f um from its driver" [$inst getName] [$net getName] [microns $distance]]
}

# port budgets follow the tree once the clocks are propagated
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FUNC)

# gated branches brought level with the latest registers
source flow/clock_balance.tcl

# chains stitched again on the leaf nets of the tree
source flow/scan_unstitch.tcl
set scan_chain_file $flow_dir/scan_chains_tree.txt
source flow/scan_stitch.tcl
detailed_placement

# slew and load repair, then timing repair at both corners
estimate_parasitics -placement
repair_slews
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -verbose

# The functional constraints hold scan_en low, which leaves the chains
# untimed. It is freed for hold repair, so that shift paths are repaired
# too, and held again after it.
free_shift_paths
# hold repair stops with an error once it reaches its buffer budget; the
# buffers placed by then stay, and the misses left are reported below
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
  puts "cts: WARNING hold repair stopped: $message"
}
hold_shift_paths
detailed_placement
check_placement -verbose
global_connect
check_supplies 0

# timing with estimated wires
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/5_cts_setup.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 10 -format full_clock_expanded -digits 1 > $report_dir/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_cts_electrical.rpt
report_clock_skew -setup > $report_dir/5_cts_skew.rpt
report_design_area
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps (SS), hold WNS %.1f ps (FF), %.1f ps (SS)" \
  [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}] \
  [expr {1e12 * [sta::worst_slack_scene $fast min]}] [expr {1e12 * [sta::worst_slack_scene $slow min]}]]
puts "cts: [llength [$block getInsts]] instances"

write_db $flow_dir/5_cts.odb
