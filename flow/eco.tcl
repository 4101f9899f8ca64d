# ==============================================================================
# eco.tcl
# Hooks on the routed database
# ==============================================================================

# ------------------------------------------------------------------------------
# Upper layers
# ------------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# ------------------------------------------------------------------------------
# Notch obstructions
# ------------------------------------------------------------------------------
# The database marks its own obstructions over the notch of the die polygon
# as system-reserved, and the stock final report, which deletes every
# obstruction before it writes the DEF, stops on them (ODB-1111, run 08).
# They are cleared of that mark here, ahead of 6_final.odb, which keeps them.
set notch_obstructions 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction isSystemReserved]} {
    $obstruction setIsSystemReserved 0
    incr notch_obstructions
  }
}
puts "eco.tcl: $notch_obstructions system-reserved obstructions cleared of the mark"
