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
# margin in front of the south and west edges is closed to the layers that
# run along it, so every wire reaches its pin straight, on the pin's own layer. Each closed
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

# The strips are stored in the database, so a later stage that reads this
# file again for the layer settings (the ECO stage) sets ::scu::margins_closed.
if {![info exists ::scu::margins_closed]} {
  # South edge, pins on M5 and M7
  set clear 0.2
  scu::close_margin {M2 M4 M6} 0 0 $::scu::box [expr {$::scu::core_bottom - $clear}]

  # West edge, pins on M4 and M6
  scu::close_margin {M3 M5 M7} 0 0 [expr {$::scu::core_left - $clear}] $::scu::box

  # Notch edge, last tracks only. Run 10 ran rast_data[36] along the notch
  # edge on the last M6 track (y = 134.096 um) and dropped to M5 there; each
  # via's M5 enclosure (to 134.123) then stood 67 nm from the notch's
  # obstruction, two Metal Spacing violations on M5 that twenty router
  # iterations left. The last tracks under the edge are closed, so no via
  # lands there: M6 from 0.105 um below the edge (its tracks at 134.096 and
  # 134.160) and M4 from 0.09 um (134.076, 134.124, 134.172). The pins (M5
  # and M7, 0.24 um deep) keep M6 at 133.968 and 134.032 (a V5 there ends its
  # M5 enclosure 131 nm from the edge) and M4 at 133.980 and 134.028.
  scu::close_margin {M6} $::scu::half [expr {$::scu::half - 0.105}] $::scu::box $::scu::half
  scu::close_margin {M4} $::scu::half [expr {$::scu::half - 0.09}] $::scu::box $::scu::half
}

# The rest of the notch margin stays open: with its whole strip closed, the
# detailed router found no guide over 30 of its pins (DRT-0222 on
# rast_data[130] to [159], run 05), which leave along the margin over the
# upper record SRAM.

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
