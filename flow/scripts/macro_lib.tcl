# Sign-off adds each macro's power figure on top of its Liberty power, and the kit's views
# carry 1.345 pJ a clock edge. The copy therefore drops every internal_power group and the leakage figure.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set kept ""
set start 0
while {[regexp -indices -start $start {internal_power\s*\(\s*\)\s*\{} $text group]} {
  append kept [string range $text $start [expr {[lindex $group 0] - 1}]]
  set depth 0
  for {set index [lindex $group 1]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  if {$depth != 0} {
    error "$source: unbalanced internal_power group"
  }
  set start [expr {$index + 1}]
}
append kept [string range $text $start end]
regsub -all -line {^\s*cell_leakage_power\s*:.*$} $kept "" kept

if {[string first internal_power $kept] >= 0 || [string first "cell(" $kept] < 0} {
  error "$source: power groups left or no cell found"
}

file mkdir [file dirname $target]
set file [open $target.tmp w]
puts -nonewline $file $kept
close $file
file rename -force $target.tmp $target
