set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$build/placed.def"}]
set image [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "$build/placed.png"}]
read_def $def

save_image -width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}] $image
