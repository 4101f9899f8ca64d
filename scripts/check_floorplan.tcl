# ==============================================================================
# check_floorplan.tcl
# Holds a placed database to the floorplan and scan targets
# ==============================================================================
#
# Usage: CHECK_ODB=<placed odb> CHECK_CONFIG=flow/config.mk \
#          openroad -no_init -exit scripts/check_floorplan.tcl

set failures 0

proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

proc pass {message} {
  puts "PASS  $message"
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "input $name is missing or unreadable"
    finish
  }
}

# Settings are read from the flow's own file, one 'export NAME = value' a line
set settings [dict create]
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    fail "setting $key is missing from the flow configuration"
    finish
  }
  return [dict get $settings $key]
}

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  fail "cannot read $::env(CHECK_ODB): $message"
  finish
}
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

proc um {dbu} {
  global unit
  return [expr {double($dbu) / $unit}]
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set box            [setting SCU_BOX_UM]
set margin         [setting SCU_MARGIN_UM]
set half           [expr {$box / 2.0}]
set core_right     [expr {$box - $margin}]
set core_top       [expr {$box - $margin}]
set notch_edge     [expr {$half - $margin}]

set utilization_min  0.50
set utilization_max  0.65
set keepout          [setting MACRO_ROWS_HALO_Y]
set channel_min      4.0
set core_chains      15
set tolerance        0.05

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set die [$block getDieArea]
if {abs([um [$die xMax]] - $box) > $tolerance || abs([um [$die yMax]] - $box) > $tolerance} {
  fail "die box is [um [$die xMax]] x [um [$die yMax]] um, the settings give $box"
} else {
  pass "die box $box x $box um"
}

# The notch must hold no row and no cell
set rows_in_notch 0
foreach row [$block getRows] {
  set area [$row getBBox]
  if {[um [$area xMax]] > $half + $tolerance && [um [$area yMax]] > $half + $tolerance} {
    incr rows_in_notch
  }
}
set cells_in_notch 0
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [$inst getBBox]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  # Fill and decap on a routed database are not logic
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  lappend cells $inst
  set cell_area [expr {$cell_area + $size}]
  if {[$inst isPlaced] && [um [$area xMax]] > $half + $tolerance && [um [$area yMax]] > $half + $tolerance} {
    incr cells_in_notch
  }
}
if {$rows_in_notch || $cells_in_notch} {
  fail "notch holds $rows_in_notch rows and $cells_in_notch cells"
} else {
  pass "notch holds no row and no cell"
}

# ------------------------------------------------------------------------------
# Utilization over the notched core
# ------------------------------------------------------------------------------
set core_width   [expr {$box - 2 * $margin}]
# The core's notch runs from (half - margin) to (box - margin) in both axes
set notch_width  [expr {$box - $half}]
set core_area    [expr {$core_width * $core_width - $notch_width * $notch_width}]
set utilization  [expr {($cell_area + $macro_area) / $core_area}]
set figure [format "%.1f%% (cells %.0f um2, macros %.0f um2, notched core %.0f um2)" \
              [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  fail "utilization $figure is outside [expr {100 * $utilization_min}] to [expr {100 * $utilization_max}]%"
} else {
  pass "utilization $figure"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set banks   {}
set records {}
foreach macro $macros {
  switch [[$macro getMaster] getName] {
    fakeram_256x128 { lappend banks $macro }
    fakeram7_64x256 { lappend records $macro }
    default         { fail "unexpected macro [$macro getName]" }
  }
}
if {[llength $banks] != 4 || [llength $records] != 2} {
  fail "found [llength $banks] vertex banks and [llength $records] record buffers, expected 4 and 2"
}

# A pin edge must face at least channel_min of free space inside the core
proc pin_edge_free {macro macros} {
  global channel_min
  set area [$macro getBBox]
  set west [expr {[$macro getOrient] in {R0 MX}}]
  set edge [expr {$west ? [$area xMin] : [$area xMax]}]
  set reach [expr {$west ? $edge - round($channel_min * 1000) : $edge + round($channel_min * 1000)}]
  foreach other $macros {
    if {$other eq $macro} continue
    set box [$other getBBox]
    if {[$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
    set low  [expr {min($edge, $reach)}]
    set high [expr {max($edge, $reach)}]
    if {[$box xMax] > $low && [$box xMin] < $high} {
      return 0
    }
  }
  return 1
}

foreach bank $banks {
  set name [$bank getName]
  set area [$bank getBBox]
  set orient [$bank getOrient]
  if {$orient ni {R0 MY}} {
    fail "bank $name is $orient, expected R0 or MY"
  }
  if {[um [$area xMax]] > $notch_edge + $tolerance || [um [$area yMin]] < $half} {
    fail "bank $name lies outside the northwest arm"
  }
  if {$core_top - [um [$area yMax]] > 2.2} {
    fail "bank $name is [expr {$core_top - [um [$area yMax]]}] um below the north edge"
  }
  if {![pin_edge_free $bank $macros]} {
    fail "bank $name has its pin edge against another macro"
  }
}

# Pairs stand back to back: in west-to-east order the orientations alternate
set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set pattern [lmap bank $ordered {$bank getOrient}]
if {$pattern ne {R0 MY R0 MY}} {
  fail "banks west to east are $pattern, expected R0 MY R0 MY"
} else {
  pass "vertex banks along the north edge as two back-to-back pairs"
}

foreach record $records {
  set name [$record getName]
  set area [$record getBBox]
  if {[$record getOrient] ni {R0 MX}} {
    fail "record buffer $name is [$record getOrient], its pins must face west"
  }
  if {$core_right - [um [$area xMax]] > 0.5 || [um [$area yMax]] > $notch_edge + $tolerance} {
    fail "record buffer $name is not against the east edge of the southeast arm"
  }
  if {![pin_edge_free $record $macros]} {
    fail "record buffer $name has its pin edge against another macro"
  }
}
if {[llength $records] == 2} {
  pass "record buffers against the east edge, pins facing west"
}

# No standard cell inside a macro's keep-out
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set area [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($keepout * $unit)}]
    if {[$area xMax] > [$box xMin] - $halo && [$area xMin] < [$box xMax] + $halo
        && [$area yMax] > [$box yMin] - $halo && [$area yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside a macro keep-out of $keepout um"
} else {
  pass "no cell within $keepout um of a macro"
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Edge, range along it and layers for each interface
set sides {
  {vtx_*       west  upper {M4 M6}}
  {idx_*       west  lower {M4 M6}}
  {rast_*      notch any   {M5 M7}}
  {ring_*      south any   {M5 M7}}
  {core_clk    south any   {M5 M7}}
  {core_rst_n  south any   {M5 M7}}
  {scan_*      south any   {M5 M7}}
}
foreach side $sides {
  lassign $side pattern edge range layers
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern [$bterm getName]]} continue
    incr count
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend wrong [$bterm getName]
      continue
    }
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
        set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
        set layer [[$shape getTechLayer] getName]
        switch $edge {
          west  { set ok [expr {$x < 0.5}] }
          south { set ok [expr {$y < 0.5}] }
          notch { set ok [expr {abs($y - $half) < 0.5 && $x > $half}] }
        }
        if {$range eq "upper" && $y < $half} { set ok 0 }
        if {$range eq "lower" && $y > $half} { set ok 0 }
        if {$layer ni $layers} { set ok 0 }
        if {!$ok} {
          lappend wrong [$bterm getName]
        }
      }
    }
  }
  if {!$count} {
    fail "no port matches $pattern"
  } elseif {[llength $wrong]} {
    fail "[llength $wrong] of $count $pattern ports are off the $edge edge or off [join $layers /]: [lrange $wrong 0 4]"
  } else {
    pass "$count $pattern ports on the $edge edge on [join $layers /]"
  }
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "routing layers are [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], expected M2 to M7"
} else {
  pass "signal routing on M2 to M7"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    if {[[$path cget -layer] getRoutingLevel] > 7} {
      incr high_wires
    }
    while {[$paths getNextShape $shape]} {
      if {[[$shape cget -layer] getRoutingLevel] > 7} {
        incr high_wires
      }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend supply_pins [[$shape getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
if {$high_wires} {
  fail "$high_wires signal wire shapes above M7"
} elseif {$supply_pins ne "M9"} {
  fail "supply pins on [join $supply_pins /], expected M9 alone"
} else {
  pass "no signal above M7, supply pins on M9"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Scan inputs reachable from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

# Output ports reachable from a net through buffers and inverters
proc port_loads {net} {
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[port_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
    }
    set net [$input getNet]
  }
  return ""
}

# The port or flop behind a D pin, through buffers and inverters
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  return NULL
}

set flops {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}

set visited [dict create]
set lengths {}
set chain_failures 0
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set expected_clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or unconnected"
    incr chain_failures
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last NULL
  while {1} {
    set next [scan_loads $net]
    if {![llength $next]} break
    if {[llength $next] > 1} {
      fail "chain $chain forks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]"
      incr chain_failures
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $visited $flop]} {
      fail "chain $chain meets [$flop getName] a second time"
      incr chain_failures
      break
    }
    dict set visited $flop $chain
    if {[clock_port $flop] ne $expected_clock} {
      fail "chain $chain holds [$flop getName] on [clock_port $flop], expected $expected_clock"
      incr chain_failures
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$last eq "NULL" || "scan_out\[$chain\]" ni [port_loads $net]} {
    fail "chain $chain does not reach scan_out\[$chain\]"
    incr chain_failures
  } else {
    set source [data_source $last]
    if {$source in {core_rst_n ring_rst_n} ||
        ([string match *dbInst $source] && [string match SDFH* [[$source getMaster] getName]]
         && [clock_port $source] ne [clock_port $last])} {
      fail "chain $chain ends on synchronizer first stage [$last getName]"
      incr chain_failures
    }
  }
  lappend lengths $length
}

set unchained [expr {[llength $flops] - [dict size $visited]}]
if {$unchained} {
  fail "$unchained of [llength $flops] scan flops are on no chain"
  incr chain_failures
}
set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[llength $core_lengths] == $core_chains} {
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  if {$spread > 1} {
    fail "core chains differ by $spread flops: $core_lengths"
    incr chain_failures
  }
}
if {!$chain_failures} {
  pass "16 chains of [join $lengths /] flops, every flop on one chain, no chain ends on a first stage"
}

finish
