# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps serve the top's own cells and stop at the slices. M7 to M9 run over the
# whole die. Via pitches keep the deck's cut spacing on V6 and V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0
# M8 carries no signal, so its straps stand at the slices' M6 pitch and keep the M7 runs short.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice brings its supply pins on its own M6 straps, whose current runs along them to the
# nearest M7 strap. At the core's 10.8 um pitch the M6 runs took more than half of a 5.65% drop, so
# M7 straps stand at 2.16 um over the slices, where the top routes almost no signal.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells wvac_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.192 -pitch 2.16 -offset 1.5
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
