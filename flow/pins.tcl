# ============================================================================
# pins.tcl: settings lists and port names
# ============================================================================

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return {}
}

# An entry is a glob on port names, whose matches are taken in bit order, or
# a bus slice written NAME[LOW:HIGH].
proc expand_entries {entries names} {
  set ordered {}
  foreach entry $entries {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $entry -> base low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        set name "$base\[$bit\]"
        if {$name ni $names} {
          error "pin list entry $entry: no port $name"
        }
        lappend ordered $name
      }
      continue
    }
    set matches [lsort -dictionary [lsearch -all -inline -glob $names $entry]]
    if {![llength $matches]} {
      error "pin list entry $entry matches no port"
    }
    lappend ordered {*}$matches
  }
  return $ordered
}

proc scan_ports {kind} {
  set base $::env(SCAN_[string toupper $kind]_PORT)
  set ports {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    lappend ports "$base\[$chain\]"
  }
  return $ports
}
