source [file join [file dirname [info script]] load_corners.tcl]

# fillers
# Fillers only, as decap cells placed after routing can break spacing to the wires. Each flavour
# needs its own, so that the implant layers continue along the rows.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# timing on extracted wires
# EXTRACT_ARGS lets a level extract despite router markers that it lists as open
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[expr {[info exists ::env(EXTRACT_ARGS)] ? $::env(EXTRACT_ARGS) : ""}]
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_clock_skew
report_corners "routed, extracted"
report_design_area

if {[scan_check]} {
  error "scan chains or enables are broken"
}
