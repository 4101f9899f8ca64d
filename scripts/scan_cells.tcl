# ==============================================================================
# scan_cells.tcl
# Cell models for the scan simulation, from Liberty
# ==============================================================================
# Usage: tclsh scripts/scan_cells.tcl <masters.txt> <cells.v>

if {[llength $argv] != 2} {
  puts "SCAN CELLS FAIL: usage scan_cells.tcl <masters.txt> <cells.v>"
  exit 2
}
lassign $argv masters_file cells_file

proc stop {message} {
  puts "SCAN CELLS FAIL: $message"
  exit 1
}

# ------------------------------------------------------------------------------
# Masters in the netlist
# ------------------------------------------------------------------------------
# Macros have their own models, and cells without signal pins get empty ones.
set wanted    [dict create]
set empty     {}
set flavors   {}
set vt_suffix {L LVT R RVT SL SLVT SRAM SRAM}
set file [open $masters_file]
foreach line [split [read $file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    stop "unexpected line '$line' in $masters_file"
  }
  lassign $line name type signals
  if {[string match BLOCK* $type]} {
    continue
  }
  if {$signals == 0} {
    lappend empty $name
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> suffix] || ![dict exists $vt_suffix $suffix]} {
    stop "$name is not an ASAP7 standard cell"
  }
  dict set wanted $name 1
  set vt [dict get $vt_suffix $suffix]
  if {$vt ni $flavors} {
    lappend flavors $vt
  }
}
close $file

# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------
# Only group headers and the logic attributes are kept, which is enough because
# pin, ff and statetable groups never nest inside one another.
set keep {^\s*((cell|pin|pg_pin|ff|latch|statetable|bus|bundle)\s*\(|(direction|function|state_function|clocked_on|next_state|clear|preset|clock_gating_integrated_cell|clock_gate_[a-z_]+_pin)\s*:)}
set library [dict create]

foreach vt $flavors {
  set files [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_TT_*.lib*]
  if {![llength $files]} {
    stop "no $vt Liberty under $::env(FLOW_HOME)/platforms/asap7/lib/NLDM"
  }
  foreach path $files {
    set stream [open "| zcat -f $path | grep -E {$keep}"]
    set cell ""
    set group ""
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell ""
        if {[dict exists $wanted $name] && ![dict exists $library $name]} {
          set cell $name
        }
        set group ""
        continue
      }
      if {$cell eq ""} {
        continue
      }
      if {[regexp {^\s*(pin|pg_pin|ff|latch|statetable|bus|bundle)\s*\(([^)]*)\)} $line -> kind arguments]} {
        set arguments [string map {\" "" , " "} $arguments]
        switch $kind {
          pin {
            set group [list pin [string trim $arguments]]
            set pins {}
            if {[dict exists $library $cell pins]} {
              set pins [dict get $library $cell pins]
            }
            dict set library $cell pins [linsert $pins end [lindex $group 1]]
          }
          pg_pin {
            set group ""
          }
          ff - statetable {
            set group [list $kind $arguments]
            dict set library $cell $kind arguments $arguments
          }
          default {
            dict set library $cell unsupported $kind
          }
        }
        continue
      }
      if {![regexp {^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
        continue
      }
      if {$key eq "clock_gating_integrated_cell"} {
        dict set library $cell gating $value
      } elseif {[lindex $group 0] eq "pin"} {
        dict set library $cell pin [lindex $group 1] $key $value
      } elseif {[lindex $group 0] ne ""} {
        dict set library $cell [lindex $group 0] $key $value
      }
    }
    if {[catch {close $stream} message]} {
      stop "reading $path: $message"
    }
  }
}

# ------------------------------------------------------------------------------
# Boolean functions
# ------------------------------------------------------------------------------
# Liberty uses ! * + ^ and parentheses here, never a bare space for AND.
proc expression {text} {
  set result ""
  set last operator
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^&|()]|\S} $text] {
    switch -regexp -- $token {
      {^[A-Za-z_]} {
        if {$last eq "operand"} {
          error "implicit AND in '$text'"
        }
        append result $token
        set last operand
      }
      {^[01]$} {
        append result "1'b$token"
        set last operand
      }
      {^!$}       { append result "~" }
      {^[*&]$}    { append result " & " ; set last operator }
      {^[+|]$}    { append result " | " ; set last operator }
      {^\^$}      { append result " ^ " ; set last operator }
      {^\($}      { append result "(" ; set last operator }
      {^\)$}      { append result ")" ; set last operand }
      default     { error "token '$token' in '$text'" }
    }
  }
  if {$result eq ""} {
    error "empty function"
  }
  return $result
}

# ------------------------------------------------------------------------------
# Modules
# ------------------------------------------------------------------------------
proc cell_module {name cell} {
  if {[dict exists $cell unsupported]} {
    error "[dict get $cell unsupported] group"
  }
  set ports {}
  set declarations {}
  set body {}

  foreach pin [dict get $cell pins] {
    set direction [dict get $cell pin $pin direction]
    if {$direction in {input output}} {
      lappend ports $pin
      lappend declarations "  $direction $pin;"
    }
  }

  if {[dict exists $cell ff]} {
    set ff [dict get $cell ff]
    foreach key {clear preset} {
      if {[dict exists $ff $key]} {
        error "asynchronous $key"
      }
    }
    set clock [string trim [dict get $ff clocked_on]]
    if {[regexp {^[A-Za-z_]\w*$} $clock]} {
      set edge "posedge $clock"
    } elseif {[regexp {^!\s*([A-Za-z_]\w*)$} $clock -> pin]} {
      set edge "negedge $pin"
    } else {
      error "clock '$clock'"
    }
    lassign [dict get $ff arguments] state inverse
    lappend body "  reg $state;"
    if {$inverse ne ""} {
      lappend body "  wire $inverse = ~$state;"
    }
    lappend body "  always @($edge) $state <= [expression [dict get $ff next_state]];"
  }

  # Latch-based gate: the enable is captured while the clock is low
  if {[dict exists $cell statetable]} {
    if {![dict exists $cell gating] || [dict get $cell gating] ne "latch_posedge_precontrol"} {
      error "statetable without a known clock-gate type"
    }
    set state [lindex [dict get $cell statetable arguments] end]
    set roles [dict create]
    foreach pin [dict get $cell pins] {
      foreach role {clock enable test} {
        if {[dict exists $cell pin $pin clock_gate_${role}_pin]} {
          dict set roles $role $pin
        }
      }
    }
    foreach role {clock enable test} {
      if {![dict exists $roles $role]} {
        error "clock gate without a $role pin"
      }
    }
    lappend body "  reg $state;"
    lappend body "  always_latch if (![dict get $roles clock]) $state = [dict get $roles enable] | [dict get $roles test];"
  }

  foreach pin [dict get $cell pins] {
    if {[dict get $cell pin $pin direction] ne "output"} {
      continue
    }
    if {[dict exists $cell pin $pin function]} {
      lappend body "  assign $pin = [expression [dict get $cell pin $pin function]];"
    } elseif {[dict exists $cell pin $pin state_function]} {
      lappend body "  assign $pin = [expression [dict get $cell pin $pin state_function]];"
    } else {
      error "output $pin without a function"
    }
  }

  return [join [list "module $name ([join $ports {, }]);" {*}$declarations {*}$body "endmodule"] \n]
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
set modules {}
foreach name [lsort [dict keys $wanted]] {
  if {![dict exists $library $name]} {
    stop "$name is in no Liberty file"
  }
  if {[catch {cell_module $name [dict get $library $name]} text]} {
    stop "$name: $text"
  }
  lappend modules $text
}
foreach name [lsort $empty] {
  lappend modules "module $name ();\nendmodule"
}

set file [open $cells_file w]
puts $file "// Generated by scripts/scan_cells.tcl from the ASAP7 TT Liberty files; do not edit"
puts $file "// Logic only, without timing, for the scan shift simulation"
puts $file ""
puts $file [join $modules \n\n]
close $file
puts "scan_cells: [dict size $wanted] cell models and [llength $empty] empty ones in $cells_file"
