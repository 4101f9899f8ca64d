# ==============================================================================
# ties.tcl
# Constant nets driven by tie cells of their own
# ==============================================================================

# Hierarchical synthesis maps each kept module before its constant inputs are
# known, so a constant can reach a wide net through an inverter or buffer fed
# by a tie cell. The resizer leaves such nets alone, and their slew breaks the
# library limit. Each such gate becomes the tie cell of its output value, and
# repair_tie_fanout then gives every load a tie cell beside it: the floorplan
# step does that after this hook, and a later stage must call it itself.

set block [ord::get_db_block]

proc ::scu_tie_value {master} {
  if {[string match TIEHI* $master]} {
    return 1
  }
  if {[string match TIELO* $master]} {
    return 0
  }
  return ""
}

proc ::scu_output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Gates fed by tie cells
# ------------------------------------------------------------------------------
# The edits go through the timer's own netlist commands, so that it follows
# every change. A replaced gate's own inverters and buffers are found in the
# next round, so a chain of them (synthesis left INV, BUF, BUF in the plane's
# lane 0, which the floorplan's buffer removal then merged into one inverter
# with 65 loads in run 06) becomes tie cells all the way down.
proc ::scu_gates_fed_by_ties {block} {
  set gates {}
  foreach tie [$block getInsts] {
    set value [::scu_tie_value [[$tie getMaster] getName]]
    if {$value eq ""} {
      continue
    }
    set tie_net [[::scu_output_of $tie] getNet]
    if {$tie_net eq "NULL"} {
      continue
    }
    foreach load [$tie_net getITerms] {
      set gate_master [[[$load getInst] getMaster] getName]
      if {![regexp {^(INV|BUF|HB)} $gate_master]} {
        continue
      }
      set gate_out [[::scu_output_of [$load getInst]] getNet]
      # A gate that drives a block port stays: the port keeps a driver with a
      # timing arc, and its one load has no slew problem.
      if {$gate_out eq "NULL" || [llength [$gate_out getBTerms]] > 0} {
        continue
      }
      set out_value [expr {[string match INV* $gate_master] ? 1 - $value : $value}]
      lappend gates [list [$load getInst] $out_value]
    }
  }
  return $gates
}

set replaced 0
set rounds 0
while {[llength [set gates [::scu_gates_fed_by_ties $block]]] > 0} {
  incr rounds
  foreach entry $gates {
    lassign $entry gate out_value
    set name       [$gate getName]
    set out_net    [[::scu_output_of $gate] getNet]
    set out_name   [$out_net getName]
    set location   [$gate getLocation]
    set placed     [$gate isPlaced]
    set tie_master [expr {$out_value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set tie_pin    [expr {$out_value ? "H" : "L"}]

    set index $replaced
    while {[$block findInst const_tie_$index] ne "NULL"} {
      incr index
    }
    set tie_name const_tie_$index

    delete_instance [get_cells $name]
    make_instance $tie_name [lindex [get_lib_cells */$tie_master] 0]
    connect_pin $out_name $tie_name/$tie_pin
    if {$placed} {
      set new_tie [$block findInst $tie_name]
      $new_tie setLocation {*}$location
      $new_tie setPlacementStatus PLACED
    }
    incr replaced
  }
}
puts "ties: $replaced gates fed by tie cells replaced by tie cells in $rounds rounds"

# Tie cells left without a load (a block port counts as a load)
foreach tie [$block getInsts] {
  if {[::scu_tie_value [[$tie getMaster] getName]] eq ""} {
    continue
  }
  set net [[::scu_output_of $tie] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    delete_instance [get_cells [$tie getName]]
  }
}
