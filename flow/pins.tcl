# ==============================================================================
# pins.tcl
# Ports by interface on their edges
# ==============================================================================

# A pin's centre line lies on a routing track of its layer. Pins between
# tracks left the detailed router without access on M7 (DRT-0255, run 05).
proc ::scu::on_track {layer_name along} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set origin [lindex $lines 0]
  set pitch  [expr {[lindex $lines 1] - $origin}]
  set dbu    [ord::microns_to_dbu $along]
  set snapped [expr {$origin + round(double($dbu - $origin) / $pitch) * $pitch}]
  return [ord::dbu_to_microns $snapped]
}

# Spreads ports evenly over a stretch of one edge, alternating layers. A pin
# lies wholly inside the die, with its inner end pointing into the core.
proc ::scu::place_ports {ports edge from to layers} {
  set length 0.24
  set count  [llength $ports]
  set step   [expr {($to - $from) / $count}]
  set index  0
  foreach port [lsort -dictionary $ports] {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [scu::on_track $layer [expr {$from + ($index + 0.5) * $step}]]
    set width [expr {[[[[ord::get_db] getTech] findLayer $layer] getWidth] / 1000.0}]
    switch $edge {
      west  { set location [list [expr {$length / 2}] $along]
              set size     [list $length $width] }
      south { set location [list $along [expr {$length / 2}]]
              set size     [list $width $length] }
      notch { set location [list $along [expr {$::scu::half - $length / 2}]]
              set size     [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc ::scu::port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

set box  $::scu::box
set half $::scu::half

# ------------------------------------------------------------------------------
# West edge: vertex write above, index stream below
# ------------------------------------------------------------------------------
set west_layers {M4 M6}

scu::place_ports [scu::port_names {vtx_*}] west \
  [expr {$half + 2.0}] [expr {$box - 2.0}] $west_layers
scu::place_ports [scu::port_names {idx_*}] west \
  [expr {$half * 0.25}] [expr {$half - 2.0}] $west_layers

# ------------------------------------------------------------------------------
# South edge: ring, clocks and resets, scan
# ------------------------------------------------------------------------------
# The ring node and the configuration sit in the southwest corner beside their
# pins, and the clock enters near the middle so that its tree reaches both arms.
set south_layers {M5 M7}

scu::place_ports [scu::port_names {scan_in[15] scan_out[15]}] south \
  [expr {$box * 0.03}] [expr {$box * 0.06}] $south_layers
scu::place_ports [scu::port_names {ring_in_*}] south \
  [expr {$box * 0.07}] [expr {$box * 0.19}] $south_layers
scu::place_ports [scu::port_names {ring_clk ring_rst_n}] south \
  [expr {$box * 0.20}] [expr {$box * 0.22}] $south_layers
scu::place_ports [scu::port_names {ring_out_*}] south \
  [expr {$box * 0.23}] [expr {$box * 0.35}] $south_layers
scu::place_ports [scu::port_names {core_rst_n core_clk}] south \
  [expr {$box * 0.40}] [expr {$box * 0.42}] $south_layers
scu::place_ports [scu::port_names {scan_en}] south \
  [expr {$box * 0.45}] [expr {$box * 0.46}] $south_layers

# Chains 0 to 14 cover the core, so their ports are spread under the
# southeast arm with each chain's input beside its output.
set step [expr {($box * 0.46) / 15}]
for {set chain 0} {$chain < 15} {incr chain} {
  set from [expr {$box * 0.50 + $chain * $step}]
  scu::place_ports [list scan_in\[$chain\] scan_out\[$chain\]] south \
    $from [expr {$from + $step / 2}] $south_layers
}

# ------------------------------------------------------------------------------
# Notch edge: rasterizer link
# ------------------------------------------------------------------------------
scu::place_ports [scu::port_names {rast_*}] notch \
  [expr {$half + 2.0}] [expr {$box - 4.0}] $south_layers
