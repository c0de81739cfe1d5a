# USED SPARES
# FLOW_USED_SPARES names a file of the spare cells that a metal revision wired
# into logic, one instance a line. Returns the file and its names, with no
# file and no names when the variable is unset or empty. A file that cannot
# be read, a name without the spare_ prefix and a name given twice are errors.
proc read_used_spares {} {
  if {![info exists ::env(FLOW_USED_SPARES)] || $::env(FLOW_USED_SPARES) eq ""} {
    return [list "" {}]
  }
  set path $::env(FLOW_USED_SPARES)
  if {[catch {open $path} handle]} {
    error "cannot read the used spares list $path"
  }
  set text [read $handle]
  close $handle

  set names {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {![regexp {^spare_\S+$} $name]} {
      error "$path: $name is not a spare"
    }
    if {$name in $names} {
      error "$path lists $name twice"
    }
    lappend names $name
  }
  return [list $path $names]
}
