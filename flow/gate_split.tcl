# Leaf clock gates that synthesis gave hundreds of registers are split by
# location into copies that each clock at most $gate_split_size of them,
# placed among their registers. Left whole, each needs a subtree of its own,
# whose delay the tree builder adds to every other register and which the
# enable path then loses against the gate's early clock.
set block [ord::get_db_block]
set split_gates 0
set split_copies 0

foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICGx1_* [$master getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= $gate_split_size} continue

  # sinks in bands of the gate's own rows, then along each band, so that
  # every group is compact
  set groups [expr {int(ceil([llength $sinks] / double($gate_split_size)))}]
  set located [lmap iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    list $y $x $iterm
  }]
  set located [lsort -integer -index 0 $located]
  set bands [expr {int(ceil(sqrt($groups)))}]
  set per_band [expr {int(ceil([llength $located] / double($bands)))}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $located [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    set members [lsort -integer -index 1 $members]
    if {$band % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }

  # the first group stays on the gate, each other one gets a copy
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]
  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {![llength $members]} continue
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member y x
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    if {$group == 0} {
      $gate setLocation $centre_x $centre_y
      continue
    }
    set name "[$gate getName]_split$group"
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    [$copy findITerm CLK] connect $clock
    [$copy findITerm ENA] connect $enable
    [$copy findITerm SE] connect $test
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    incr split_copies
  }
  incr split_gates
}
puts "gate split: $split_gates leaf clock gates over $gate_split_size registers, $split_copies copies added"
