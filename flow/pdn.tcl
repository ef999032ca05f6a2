# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, sparse M5 and M6 straps up to a mesh on M7, M8 and M9.
# The block's supply pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 2.0
# M8 carries no signals, so its straps stand twice as dense as M9's: a bump between two M8
# straps then has one under its pad, and the M8 between a bump and the queues 20 um away
# carries half the current.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# Every macro carries its supply as M4 strips across its width; M5 straps of both nets cross
# each one at a 2.16 um pitch, so no point of a macro is over 1.1 um from one, and meet the
# core grid's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_2048x39 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# QUEUE GRID
# A sequence queue draws 6 mA in 16.7 x 21.6 um, and sign-off takes it at the centre of its
# pins. Fed only by the core grid, that current ran up to 16 um along two thin M6 straps from
# the nearest M7 strap, 12 to 16 mV of a 26 mV drop. Each queue gets its own M6 and M7 straps
# at 2.16 and 4.32 um, tied to the M8 straps that cross it, so the current comes down on the
# spot.
define_pdn_grid -name queues -voltage_domains CORE -macro -cells {fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid queues -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid queues -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.08
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid queues -layers {M7 M8}
