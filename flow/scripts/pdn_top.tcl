add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails, a mesh up to M7, and M8/M9 for supply only
# M8 and M9 carry no signals, so their straps stand every 10.8 um: with the spine's cells in 23% fewer
# rows than at release 1.0, the straps every 21.6 um were half the supply pins and twice the resistance
# above M7 that the same current now crosses in a smaller area.
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# wider cut pitches on V6 and V8, whose default arrays break the via spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 supply straps meet the M6 straps above them
define_pdn_grid -name tiles -macro -cells $::env(BLOCKS) -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M5 M6}

# memories: their own M5 straps over the M4 supply pins, clear of the pin edge on the west
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
