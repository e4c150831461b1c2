# The pin placer follows the netlist, so a revision's own run puts pins
# elsewhere than the frozen layout. pob_frozen_pins gives every signal pin of
# the block the layer, shape and place that it has in the DEF base_def, and
# returns how many it placed; it stops on a pin that it cannot read or place.
proc pob_frozen_pins {block base_def} {
  set f [open $base_def]; set text [read $f]; close $f
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} { error "frozen pins: no PINS in $base_def" }
  set tech [[$block getDataBase] getTech]
  set moved 0
  foreach item [split [string map {" ;\n" "\x01"} $pins_text] "\x01"] {
    if {![regexp {^\s*- (\S+) } $item -> name]} { continue }
    if {[regexp {USE (POWER|GROUND)} $item]} { continue }
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (\d+) (\d+) \) N} $item -> layer x0 y0 x1 y1 status x y]} {
      error "frozen pins: pin $name of $base_def not read"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "frozen pins: the frozen pin $name is not a port" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr moved
  }
  set signal_pins [llength [lmap b [$block getBTerms] {expr {[$b getSigType] in {POWER GROUND} ? [continue] : $b}}]]
  if {$moved != $signal_pins} { error "frozen pins: $moved pins from $base_def for $signal_pins signal ports" }
  return $moved
}
