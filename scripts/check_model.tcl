#!/usr/bin/env tclsh
# Fails where a timing model and flat timing disagree at a port by more than the limit.
# usage: check_model.tcl LIMIT_PS REPORT GROUPS FLAT.ports MODEL.ports [FLAT.ports MODEL.ports]...
# GROUPS is a Tcl list of group names and port patterns, {west {req_* evn_*} east rsp_*}.

set pairs [lassign $argv limit report groups]
if {![string is double -strict $limit] || $report eq "" || ![llength $groups] || ![llength $pairs]
    || [llength $pairs] % 2} {
  puts "FAIL: usage check_model.tcl LIMIT_PS REPORT GROUPS FLAT.ports MODEL.ports..."
  exit 1
}

proc fail {message} {
  puts "FAIL model check: $message"
  exit 1
}

# Each line is a port, a check and its rise and fall times in ps, or - where
# no path is timed.
proc read_ports {file} {
  if {![file isfile $file] || ![file readable $file]} {
    fail "missing port times $file"
  }
  set handle [open $file]
  set times [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[catch {llength $line} count] || $count != 4 || [lindex $line 1] ni {setup hold max min}} {
      fail "unreadable line in $file: $line"
    }
    lassign $line port check rise fall
    foreach value [list $rise $fall] {
      if {$value ne "-" && ![string is double -strict $value]} {
        fail "unreadable time in $file: $line"
      }
    }
    dict set times $port $check [list $rise $fall]
  }
  close $handle
  if {![dict size $times]} {
    fail "no port times in $file"
  }
  return $times
}

proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

# COMPARISON
# The difference is model minus flat. For each group and check the largest
# one is kept, with the port, session and edge where it stands.
set worst [dict create]
set by_session [dict create]
set faults {}
set sessions {}
foreach {flat_file model_file} $pairs {
  set session [join [lrange [split [file tail $flat_file] .] 1 end-1] .]
  lappend sessions $session
  set flat [read_ports $flat_file]
  set model [read_ports $model_file]
  if {[lsort [dict keys $flat]] ne [lsort [dict keys $model]]} {
    fail "$session: the flat and model sessions have different ports"
  }
  dict for {port checks} $flat {
    set group [group_of $port]
    if {$group eq ""} {
      lappend faults "$port is in no port group"
      continue
    }
    dict for {check flat_times} $checks {
      if {![dict exists $model $port $check]} {
        lappend faults "$session $port: no $check times in the model session"
        continue
      }
      set model_times [dict get $model $port $check]
      foreach edge {rise fall} flat_time $flat_times model_time $model_times {
        set key [list $group $check]
        if {![dict exists $worst $key]} {
          dict set worst $key [dict create compared 0 difference 0.0 where - flat_only 0 model_only 0]
        }
        if {$flat_time eq "-" && $model_time eq "-"} {
          continue
        }
        # A check that flat timing makes and the model lacks goes unchecked
        # at the chip level. The reverse only adds pessimism.
        if {$model_time eq "-"} {
          dict update worst $key entry {dict incr entry flat_only}
          lappend faults "$session $group $check: $port $edge is timed flat ($flat_time ps) but has no arc in the model"
          continue
        }
        if {$flat_time eq "-"} {
          dict update worst $key entry {dict incr entry model_only}
          continue
        }
        set difference [expr {$model_time - $flat_time}]
        dict update worst $key entry {
          dict incr entry compared
          if {abs($difference) > abs([dict get $entry difference])} {
            dict set entry difference $difference
            dict set entry where [list $port $session $edge $flat_time $model_time]
          }
        }
        set session_key [list $group $session]
        if {![dict exists $by_session $session_key]
            || abs($difference) > abs([lindex [dict get $by_session $session_key] 0])} {
          dict set by_session $session_key [list $difference $port $check]
        }
        if {abs($difference) > $limit} {
          lappend faults [format "%s %s %s: %s %s differs by %+.2f ps (flat %s, model %s)" \
            $session $group $check $port $edge $difference $flat_time $model_time]
        }
      }
    }
  }
}

# REPORT
set lines {}
lappend lines [format "%-11s %-6s %6s %9s  %-22s %-9s %-5s %9s %9s %6s %6s" \
  group check timed diff_ps port session edge flat_ps model_ps flat1 model1]
foreach {group patterns} $groups {
  foreach check {setup hold max min} {
    if {![dict exists $worst [list $group $check]]} {
      continue
    }
    set entry [dict get $worst [list $group $check]]
    lassign [dict get $entry where] port session edge flat_time model_time
    lappend lines [format "%-11s %-6s %6d %+9.2f  %-22s %-9s %-5s %9s %9s %6d %6d" \
      $group $check [dict get $entry compared] [dict get $entry difference] $port $session $edge \
      $flat_time $model_time [dict get $entry flat_only] [dict get $entry model_only]]
  }
}
lappend lines "" [format "%-11s %-9s %9s  %-22s %s" group session diff_ps port check]
foreach {group patterns} $groups {
  foreach session $sessions {
    if {[dict exists $by_session [list $group $session]]} {
      lassign [dict get $by_session [list $group $session]] difference port check
      lappend lines [format "%-11s %-9s %+9.2f  %-22s %s" $group $session $difference $port $check]
    }
  }
}
lappend lines "" "sessions: [join $sessions {, }]; limit $limit ps"
lappend lines "setup, hold: latest and earliest arrival that the port's checks allow; max, min: output arrival"
lappend lines "flat1: edges timed flat without a model arc; model1: edges with a model arc only"
foreach fault $faults {
  lappend lines "FAIL $fault"
}
lappend lines [expr {[llength $faults] ? "FAIL model check: [llength $faults] faults" : "PASS model check"}]

set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join [lrange $lines 0 end-[expr {[llength $faults] + 1}]] "\n"]
foreach fault [lrange $faults 0 19] {
  puts "FAIL $fault"
}
if {[llength $faults] > 20} {
  puts "... [expr {[llength $faults] - 20}] more in $report"
}
puts [lindex $lines end]
exit [expr {[llength $faults] ? 1 : 0}]
