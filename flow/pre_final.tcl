# Final report settings

# Give M8 and M9 the extraction rules' resistance, because the platform
# leaves them at zero and the grid analysis then stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep the system obstructions of the L outline. The stock final report
# deletes every routing obstruction before writing the DEF and stops on the
# ones that OpenDB reserves for the die's notch (ODB-1111).
rename odb::dbObstruction_destroy ::destroy_obstruction_plain
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  ::destroy_obstruction_plain $obstruction
}
