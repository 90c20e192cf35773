source [file dirname [info script]]/liberty.tcl

set root [file normalize [file join [file dirname [info script]] ..]]
set netlist [expr {[info exists ::env(RCI_NETLIST)] ? $::env(RCI_NETLIST) : "$root/build/signoff/rci_top/layout/final.v"}]
set spef [expr {[info exists ::env(RCI_SPEF)] ? $::env(RCI_SPEF) : "$root/build/signoff/rci_top/parasitics/CORNER.spef"}]
set views [expr {[info exists ::env(RCI_VIEWS)] ? $::env(RCI_VIEWS) : "$root/build/rci_bank/abstract/rci_bank_CORNER.lib"}]
set sdc [expr {[info exists ::env(RCI_SDC)] ? $::env(RCI_SDC) : "$root/constraints/rci_top.MODE.sdc"}]
set extraction {slow slow_1p08V_125C fast fast_1p32V_m40C}

# port groups of the top and the paths that each group starts or ends
set groups {
  host {host_cmd_* host_rsp_*}
  prom {prom_cmd_* prom_cpl_*}
  ahb {ahb_*}
  wr {wr_evt_*}
  scan {scan_*}
}

proc fail {message} {
  puts "port_slack: FAIL $message"
  exit 1
}

# one session for each corner and mode
if {![info exists ::env(RCI_CORNER)]} {
  set rows {}
  foreach corner {slow fast} {
    foreach mode {func shift} {
      set ::env(RCI_CORNER) $corner
      set ::env(RCI_MODE) $mode
      if {[catch {exec sta -no_init -exit [info script] 2>@1} output]} {
        set line [lsearch -inline [split $output "\n"] "port_slack: FAIL *"]
        if {$line eq ""} {
          fail "$corner $mode stopped: [lindex [split $output \n] end]"
        }
        puts $line
        exit 1
      }
      set found [lsearch -all -inline [split $output "\n"] "row *"]
      if {[llength $found] != [dict size $groups]} {
        fail "$corner $mode gave [llength $found] of [dict size $groups] port groups"
      }
      lappend rows {*}$found
    }
  }
  puts [format "%-6s %-6s %-6s %10s %10s %10s %10s" corner mode group "in setup" "in hold" "out setup" "out hold"]
  foreach row $rows {
    puts [format "%-6s %-6s %-6s %10s %10s %10s %10s" {*}[lrange $row 1 end]]
  }
  puts "port_slack: PASS every port group timed at slow and fast, func and shift (sign-off judges the slack)"
  exit 0
}

set corner $::env(RCI_CORNER)
set mode $::env(RCI_MODE)
set corner_spef [string map [list CORNER [dict get $extraction $corner]] $spef]
set corner_views [string map [list CORNER $corner] $views]
set mode_sdc [string map [list MODE $mode] $sdc]
foreach file [list $netlist $corner_spef $corner_views $mode_sdc] {
  if {![file readable $file]} {
    fail "$corner $mode: cannot read $file"
  }
}

read_kit_liberty $corner
read_liberty $corner_views
read_verilog $netlist
link_design rci_top
read_spef $corner_spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $corner_spef

proc worst {side args} {
  set worst ""
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return -
  }
  return [format %+.3f $worst]
}

dict for {group patterns} $groups {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {![llength $inputs] && ![llength $outputs]} {
    fail "$corner $mode: no port matches $patterns"
  }
  set figures {}
  foreach ports [list $inputs $outputs] option {-from -to} {
    foreach side {max min} {
      if {[llength $ports]} {
        lappend figures [worst $side $option $ports]
      } else {
        lappend figures -
      }
    }
  }
  puts "row $corner $mode $group $figures"
}
