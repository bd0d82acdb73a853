read_db $::env(PICTURE_ODB)

# cells and macros, without the grid straps over them
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 720 {*}$options $::env(PICTURE_PNG)
