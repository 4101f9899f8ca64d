# ==============================================================================
# macros.tcl
# Vertex banks and record buffers by query
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

# Macro origins go on 0.432 um in x (sites and M5 tracks) and 2.16 um in y
# (rows and M4 tracks), so every M4 pin lands on a track.
set x_step 0.432
set y_step 2.16

# ------------------------------------------------------------------------------
# Vertex banks
# ------------------------------------------------------------------------------
# Four banks in a row along the north edge of the northwest arm, as two
# back-to-back pairs. The first bank of a pair faces west (R0) and the second
# east (MY), so every pin edge faces a channel. The channel between the pairs
# serves two pin edges and is the widest.
set banks [scu::instances_of $scu::vertex_sram]
if {[llength $banks] != 4} {
  error "expected 4 $scu::vertex_sram instances, found [llength $banks]"
}

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [scu::um [$bank_master getWidth]]
set bank_height [scu::um [$bank_master getHeight]]

set arm_width   [expr {$scu::notch_x - $scu::core_left}]
set free_width  [expr {$arm_width - 4 * $bank_width}]
set west_gap    [scu::snap [expr {$free_width * 0.30}] $x_step]
set middle_gap  [scu::snap [expr {$free_width * 0.45}] $x_step]
set bank_y      [scu::snap [expr {$scu::core_top - $bank_height}] $y_step]

set pair_x(0) [scu::snap [expr {$scu::core_left + $west_gap}] $x_step]
set pair_x(1) [expr {$pair_x(0) + 2 * $bank_width + $middle_gap}]

foreach bank $banks pair {0 0 1 1} side {0 1 0 1} {
  set x [expr {$pair_x($pair) + $side * $bank_width}]
  set orient [expr {$side ? "MY" : "R0"}]
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] \
    -orientation $orient -exact
}

# ------------------------------------------------------------------------------
# Record buffers
# ------------------------------------------------------------------------------
# Both halves stand against the east edge of the southeast arm with their pins
# facing west, one flush with the core bottom and one just under the notch.
set records [scu::instances_of $scu::record_sram]
if {[llength $records] != 2} {
  error "expected 2 $scu::record_sram instances, found [llength $records]"
}

set record_master [[lindex $records 0] getMaster]
set record_width  [scu::um [$record_master getWidth]]
set record_height [scu::um [$record_master getHeight]]
set record_x      [scu::snap [expr {$scu::core_right - $record_width}] $x_step]

set record_y(0) [expr {ceil($scu::core_bottom / $y_step) * $y_step}]
set record_y(1) [scu::snap [expr {$scu::notch_y - $record_height}] $y_step]

foreach record $records index {0 1} {
  place_macro -macro_name [$record getName] \
    -location [list $record_x $record_y($index)] -orientation R0 -exact
}

# ------------------------------------------------------------------------------
# Fixed from here on
# ------------------------------------------------------------------------------
foreach inst [concat $banks $records] {
  $inst setPlacementStatus FIRM
}
