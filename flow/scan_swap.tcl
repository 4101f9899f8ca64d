# ==============================================================================
# scan_swap.tcl
# Replaces every flop by its scan twin
# ==============================================================================

source $::env(SCU_ROOT)/flow/setup.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------
set scan_port [$block findBTerm scan_en]
set scan_net  [$scan_port getNet]
if {$scan_net eq "NULL"} {
  set scan_net [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_net
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# SDFH has the same drive strengths and the same inverted output as DFFHQN,
# so CLK, D and QN move across unchanged. SI stays open until stitching.
set flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach flop $flops {
  regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [[$flop getMaster] getName]"
  }

  set name [$flop getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$flop findITerm $term] getNet]
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_net
}

# ------------------------------------------------------------------------------
# Leftovers
# ------------------------------------------------------------------------------
# Any other storage cell would fall outside the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "[$inst getName] ($master) has no place in a scan chain"
  }
}

puts "scan_swap: [llength $flops] flops swapped to scan flops"
