# ==============================================================================
# eco_vt.tcl
# Setup ECO by threshold swap on the routed database
# ==============================================================================

# LVT, RVT and SLVT versions of an ASAP7 cell share one layout apart from the
# implant, so a swap between them keeps every pin shape and every wire. This
# stage repairs setup on the input's own extraction by such swaps alone and
# writes 5_route.odb without routing anything; a swap that would change a
# cell's size or pins stops it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
source $::env(SCU_ROOT)/flow/setup.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SCU_ROOT)/flow/gyula_scu.sdc
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/5_route_in.spef
if {![file exists $spef]} {
  error "eco_vt: $spef is missing"
}
read_spef -corner slow $spef
read_spef -corner fast $spef

# The resizer reports every swap to the global router, which must hold the
# routes by then: without this, the first swap crashed OpenROAD in
# GRouteDbCbk::instItermsDirty (first try of this stage on run 08).
global_route -start_incremental

proc ::scu::vt_report {label} {
  puts "eco_vt $label:"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
}
::scu::vt_report "before"

set old_masters [dict create]
foreach inst [$block getInsts] {
  dict set old_masters [$inst getName] [$inst getMaster]
}

# ------------------------------------------------------------------------------
# Setup repair by threshold swap
# ------------------------------------------------------------------------------
# A faster cell also shortens the hold paths through it. The first try of this
# stage on run 08 met setup (+5.1 ps from -68.1) but left 115 hold endpoints
# negative at FF where 3 had been, most of them scan hops behind flops swapped
# to SLVT. So each round puts back every swap whose cell now lies on a hold
# path under the hold margin, bars that cell from swapping, and repairs setup
# again around it.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]

proc ::scu::hold_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set barred {}
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -verbose
  ::scu::vt_report "after setup repair, round $round"

  set restored 0
  foreach inst [$block getInsts] {
    set old [dict get $old_masters [$inst getName]]
    if {$old eq [$inst getMaster]} {
      continue
    }
    if {[::scu::hold_slack $inst] < $hold_margin} {
      $inst swapMaster $old
      lappend barred $inst
      incr restored
    }
  }
  puts "eco_vt: round $round put back $restored swaps on hold paths under $hold_margin ps"
  if {$restored == 0} {
    break
  }
  foreach inst $barred {
    set_dont_touch [get_cells [$inst getName]]
  }
  ::scu::vt_report "after round $round"
}
foreach inst $barred {
  unset_dont_touch [get_cells [$inst getName]]
}
::scu::vt_report "after"

# ------------------------------------------------------------------------------
# Slew repair by threshold swap
# ------------------------------------------------------------------------------
# Run 12's global route left 4 pins over the 320 ps limit (scan-in pins at the
# ends of long chain hops, a flop's QN), which a buffer would fix only with a
# new detailed route. The driver of each such net goes to SLVT instead; where
# the driver already is SLVT, the round after swaps the cells that drive its
# inputs. A swap that leaves a hold path under the margin is put back. Clock
# nets are left alone, since a swap there moves the clock arrivals.
proc ::scu::slew_violators {} {
  sta::redirect_string_begin
  set failed [catch {report_check_types -max_slew -violators} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    error "eco_vt: slew report failed: $message"
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      error "eco_vt: slew report line not understood: $line"
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "eco_vt: [sta::max_slew_violation_count] slew violations, none read from the report"
  }
  return [lsort -unique $pins]
}

proc ::scu::driver_cells {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    if {[get_ports -quiet $pin_name] ne ""} {
      return {}
    }
    error "eco_vt: no pin or port $pin_name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    return {}
  }
  set cells {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend cells [get_cells -of_objects $driver]
  }
  return $cells
}

proc ::scu::to_slvt {inst} {
  set old [$inst getMaster]
  if {![regsub {_ASAP7_75t_(L|R)$} [$old getName] {_ASAP7_75t_SL} name]} {
    return NULL
  }
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return NULL
  }
  $inst swapMaster $new
  return $old
}

set slew_swaps 0
set slew_put_back 0
for {set round 1} {$round <= 3} {incr round} {
  set violators [::scu::slew_violators]
  puts "eco_vt: slew round $round, [llength $violators] pins over the limit"
  if {[llength $violators] == 0} {
    break
  }
  set candidates {}
  foreach pin $violators {
    foreach cell [::scu::driver_cells $pin] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          foreach upstream [::scu::driver_cells [get_full_name $input]] {
            lappend candidates [sta::sta_to_db_inst $upstream]
          }
        }
      } else {
        lappend candidates $inst
      }
    }
  }
  set changed {}
  foreach inst [lsort -unique $candidates] {
    if {$inst eq "NULL" || [lsearch -exact $barred $inst] >= 0} {
      continue
    }
    set old [::scu::to_slvt $inst]
    if {$old ne "NULL"} {
      lappend changed [list $inst $old]
    }
  }
  foreach entry $changed {
    lassign $entry inst old
    if {[::scu::hold_slack $inst] < $hold_margin} {
      $inst swapMaster $old
      lappend barred $inst
      incr slew_put_back
    } else {
      incr slew_swaps
    }
  }
  if {[llength $changed] == 0} {
    break
  }
}
puts "eco_vt: $slew_swaps slew swaps to SLVT, $slew_put_back put back on hold paths under $hold_margin ps"
puts "eco_vt: [llength [::scu::slew_violators]] pins over the slew limit after the stage"
::scu::vt_report "after slew repair"

# ------------------------------------------------------------------------------
# Hold repair by threshold swap
# ------------------------------------------------------------------------------
# Run 19's extraction left two or three hold endpoints below zero at FF
# (worst -3.73 ps), which a buffer would fix only with a new detailed route.
# A slower flavor of a cell on the path adds its delay in place: each round
# walks the worst hold path of every endpoint under the hold margin back from
# its endpoint and swaps the first data cell that has a slower flavor (SLVT
# to LVT, LVT to RVT), the launching flop included, since a scan hop has no
# cell between its flops. A swap that leaves a setup path through the cell
# under the setup margin is put back, and the cell is not tried again.
proc ::scu::to_slower {inst} {
  set old [$inst getMaster]
  set name [$old getName]
  if {![regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] &&
      ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
    return NULL
  }
  set new [[ord::get_db] findMaster $slower]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return NULL
  }
  $inst swapMaster $new
  return $old
}

proc ::scu::setup_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hold_swaps 0
set hold_tried {}
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 1e-3}] \
               -group_path_count 200 -endpoint_path_count 1]
  puts "eco_vt: hold round $round, [llength $paths] endpoints under $hold_margin ps"
  if {[llength $paths] == 0} {
    break
  }
  # A swap changes the timing graph under the path objects, so every path is
  # read to pin names before the first swap.
  set path_pins {}
  foreach path $paths {
    set names {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend names [get_full_name $pin]
      }
    }
    lappend path_pins $names
  }

  set changed 0
  foreach names $path_pins {
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      if {[lsearch -exact $hold_tried $inst] >= 0} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        continue
      }
      lappend hold_tried $inst
      set old [::scu::to_slower $inst]
      if {$old eq "NULL"} {
        continue
      }
      if {[::scu::setup_slack $inst] < $setup_margin} {
        $inst swapMaster $old
        continue
      }
      incr hold_swaps
      incr changed
      break
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "eco_vt: $hold_swaps hold swaps to a slower flavor"
::scu::vt_report "after hold repair"

# ------------------------------------------------------------------------------
# Footprint check
# ------------------------------------------------------------------------------
set swapped 0
set flavors [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_masters $name]} {
    error "eco_vt: $name is new, and this stage adds no cell"
  }
  set old [dict get $old_masters $name]
  set new [$inst getMaster]
  if {$old eq $new} {
    continue
  }
  regsub {_ASAP7_75t_(L|R|SL|SRAM)$} [$old getName] {} old_base
  regsub {_ASAP7_75t_(L|R|SL|SRAM)$} [$new getName] {} new_base
  if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "eco_vt: $name changed from [$old getName] to [$new getName], not a threshold swap"
  }
  dict incr flavors "[$old getName] -> [$new getName]"
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $old_masters]} {
  error "eco_vt: [expr {[dict size $old_masters] - [llength [$block getInsts]]}] cells removed"
}
puts "eco_vt: $swapped cells swapped"
foreach {swap count} [lsort -stride 2 -index 1 -integer -decreasing $flavors] {
  puts [format "eco_vt: %6d %s" $count $swap]
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
# The resizer's swaps take the wires off every net of the cell that they
# change (1,107 nets without a wire in the first try of this stage on run 08,
# whose finish then timed them as wireless), while odb's swapMaster alone
# keeps them. So the swaps are made again on a fresh copy of the input, and
# that copy is written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_route_in.odb
set routed_block [[$routed getChip] getBlock]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $old_masters $name] eq [$inst getMaster]} {
    continue
  }
  set target [$routed_block findInst $name]
  set master [$routed findMaster [[$inst getMaster] getName]]
  if {$target eq "NULL" || $master eq "NULL"} {
    error "eco_vt: cannot swap $name in the routed copy"
  }
  $target swapMaster $master
}

set unwired 0
foreach net [$routed_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
if {$unwired > 0} {
  error "eco_vt: $unwired signal nets without a wire in the routed copy"
}
odb::write_db $routed $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/5_route_in.sdc $::env(RESULTS_DIR)/5_route.sdc
