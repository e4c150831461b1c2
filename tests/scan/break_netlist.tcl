# usage: IN.v OUT.v cut FLOP | swap FLOP_A FLOP_B | pin INST PIN EXPR | plain FLOP
lassign $argv in out mode a b c
set f [open $in]; set text [read $f]; close $f

# INST's statement
proc inst_range {text inst} {
  set at [string first " \\$inst " $text]
  if {$at < 0} { set at [string first " $inst (" $text] }
  if {$at < 0} { puts stderr "break_netlist: no instance $inst"; exit 2 }
  set lo [expr {[string last "\n" $text $at] + 1}]
  return [list $lo [string first ";" $text $at]]
}
# expression inside INST's .PIN( ... )
proc pin_range {text inst pin} {
  lassign [inst_range $text $inst] ilo end
  set p [string first ".$pin\(" $text $ilo]
  if {$p < 0 || $p > $end} { puts stderr "break_netlist: $inst has no pin $pin"; exit 2 }
  set lo [expr {$p + [string length $pin] + 2}]
  return [list $lo [expr {[string first ")" $text $lo] - 1}]]
}

switch $mode {
  cut - pin {
    if {$mode eq "cut"} { set pin SI; set ex "1'b0" } else { set pin $b; set ex $c }
    lassign [pin_range $text $a $pin] lo hi
    puts "$mode: $a $pin [string range $text $lo $hi] -> $ex"
    set text [string replace $text $lo $hi $ex]
  }
  swap {
    lassign [pin_range $text $a SI] alo ahi
    lassign [pin_range $text $b SI] blo bhi
    set na [string range $text $alo $ahi]
    set nb [string range $text $blo $bhi]
    puts "swap: $a SI $na <-> $b SI $nb"
    # the later range first, so that the earlier one's indices stand.
    if {$alo > $blo} {
      set text [string replace $text $alo $ahi $nb]
      set text [string replace $text $blo $bhi $na]
    } else {
      set text [string replace $text $blo $bhi $na]
      set text [string replace $text $alo $ahi $nb]
    }
  }
  plain {
    lassign [inst_range $text $a] lo hi
    set st [string range $text $lo $hi]
    regsub {^(\s*)SDFH\w+} $st {\1DFFHQNx1_ASAP7_75t_R} st
    regsub -all {,\s*\.S[EI]\([^\)]*\)} $st {} st
    regsub -all {\.S[EI]\([^\)]*\),\s*} $st {} st
    puts "plain: $a -> DFFHQNx1_ASAP7_75t_R"
    set text [string replace $text $lo $hi $st]
  }
  default { puts stderr "break_netlist: mode cut, swap, pin or plain"; exit 2 }
}
set f [open $out w]; puts -nonewline $f $text; close $f
