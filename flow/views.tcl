source flow/common.tcl
source flow/config_backend.tcl

# one corner a session, since with several loaded a view takes clock to
# output from the slowest
set corner $::env(VIEW_CORNER)
read_timing_views $corner
read_db $flow_dir/8_final.odb
read_spef $flow_dir/8_final.spef

# The port drivers come out of the constraints for the model, because
# write_timing_model would count them into every arc it writes.
set channel [open $::env(SDC_FUNC)]
set text [read $channel]
close $channel
set sdc $flow_dir/8_final_views.sdc
set channel [open $sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}] \n]
close $channel
set ::clock_tree_built 1
read_constraints $sdc

write_timing_model -library_name $::env(TOP)_$corner $flow_dir/8_final_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $flow_dir/8_final.lef
}
puts "views: $flow_dir/8_final_$corner.lib written"
