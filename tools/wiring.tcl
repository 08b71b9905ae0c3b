# Wiring check of a routed database, by laypnr's own command

# Opens, shorts and unrouted pins of the signal nets
proc wiring_faults {} {
  return [check_wiring]
}
