set root [file normalize [file join [file dirname [info script]] ..]]
set folder [expr {[info exists ::env(RCI_CONSTRAINTS)] ? $::env(RCI_CONSTRAINTS) : "constraints"}]
set constraints [file join $root $folder]

# clock-path transition limits that the constraints set
set files [lsort [glob -nocomplain -directory $constraints *.sdc]]
if {![llength $files]} {
  puts "clock_slew: FAIL no SDC in $constraints"
  exit 1
}
set limits [dict create]
foreach path $files {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {\\\n} $text " " text
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string match "#*" $line] || ![regexp {set_max_transition(.*)$} $line -> arguments]} continue
    if {![regexp {(^|\s)-clock_path(\s|$)} $arguments]} continue
    set value ""
    foreach word [regexp -all -inline {\S+} $arguments] {
      if {![string match -* $word]} {
        set value $word
        break
      }
    }
    if {![string is double -strict $value]} {
      puts "clock_slew: FAIL cannot read the limit in [file tail $path]: $line"
      exit 1
    }
    set name [file rootname [file tail $path]]
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}

if {![dict size $limits]} {
  puts "clock_slew: PASS not applicable, because no SDC in $folder sets set_max_transition -clock_path\
    ([join [lmap path $files {file tail $path}] {, }])"
  exit 0
}

# one session for each level, corner and mode
set levels [expr {[info exists ::env(RCI_LEVELS)] ? $::env(RCI_LEVELS) : {rci_bank rci_top}}]
if {![info exists ::env(RCI_LEVEL)]} {
  dict for {name value} $limits {
    puts "clock_slew: $name.sdc limits clock paths to $value ns"
  }
  set failed 0
  set sessions 0
  set worst {0.0 "" ""}
  foreach level $levels {
    foreach corner {slow fast} {
      foreach mode {func shift} {
        set ::env(RCI_LEVEL) $level
        set ::env(RCI_CORNER) $corner
        set ::env(RCI_MODE) $mode
        set label "$level $corner $mode"
        incr sessions
        set status [catch {exec sta -no_init -exit [info script] 2>@1} output]
        set lines [lsearch -all -inline [split $output "\n"] "clock_slew: *"]
        if {![llength $lines]} {
          set lines [list "clock_slew: $label stopped: [lindex [split $output \n] end]"]
        }
        puts [join $lines "\n"]
        if {$status || ![llength [lsearch -all -glob $lines "clock_slew: PASS $label*"]]} {
          incr failed
        }
        foreach line $lines {
          if {[regexp {worst ([0-9.]+) ns at ([^\s,]+)} $line -> slew pin] && $slew > [lindex $worst 0]} {
            set worst [list $slew $pin $label]
          }
        }
      }
    }
  }
  set summary ""
  if {[lindex $worst 1] ne ""} {
    set summary ", worst [lindex $worst 0] ns at [lindex $worst 1] ([lindex $worst 2])"
  }
  if {$failed} {
    puts "clock_slew: FAIL in $failed of $sessions sessions ([join $levels {, }])$summary"
    exit 1
  }
  puts "clock_slew: PASS at slow and fast, func and shift ([join $levels {, }])$summary"
  exit 0
}

set level $::env(RCI_LEVEL)
set corner $::env(RCI_CORNER)
set mode $::env(RCI_MODE)
set label "$level $corner $mode"

# A mode whose SDC sets no clock-path limit is held to the tightest limit
# of the level's other SDCs, because the tree is the same in every mode.
set source $level.$mode.sdc
if {![dict exists $limits $level.$mode]} {
  foreach name [lsort [dict keys $limits $level.*]] {
    if {![info exists limit] || [dict get $limits $name] < $limit} {
      set limit [dict get $limits $name]
      set source $name.sdc
    }
  }
  if {![info exists limit]} {
    puts "clock_slew: PASS $label: no SDC of $level sets a clock-path limit"
    exit 0
  }
} else {
  set limit [dict get $limits $level.$mode]
}

set netlist [expr {[info exists ::env(RCI_NETLIST)] ? $::env(RCI_NETLIST) : "$root/build/signoff/$level/layout/final.v"}]
set spef [expr {[info exists ::env(RCI_SPEF)] ? $::env(RCI_SPEF) : "$root/build/signoff/$level/parasitics/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef"}]
set bank_view [expr {[info exists ::env(RCI_BANK_LIB)] ? $::env(RCI_BANK_LIB) : "$root/build/rci_bank/abstract/rci_bank_$corner.lib"}]
set inputs [list $netlist $constraints/$level.$mode.sdc]
if {$spef ne ""} {
  lappend inputs $spef
}
if {$level eq "rci_top"} {
  lappend inputs $bank_view
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "clock_slew: FAIL $label: cannot read $path"
    exit 1
  }
}

source $root/scripts/liberty.tcl
read_kit_liberty $corner
if {$level eq "rci_top"} {
  read_liberty $bank_view
}
read_verilog $netlist
link_design $level
proc read_parasitics {path} {
  if {$path eq ""} return
  sta::set_path_divider [lindex [exec grep -m 1 {^\*DIVIDER} $path] 1]
  read_spef $path
  sta::set_path_divider /
}

read_parasitics $spef
set ::clock_tree_built 1
read_sdc $constraints/$level.$mode.sdc
read_parasitics $spef
set_propagated_clock [all_clocks]
puts "clock_slew: $label: [file tail $netlist], parasitics [expr {$spef eq "" ? "none" : [file tail $spef]}],\
  limit $limit ns from $source"

# every pin of the clock network, from the port to the register, gate and macro pins
set pins 0
set over {}
set near 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [list $slew [get_full_name $pin]]
  } elseif {$slew >= 0.9 * $limit} {
    incr near
  }
}
if {!$pins} {
  puts "clock_slew: FAIL $label: no clock pins found"
  exit 1
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  puts [format "clock_slew: %s: %.3f ns at %s" $label {*}$entry]
}
set summary [format "%d clock pins, worst %.3f ns at %s, %d within 10%% below the limit of %s ns" \
  $pins $worst $worst_pin $near $limit]
if {[llength $over]} {
  puts "clock_slew: FAIL $label: [llength $over] over the limit, $summary"
  exit 1
}
puts "clock_slew: PASS $label: $summary"
