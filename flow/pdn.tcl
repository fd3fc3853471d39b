# Power grid

# Supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Core grid, pins on M9 for the chip's bumps. pdngen follows the L outline,
# so no strap enters the notch.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.448} -pitch {10.8} -offset {1.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {4.4} -pitch {12.0} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {4.4} -pitch {12.0} -offset {2.0}
# Space the cuts between the M1 and M2 rails 0.54 um apart. At pdngen's
# minimum pitch the two rails of every row held 3.55 million V1 cuts, which
# the detailed router checks in every window, and its memory at a tenth of
# the first pass fell from 14.5 to 10.2 GB with the wider pitch
add_pdn_connect -grid {core} -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
# Spread the via arrays between M6 and M7, and between M8 and M9, because
# pdngen's default cut pitch breaks the kit's via spacing rules there
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids: M5 straps across each macro's M4 supply stripes
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -orient {R0 MY} \
  -cells {fakeram_256x128 fakeram7_256x32 fakeram7_256x34 fakeregfile_32x46} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.5}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
