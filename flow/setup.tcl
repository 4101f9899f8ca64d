# ==============================================================================
# setup.tcl
# Outline geometry and shared helpers for the flow
# ==============================================================================

namespace eval scu {}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The bounding box is square with its northeast quarter removed. Every figure
# is in um, and the notch corner lies at (half, half).
set ::scu::box    $::env(SCU_BOX_UM)
set ::scu::margin $::env(SCU_MARGIN_UM)
set ::scu::half   [expr {$::scu::box / 2.0}]

set ::scu::core_left   $::scu::margin
set ::scu::core_bottom $::scu::margin
set ::scu::core_right  [expr {$::scu::box - $::scu::margin}]
set ::scu::core_top    [expr {$::scu::box - $::scu::margin}]
set ::scu::notch_x     [expr {$::scu::half - $::scu::margin}]
set ::scu::notch_y     [expr {$::scu::half - $::scu::margin}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc ::scu::um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ::scu::dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round down to a multiple of step, both in um
proc ::scu::snap {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Instances whose master matches a glob, sorted by name
proc ::scu::instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The instance that drives a net, or NULL
proc ::scu::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set ::scu::vertex_sram fakeram_256x128
set ::scu::record_sram fakeram7_64x256

# ------------------------------------------------------------------------------
# Clock nets over the fanout limit
# ------------------------------------------------------------------------------
# The sign-off SDC bounds fanout at 24, clock nets included, and the tree
# builder leaves some branch buffers driving more (run 08: 25 loads, run 10:
# 31 and 26). Such a buffer gets a twin of its own size on the same input
# net, placed at the centre of the loads that it takes: the half of the loads
# that lies furthest along the loads' longer spread. Returns the nets split.
proc ::scu::split_clock_nets {fanout_limit prefix} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $fanout_limit || $driver eq ""} {
      continue
    }
    set dinst [$driver getInst]
    set master [$dinst getMaster]
    set in_net ""
    foreach iterm [$dinst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set in_net [$iterm getNet]
        set in_pin [[$iterm getMTerm] getName]
      }
    }
    if {$in_net eq "" || [$master getName] ni {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
                                               BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
                                               BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}} {
      error "split_clock_nets: clock net [$net getName] has [llength $loads] loads behind [$dinst getName] ([$master getName]), which this stage does not split"
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
      set pa [lindex [[$a getInst] getLocation] $axis]
      set pb [lindex [[$b getInst] getLocation] $axis]
      expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : 0)}
    }} $axis] $loads]
    set moving [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set name "${prefix}_$split"
    set twin [odb::dbInst_create $block $master $name]
    set twin_net [odb::dbNet_create $block "${name}_net"]
    $twin_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $twin_net setNonDefaultRule [$net getNonDefaultRule]
    }
    [$twin findITerm $in_pin] connect $in_net
    [$twin findITerm Y] connect $twin_net
    set sx 0
    set sy 0
    foreach iterm $moving {
      set mterm [$iterm getMTerm]
      set inst [$iterm getInst]
      $iterm disconnect
      [$inst findITerm [$mterm getName]] connect $twin_net
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    $twin setLocation [expr {$sx / [llength $moving]}] [expr {$sy / [llength $moving]}]
    $twin setPlacementStatus PLACED
    puts "split_clock_nets: clock net [$net getName] had [llength $loads] loads; $name takes [llength $moving]"
    incr split
  }
  return $split
}
