# usage: tclsh flow/common/eco_except.tcl check|write CONFIG LIST
# The [frozen] except list of an ECO's sign-off configuration is the block
# between "except = [" and "]"; LIST is the one that the ECO stage wrote.
lassign $argv mode config list

proc lines {file} {
  set f [open $file]; set text [read $f]; close $f
  return [split [string trimright $text "\n"] "\n"]
}

set text [lines $config]
set first [lsearch -exact $text {except = [}]
set last [expr {$first < 0 ? -1 : [lsearch -exact -start $first $text {]}]}]
if {$first < 0 || $last < 0} { puts stderr "eco_except: no except block in $config"; exit 1 }
set written [lines $list]

switch $mode {
  check {
    set committed [lrange $text [expr {$first + 1}] [expr {$last - 1}]]
    if {$committed ne $written} {
      set extra [lmap l $written { if {$l in $committed} { continue } else { set l } }]
      set gone [lmap l $committed { if {$l in $written} { continue } else { set l } }]
      puts stderr "eco_except: $config differs from $list ([llength $extra] names only in the run's list, [llength $gone] only in the configuration)"
      foreach l [lrange $extra 0 9] { puts stderr "  run: $l" }
      foreach l [lrange $gone 0 9] { puts stderr "  configuration: $l" }
      exit 1
    }
    puts "eco_except: $config holds the [llength $written] names of $list"
  }
  write {
    set text [concat [lrange $text 0 $first] $written [lrange $text $last end]]
    set f [open $config w]; puts $f [join $text "\n"]; close $f
    puts "eco_except: [llength $written] names written to $config"
  }
  default { puts stderr "eco_except: mode check or write"; exit 1 }
}
