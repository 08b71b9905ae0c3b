# Checks shared by the timed stages

# Commands that only the place-and-route tool offers
source $::env(TOOL_COMMANDS)

# A constraint that matches nothing is only a warning while reading, so it is made an error here.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set missing [regexp -all -inline -line {^.*not found.*$} $text]
  if {[llength $missing] > 0} {
    error "[llength $missing] constraints match nothing, such as [lindex $missing 0]"
  }
}

# Endpoints that no clock or delay reaches, except those of pins still to be stitched
proc check_endpoints {{allowed {}}} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  set open {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    if {$allowed ne {} && [string match $allowed $pin]} {
      continue
    }
    lappend open $pin
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints, such as [lrange $open 0 4]"
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        set example "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are unconnected, such as $example"
  }
}
