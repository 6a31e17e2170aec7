# Power grid: rails on M1 and M2, a strap mesh from M5 up to M9, M5 over the macros

source flow/common.tcl
load_stage 3_scan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with its block pins on M9 for the bumps above
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0
# M8 and M9 carry no signals, so they are made wide. M8 runs at twice the M7 density
# with the 1 um spacing of wide metal, and M9 stays just under the 4 um of M9.W.5.
# Sign-off feeds each bump into a square as wide as the M9 strap under it, and at
# 1.6 um the spread from that square was three quarters of the drop.
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 2.0
# the offset puts each VDD and VSS bump point on a strap of its own net
add_pdn_stripe -grid core -layer M9 -width 3.92 -spacing 1.48 -pitch 10.8 -offset 0.9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 stand closer than
# the deck allows (V6 spacing, and V8 in the layout), so their cuts get a wider pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Each macro's M4 rails are crossed by M5 straps, joined to the core M6
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
save_stage 3_pdn.odb
