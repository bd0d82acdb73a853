source $::env(KIT_TCL)
set_thread_count $::env(THREADS)

set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]

# the specification's limit on idle power, and the share of registers that must get their
# activity from the simulation for the figure to stand
set ratio_limit 0.15
set annotated_floor 0.95

foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(SDC_FUNC)

# extracted parasitics when given, else the platform's estimates on the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $kit_platform/setRC.tcl
  estimate_parasitics -placement
}

# activity table: duration, then name, transitions per ps and duty
proc read_activity {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {![regexp {^duration_ps \S+$} [lindex $lines 0]]} {
    error "$path is not an activity table"
  }
  set table [dict create]
  foreach line [lrange $lines 1 end] {
    if {[llength $line] != 3} {
      error "$path: unreadable line '$line'"
    }
    dict set table [lindex $line 0] [lrange $line 1 2]
  }
  return $table
}

# registers keep their RTL names with a suffix for the flop type, and drive the inverse on QN.
# Macros, the root clock gates and the ports carry the RTL names as they are.
# Yosys widens some register arrays before it maps them to flops. An array of E entries of
# W bits that ends up as N words in the netlist was widened by F = E / N, and its entry e,
# bit b is then bit (e % F) * W + b of word e / F.
proc annotate {table} {
  set shape [dict create]
  dict for {key value} $table {
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $key -> array entry bit]} {
      set entries 0
      set width 0
      if {[dict exists $shape $array]} {
        lassign [dict get $shape $array] entries width
      }
      dict set shape $array [list [expr {max($entries, $entry + 1)}] [expr {max($width, $bit + 1)}]]
    }
  }

  set registers {}
  set words [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set signal ""
    regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] -> signal
    lappend registers $inst $signal
    if {[regexp {^(.*)\[(\d+)\]\[\d+\]$} $signal -> array word]} {
      if {![dict exists $words $array] || [dict get $words $array] <= $word} {
        dict set words $array [expr {$word + 1}]
      }
    }
  }

  set pins {}
  set register_hits 0
  foreach {inst signal} $registers {
    set key $signal
    if {[regexp {^(.*)\[(\d+)\]\[(\d+)\]$} $signal -> array word bit] && [dict exists $shape $array]} {
      lassign [dict get $shape $array] entries width
      set factor [expr {$entries / [dict get $words $array]}]
      if {$factor > 1 && $entries % [dict get $words $array] == 0 && $bit < $factor * $width} {
        set key "$array\[[expr {$word * $factor + $bit / $width}]\]\[[expr {$bit % $width}]\]"
      }
    }
    if {$key eq "" || ![dict exists $table $key]} {
      continue
    }
    lassign [dict get $table $key] density duty
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
        set pin_name [[$iterm getMTerm] getName]
        set pin [sta::find_pin [$inst getName]/$pin_name]
        sta::set_power_pin_activity $pin [expr {$density * 1e12}] \
          [expr {[string match QN* $pin_name] ? 1.0 - $duty : $duty}]
        lappend pins $pin
      }
    }
    incr register_hits
  }

  # macro and root clock gate outputs
  set other_hits 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![[$inst getMaster] isBlock] && ![string match u_gate_*.u_icg $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "OUTPUT" || ![dict exists $table $name.$pin_name]} {
        continue
      }
      lassign [dict get $table $name.$pin_name] density duty
      set pin [sta::find_pin [$inst getName]/$pin_name]
      sta::set_power_pin_activity $pin [expr {$density * 1e12}] $duty
      lappend pins $pin
      incr other_hits
    }
  }

  # input ports, apart from the clocks
  set port_hits 0
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in {clk reg_clk} || ![dict exists $table $name]} {
      continue
    }
    lassign [dict get $table $name] density duty
    set pin [sta::get_port_pin $port]
    sta::set_power_pin_activity $pin [expr {$density * 1e12}] $duty
    lappend pins $pin
    incr port_hits
  }
  return [list [expr {[llength $registers] / 2}] $register_hits $other_hits $port_hits $pins]
}

# standard cells apart from the macros, in mW; an activity table that annotates too little
# stops the check before any power is reported
proc measure {label path} {
  set table [read_activity $path]
  lassign [annotate $table] registers register_hits other_hits port_hits pins
  set gates 0
  foreach inst [get_cells -quiet u_gate_*.u_icg] {
    if {[dict exists $table [get_full_name $inst].GCLK]} {
      incr gates
    }
  }
  set fraction [expr {$registers ? double($register_hits) / $registers : 0.0}]
  puts [format "%s: %d of %d registers annotated (%.2f%%), %d macro and gate outputs, %d input ports, %d of 5 root gates" \
    $label $register_hits $registers [expr {100.0 * $fraction}] $other_hits $port_hits $gates]
  if {$fraction < $::annotated_floor || $gates != 5} {
    puts [format "idle_power: FAIL %s annotates %.2f%% of the registers (at least %.0f%% needed) and %d of the 5 root clock gates" \
      $label [expr {100.0 * $fraction}] [expr {100.0 * $::annotated_floor}] $gates]
    exit 1
  }

  set power [sta::design_power [sta::cmd_scene]]
  set total [expr {1e3 * [lindex $power 3]}]
  set macro [expr {1e3 * [lindex $power 19]}]
  set cells [expr {$total - $macro}]
  puts [format "%s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW apart" \
    $label $cells [expr {1e3 * [lindex $power 7]}] [expr {1e3 * [lindex $power 11]}] [expr {1e3 * [lindex $power 15]}] $macro]
  foreach pin $pins {
    sta::unset_power_pin_activity $pin
  }
  return $cells
}

set full [measure "full load" $::env(POWER_FULL)]
set idle [measure "idle" $::env(POWER_IDLE)]

if {$full <= 0.0} {
  puts "idle_power: FAIL full-load power is $full mW"
  exit 1
}
set ratio [expr {$idle / $full}]
set verdict [expr {$ratio <= $ratio_limit ? "PASS" : "FAIL"}]
puts [format "idle_power: corner %s, idle %.3f mW, full load %.3f mW, ratio %.2f%%, limit %.0f%%, %s" \
  $corner $idle $full [expr {100.0 * $ratio}] [expr {100.0 * $ratio_limit}] $verdict]
if {$verdict ne "PASS"} {
  exit 1
}
