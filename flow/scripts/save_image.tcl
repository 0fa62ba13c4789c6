set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF_FILES) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $build/placed.def

save_image -width 2000 $build/placed.png
