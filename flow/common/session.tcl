# database with every corner's Liberty and the kit's wire RC
proc open_level {odb} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  source $::env(LAYER_PARASITICS_FILE)
}

# A command fails on any warning that it prints, so that a name in the SDC
# that matches nothing stops the flow.
proc strictly {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -inline -line {^.*(?:\[WARNING [A-Z]+-[0-9]+\]|Warning:).*$} $text]
  if {[llength $warnings]} {
    error "[lindex $args 0]: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}
