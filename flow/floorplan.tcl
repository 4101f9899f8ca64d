# ==============================================================================
# floorplan.tcl
# Notch keep-outs and port placement
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------
# The die is the notched polygon. initialize_floorplan leaves the notch without
# rows and covers it with a hard placement blockage and an obstruction on every
# layer, because the placer, router and grid generator work in the bounding
# box. Stop here if that ever changes.
set covered 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {![$blockage isSoft]
      && [$area xMin] <= [scu::dbu $scu::half] && [$area yMin] <= [scu::dbu $scu::half]
      && [$area xMax] >= [scu::dbu $scu::box]  && [$area yMax] >= [scu::dbu $scu::box]} {
    set covered 1
  }
}
if {!$covered} {
  error "no hard placement blockage covers the notch"
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
source $::env(SCU_ROOT)/flow/pins.tcl
