read_db $::env(PICTURE_ODB)

# cells and macros, without the rails and straps that would cover them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
