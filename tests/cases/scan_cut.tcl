# A copy of the placed design with the scan input of one flop cut and the
# first lockup latch taken out, its input wired straight to its load

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    puts "scan_cut: scan input of [$inst getName] cut"
    [$inst findITerm SI] disconnect
    break
  }
}

set latches [lmap inst [$block getInsts] {expr {[string match DLL* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {![llength $latches]} {
  error "no lockup latch in the design"
}
set latch [lindex $latches 0]
set name [$latch getName]
set data [[$latch findITerm D] getNet]
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
  if {[$iterm getInst] ne $latch} {
    $iterm disconnect
    $iterm connect $data
  }
}
odb::dbInst_destroy $latch
puts "scan_cut: lockup latch $name taken out"

write_db $::env(SCAN_BAD_ODB)
