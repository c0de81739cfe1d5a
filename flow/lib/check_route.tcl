# Fails on a missing router report or on any violation listed in it.
lassign $argv report
if {![file exists $report]} {
  puts "FAIL: no router report $report"
  exit 1
}
set source [open $report]
set count [regexp -all -line {^violation type:} [read $source]]
close $source
if {$count > 0} {
  puts "FAIL: $count router violations in $report"
  exit 1
}
puts "pass: no router violations in $report"
