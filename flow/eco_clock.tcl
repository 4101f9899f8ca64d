# ==============================================================================
# eco_clock.tcl
# Clock-pin slew ECO on the routed database, as a stage of its own
# ==============================================================================

# Sign-off holds every register's clock pin to 60 ps of slew at the typical
# corner. The tree builder clusters a gated subtree's registers into leaves by
# location, and can leave one register of a leaf far from the leaf's buffer:
# in run 17 edge_stage/s1_y0[0] hung on clknet_leaf_20_edge_stage/input_clk,
# whose buffer and nine other registers lay about 38 um away (Manhattan,
# between cell origins), and its clock pin saw 70.1 ps at TT, the only register
# of the block over the limit.
#
# This stage reads the routed database with the typical Liberty and the
# database's own extraction, finds each register clock pin whose slew at TT is
# over ECO_CLOCK_SLEW_PS (55 ps by default: the limit less 5 ps for what this
# stage cannot see, the new wire's own extraction), and moves it to the
# nearest leaf of the same gated subtree: a net driven by a clock buffer, at
# the same number of buffers below the same clock gate (or root), whose load
# count stays within the flow's 24. The register then keeps its clock gate,
# so its function and its enable are unchanged, and its clock arrives through
# the same number of stages. Only the two nets whose pins changed lose their
# wires; the global router routes them incrementally and the detailed router
# routes them again beside the other nets' wires, which stand.
#
# With no pin over the threshold, the input is written unchanged.
#
# Inputs (copied by the flow Makefile into this variant's results folder):
# 5_route_in.odb, 5_route_in.sdc and 5_route_in.spef, the previous variant's
# routed database, constraints and extraction. Output: 5_route.odb and
# 5_route.sdc, from which the stock finish stage makes 6_final and the GDS.

foreach name {RESULTS_DIR REPORTS_DIR PLATFORM_DIR SCU_ROOT ASAP7_USE_VT
              MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER MIN_ROUTING_LAYER} {
  if {![info exists ::env($name)]} {
    error "eco_clock: $name is not set"
  }
}
set results $::env(RESULTS_DIR)
set limit_ps [expr {[info exists ::env(ECO_CLOCK_SLEW_PS)] ? $::env(ECO_CLOCK_SLEW_PS) : 55}]
set max_leaf_loads 24

# ------------------------------------------------------------------------------
# Typical corner
# ------------------------------------------------------------------------------
suppress_message STA 1212
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries 0
foreach vt $::env(ASAP7_USE_VT) {
  foreach kind {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz
                OA_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib
                SIMPLE_%s_TT_nldm_211120.lib.gz} {
    set path $lib_dir/asap7sc7p5t_[format $kind $vt]
    if {![file exists $path]} {
      error "eco_clock: missing $path"
    }
    read_liberty $path
    incr libraries
  }
}
# The SRAMs have typical views only.
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
puts "eco_clock: $libraries standard-cell libraries at TT ($::env(ASAP7_USE_VT))"

foreach file {5_route_in.odb 5_route_in.sdc 5_route_in.spef} {
  if {![file exists $results/$file]} {
    error "eco_clock: $results/$file is missing"
  }
}
read_db $results/5_route_in.odb
read_spef $results/5_route_in.spef
set ::clock_tree_built 1
read_sdc $::env(SCU_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock pins over the threshold
# ------------------------------------------------------------------------------
proc ::eco_clock_slew_ps {pin} {
  set worst 0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {$value eq ""} {
      error "eco_clock: no $property on [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  # OpenSTA reports times in the SDC's unit, ps here.
  return $worst
}

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "eco_clock: no register clock pins found"
}
set over {}
set counted 0
set worst_ps 0
foreach pin $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr counted
  set slew [::eco_clock_slew_ps $pin]
  set worst_ps [expr {max($worst_ps, $slew)}]
  if {$slew > $limit_ps} {
    lappend over [list $inst [get_full_name $pin] $slew]
  }
}
puts [format "eco_clock: %d register clock pins at TT, worst %.1f ps, %d over %.1f ps" \
        $counted $worst_ps [llength $over] $limit_ps]

# ------------------------------------------------------------------------------
# Nearest leaf of the same subtree
# ------------------------------------------------------------------------------
proc ::eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc ::eco_clock_is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [string match BUFx*_ASAP7_75t_* [$master getName]]}]
}

# The net above the chain of clock buffers that drives net, and the chain's length
proc ::eco_clock_root {net} {
  set depth 0
  while 1 {
    set driver [::eco_clock_driver $net]
    if {$driver eq "NULL" || ![::eco_clock_is_buffer [$driver getInst]]} {
      return [list $net $depth]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list $net $depth]
    }
    set net [$input getNet]
    incr depth
  }
}

# Nets below root through clock buffers, each with its depth
proc ::eco_clock_subtree {root} {
  set found {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    lappend found [list $net $depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[::eco_clock_is_buffer $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set moves {}
foreach entry $over {
  lassign $entry inst pin_name slew
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    error "eco_clock: $pin_name has no CLK terminal in the database"
  }
  set old [$iterm getNet]
  lassign [::eco_clock_root $old] root depth
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance inf
  foreach candidate [::eco_clock_subtree $root] {
    lassign $candidate net net_depth
    if {$net eq $old || $net_depth != $depth} {
      continue
    }
    set driver [::eco_clock_driver $net]
    if {$driver eq "NULL" || ![::eco_clock_is_buffer [$driver getInst]]} {
      continue
    }
    if {[llength [$net getITerms]] - 1 >= $max_leaf_loads} {
      continue
    }
    lassign [[$driver getInst] getLocation] bx by
    set distance [expr {abs($x - $bx) + abs($y - $by)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  lassign [[[::eco_clock_driver $old] getInst] getLocation] ox oy
  set old_distance [expr {abs($x - $ox) + abs($y - $oy)}]
  if {$best eq "NULL" || $best_distance >= $old_distance} {
    error [format "eco_clock: %s (%.1f ps) has no nearer leaf under %s" \
             $pin_name $slew [$root getName]]
  }
  lappend moves [list $iterm $old $best $slew \
                   [ord::dbu_to_microns $old_distance] [ord::dbu_to_microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Moves and routing
# ------------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/eco_clock.rpt w]
puts $report [format "# eco_clock: %d register clock pins at TT, worst %.1f ps, threshold %.1f ps" \
                $counted $worst_ps $limit_ps]
puts $report "# pin slew_ps from_net from_um to_net to_um"

if {[llength $moves] == 0} {
  close $report
  puts "eco_clock: nothing to move; the input is written unchanged"
  write_db $results/5_route.odb
  file copy -force $results/5_route_in.sdc $results/5_route.sdc
  exit 0
}

source $::env(SCU_ROOT)/flow/setup.tcl
set ::scu::margins_closed 1
source $::env(SCU_ROOT)/flow/route.tcl
# The other nets keep their wires, which fill the grid themselves, as in
# eco_route.tcl.
foreach layer {M2 M3 M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

set touched [dict create]
foreach move $moves {
  lassign $move iterm old new slew old_um new_um
  set pin "[[$iterm getInst] getName]/CLK"
  $iterm disconnect
  $iterm connect $new
  dict set touched [$old getName] $old
  dict set touched [$new getName] $new
  set line [format "%s %.1f %s %.1f %s %.1f" $pin $slew [$old getName] $old_um [$new getName] $new_um]
  puts $report $line
  puts "eco_clock: moved $line"
}
close $report

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_clock: wires removed from [dict size $touched] nets"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_clock_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_clock_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

write_db $results/5_route.odb
# The finish stage reports timing with the flow's own constraints, as they came.
file copy -force $results/5_route_in.sdc $results/5_route.sdc
