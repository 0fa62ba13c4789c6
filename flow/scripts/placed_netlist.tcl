set build $::env(BUILD_DIR)

read_db $build/placed.odb
write_verilog -remove_cells {TAPCELL*} $build/placed.v
