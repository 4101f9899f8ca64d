# ==============================================================================
# route.tcl
# Global routing layers and capacity
# ==============================================================================

# ------------------------------------------------------------------------------
# Layer capacity
# ------------------------------------------------------------------------------
# The stock 0.25 on every layer left overflow where traffic between the arms
# turns round the inner corner, mostly on the vertical layers (run 04). The
# upper layers carry those long nets and have room to spare, so they give up
# less capacity, while M2 keeps more for pin access under the followpin rails.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# ------------------------------------------------------------------------------
# Pin margins
# ------------------------------------------------------------------------------
# Between the die edge and the core, the global router ran wires along the
# edge on the layers that cross the pins, and the detailed router then found
# no way from those wires into the pins (DRT-0255 on scan_out, run 05). The
# margin in front of each pin edge is closed to the layers that run along it,
# so every wire reaches its pin straight, on the pin's own layer. Each closed
# strip stops 0.2 um short of the core, clear of the followpin rails.
source $::env(SCU_ROOT)/flow/setup.tcl

proc ::scu::close_margin {layers x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  }
}

# South edge, pins on M5 and M7
set clear 0.2
scu::close_margin {M2 M4 M6} 0 0 $::scu::box [expr {$::scu::core_bottom - $clear}]

# West edge, pins on M4 and M6
scu::close_margin {M3 M5 M7} 0 0 [expr {$::scu::core_left - $clear}] $::scu::box

# Notch edge, pins on M5 and M7. Pins above the upper record buffer leave
# along the margin, since the buffer blocks the layers below M5, so the strip
# ends 1 um short of the buffers' west edge.
set record_west $::scu::box
foreach record [scu::instances_of $scu::record_sram] {
  set record_west [expr {min($record_west, [scu::um [[$record getBBox] xMin]])}]
}
scu::close_margin {M2 M4 M6} [expr {$::scu::notch_x + $clear}] [expr {$::scu::notch_y + $clear}] \
  [expr {$record_west - 1.0}] $::scu::half

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
