# LVT comes first, because the first flavour gives the flops, clock gates
# and tie cells; SLVT is left out

set out_dir [lindex $argv 0]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flavours {LVT RVT}
set corners {SS TT FF}
set groups {AO INVBUF OA SEQ SIMPLE}
set macros $env(MACROS)

if {![file isdirectory $lib_dir]} {
  error "no ASAP7 Liberty under $lib_dir"
}

# Liberty by corner
foreach corner $corners {
  set libs($corner) {}
}
foreach flavour $flavours {
  foreach group $groups {

    # a group can ship several dates at one corner: take the newest date
    # that exists at all three corners, so every corner reads the same release
    set common {}
    foreach corner $corners {
      set dates {}
      foreach file [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] {
        regexp {_nldm_(\d+)\.lib} [file tail $file] -> date
        lappend dates $date
      }
      if {$corner eq "SS"} {
        set common $dates
      } else {
        set common [lmap date $common {expr {$date in $dates ? $date : [continue]}}]
      }
    }
    if {![llength $common]} {
      error "no $group $flavour Liberty at every corner in $lib_dir"
    }
    set date [lindex [lsort -integer $common] end]

    foreach corner $corners {
      lappend libs($corner) [lindex [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*] 0]
    }
  }
}

# layout views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach flavour $flavours {
  set tag [string range $flavour 0 0]
  lappend cell_lefs [lindex [glob $platform/lef/asap7sc7p5t_28_${tag}_1x_*.lef] 0]
  lappend cell_gds [lindex [glob $platform/gds/asap7sc7p5t_28_${tag}_*.gds] 0]
}
set macro_lefs [lmap macro $macros {file join $platform lef $macro.lef}]
set macro_libs [lmap macro $macros {file join $platform lib NLDM $macro.lib}]
foreach file [concat [list $tech_lef] $cell_lefs $cell_gds $macro_lefs $macro_libs] {
  if {![file exists $file]} {
    error "kit file missing: $file"
  }
}

# cell names
set cells {}
foreach file $libs(SS) {
  if {[file extension $file] eq ".gz"} {
    set channel [open "|gzip -dc $file"]
  } else {
    set channel [open $file]
  }
  foreach {-> name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $channel]] {
    lappend cells $name
  }
  close $channel
}
set cells [lsort -unique $cells]
foreach name $cells {
  if {![regexp {_ASAP7_75t_[LR]$} $name]} {
    error "unexpected cell $name in the RVT and LVT Liberty"
  }
}

# The platform's own list bars the xp and x1p sizes to ease routing.
# DFFHQx4 and DFFLQx4 are kept out because they have no scan twin, and abc
# must not pick scan flops or clock gates on its own.
set dont_use_place {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set dont_use_synth [concat $dont_use_place {SDF* ICG*}]

# run-time lists
file mkdir $out_dir
set kit [open $out_dir/kit.tcl.new w]
puts $kit "set kit_flavours [list $flavours]"
puts $kit "set kit_tech_lef [list $tech_lef]"
puts $kit "set kit_cell_lefs [list $cell_lefs]"
puts $kit "set kit_cell_gds [list $cell_gds]"
puts $kit "set kit_macros [list $macros]"
puts $kit "set kit_macro_lefs [list $macro_lefs]"
puts $kit "set kit_macro_libs [list $macro_libs]"
foreach corner $corners {
  puts $kit "set kit_libs($corner) [list $libs($corner)]"
}
puts $kit "set kit_dont_use_synth [list $dont_use_synth]"
puts $kit "set kit_dont_use_place [list $dont_use_place]"
puts $kit "set kit_platform [list $platform]"
close $kit

set list [open $out_dir/cells.txt.new w]
puts $list [join $cells \n]
close $list

# rewrite only on a change of content, so later stages keep their stamps
foreach name {kit.tcl cells.txt} {
  set new $out_dir/$name.new
  set old $out_dir/$name
  if {[file exists $old]} {
    set channel [open $old]
    set before [read $channel]
    close $channel
    set channel [open $new]
    set after [read $channel]
    close $channel
    if {$before eq $after} {
      file delete $new
      continue
    }
  }
  file rename -force $new $old
}

puts "setup: [llength $cells] cells in [join $flavours { and }], [llength $libs(SS)] Liberty files a corner"
