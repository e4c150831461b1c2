set opt [dict create -sync {} -part {} -part_chains {} -part_report {} -report {}]
foreach {k v} $argv { dict set opt $k $v }
foreach k {-level -netlist -models -out} {
  if {![dict exists $opt $k]} { puts stderr "trace_chains: $k missing"; exit 2 }
}
set LEVEL [dict get $opt -level]
set OUT [dict get $opt -out]
file mkdir $OUT
set fails {}
proc fail {msg} { lappend ::fails $msg; puts "FAIL $msg" }

# models
# Pin directions and widths of every cell, and which cells hold state (a
# model with an always block: flops, latches, clock gates, SRAMs).
proc read_models {file} {
  set f [open $file]; set text [read $f]; close $f
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+([A-Za-z_]\w*)(.*)$} $chunk -> name body]} { continue }
    foreach {m dir msb lsb names} [regexp -all -inline \
        {(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)} $body] {
      set ::dir($name|$names) $dir
      if {$msb ne ""} { set ::width($name|$names) [list $msb $lsb] }
    }
    if {[regexp {always} $body]} { set ::seq($name) 1 }
  }
}

# netlist
# Structural Verilog as the router and openroad write it: one module, wires,
# assigns and instances with named connections. Physical cells with no pins
# are skipped. Nets are kept as bit names ("scan_in[3]", "_01234_").
proc norm {s} {
  set s [string trim $s]
  if {[string index $s 0] eq "\\"} { set s [string range $s 1 end] }
  return [string trim $s]
}

# expands a connection expression into bit nets, MSB first.
proc expand {mod expr} {
  set expr [string trim $expr]
  if {$expr eq ""} { return {} }
  if {[string index $expr 0] eq "\{"} {
    set out {}
    foreach e [split [string range $expr 1 end-1] ,] { lappend out {*}[expand $mod $e] }
    return $out
  }
  if {[regexp {^\d+'[bh]([01])$} $expr -> v]} { return [list "CONST$v"] }
  if {[string index $expr 0] ne "\\" && [regexp {^([A-Za-z_]\w*)\[(\d+):(\d+)\]$} $expr -> n a b]} {
    set out {}
    for {set i $a} {$a >= $b ? $i >= $b : $i <= $b} {incr i [expr {$a >= $b ? -1 : 1}]} { lappend out "$n\[$i\]" }
    return $out
  }
  set n [norm $expr]
  if {[info exists ::vec($mod|$n)]} { return [expand $mod "$n\[[join $::vec($mod|$n) :]\]"] }
  return [list $n]
}

proc read_netlist {file} {
  set f [open $file]; set text [read $f]; close $f
  regsub -all {//[^\n]*} $text {} text
  set mod ""
  foreach st [split $text ";"] {
    set st [string trim $st]
    if {[regsub {^endmodule\s*} $st {} st]} { set mod "" }
    if {$st eq ""} { continue }
    if {[regexp {^module\s+([A-Za-z_]\w*)} $st -> m]} { set mod $m; lappend ::modules $m; continue }
    if {$mod eq ""} { continue }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $st -> kind msb lsb names]} {
      foreach n [split $names ,] {
        set n [norm $n]
        if {$msb ne ""} { set ::vec($mod|$n) [list $msb $lsb] }
        if {$kind ne "wire"} {
          set ::dir($mod|$n) $kind
          if {$msb ne ""} { set ::width($mod|$n) [list $msb $lsb] }
          lappend ::ports($mod) $n
          foreach b [expand $mod $n] {
            if {$kind eq "input"} { set ::drv($mod|$b) [list PORT $b] }
          }
        }
      }
      continue
    }
    if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $st -> l r]} {
      foreach lb [expand $mod $l] rb [expand $mod $r] { set ::drv($mod|$lb) [list ALIAS $rb] }
      continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s*\((.*)\)$} $st -> cell inst body]} {
      puts stderr "trace_chains: unread statement in $mod: [string range $st 0 80]"; exit 2
    }
    set inst [norm $inst]
    if {[string trim $body] eq ""} { continue }
    set i "$mod|$inst"
    set ::cell($i) $cell
    lappend ::insts($mod) $inst
    foreach {m pin ex} [regexp -all -inline {\.([A-Za-z_]\w*)\s*\(((?:\{[^\}]*\})|[^\)]*)\)} $body] {
      set bits [expand $mod $ex]
      if {[info exists ::width($cell|$pin)]} {
        lassign $::width($cell|$pin) msb lsb
        set names {}
        for {set b $msb} {$msb >= $lsb ? $b >= $lsb : $b <= $lsb} {incr b [expr {$msb >= $lsb ? -1 : 1}]} { lappend names "$pin\[$b\]" }
      } else { set names [list $pin] }
      if {![info exists ::dir($cell|$pin)]} {
        puts stderr "trace_chains: no model gives pin $pin of $cell"; exit 2
      }
      foreach pb $names net $bits {
        if {$net eq ""} { continue }
        set ::pin($i|$pb) $net
        if {$::dir($cell|$pin) eq "output"} { set ::drv($mod|$net) [list INST $inst $pb] }
        if {$pin eq "SI"} { lappend ::si_loads($mod|$net) $inst }
      }
    }
  }
}

proc is_buf {cell} { regexp {^(BUF|HB)[^_]*_ASAP7} $cell }
proc is_inv {cell} { regexp {^(INV|CKINV)[^_]*_ASAP7} $cell }
proc is_scan {cell} { regexp {^SDF[HL]} $cell }

# driver of a net, through assigns
proc driver {mod net} {
  for {set hop 0} {$hop < 16} {incr hop} {
    if {[string match CONST* $net]} { return [list CONST $net] }
    if {![info exists ::drv($mod|$net)]} { return [list NONE $net] }
    set d $::drv($mod|$net)
    if {[lindex $d 0] ne "ALIAS"} { return $d }
    set net [lindex $d 1]
  }
  return [list NONE $net]
}

# the port and edge that clock a net: back through repeaters, inverters and
# clock gates (GCLK from CLK). A partition's clock pin takes the top's net.
proc clock_root {mod net} {
  set key "$mod|$net"
  if {[info exists ::clkcache($key)]} { return $::clkcache($key) }
  set neg 0
  set n $net
  for {set hop 0} {$hop < 100} {incr hop} {
    set d [driver $mod $n]
    switch [lindex $d 0] {
      PORT { set r [lindex $d 1]; if {$neg} { append r /neg }; set ::clkcache($key) $r; return $r }
      INST {
        lassign $d - inst pb
        set c $::cell($mod|$inst)
        if {[is_buf $c] || [is_inv $c]} {
          if {[is_inv $c]} { set neg [expr {!$neg}] }
          set n $::pin($mod|$inst|A)
        } elseif {[string match ICG* $c] && $pb eq "GCLK"} {
          set n $::pin($mod|$inst|CLK)
        } else { break }
      }
      default { break }
    }
  }
  set ::clkcache($key) "?[join $d :]"
  return $::clkcache($key)
}

# where a net's value comes from through repeaters: the port, or what stops it.
proc source_of {mod net} {
  set inv 0
  for {set hop 0} {$hop < 100} {incr hop} {
    set d [driver $mod $net]
    if {[lindex $d 0] ne "INST"} { return [list [lindex $d 1] $inv] }
    lassign $d - inst pb
    set c $::cell($mod|$inst)
    if {![is_buf $c] && ![is_inv $c]} { return [list "$c:$inst" $inv] }
    if {[is_inv $c]} { set inv [expr {!$inv}] }
    set net $::pin($mod|$inst|A)
  }
  return [list LOOP $inv]
}

# walks one chain back from a scan_out bit. Returns a dict: start (the
# scan_in bit reached), len, parity (1: scan_out is the inverse of what
# entered), flops (instance names, scan_in end first), segs (partition
# chains passed), domains, err.
proc trace_chain {mod sout} {
  set net $sout
  set len 0; set par 0; set flops {}; set segs {}; set doms {}
  set err ""; set start ""
  array set seen {}
  for {set hop 0} {$hop < 100000} {incr hop} {
    set d [driver $mod $net]
    set kind [lindex $d 0]
    if {$kind eq "PORT"} { set start [lindex $d 1]; break }
    if {$kind eq "CONST"} { set err "tied to [string index $net end] after $len flops from scan_out (chain cut)"; break }
    if {$kind ne "INST"} { set err "net $net has no driver, $len flops from scan_out (chain cut)"; break }
    lassign $d - inst pb
    set c $::cell($mod|$inst)
    if {[is_scan $c] && $pb eq "QN"} {
      if {[info exists seen($inst)]} { set err "loop at $inst"; break }
      set seen($inst) 1
      set flops [linsert $flops 0 $inst]
      incr len; set par [expr {!$par}]
      set r [clock_root $mod $::pin($mod|$inst|CLK)]
      if {[string match SDFL* $c]} { append r /neg }
      dict incr doms $r
      if {![info exists ::pin($mod|$inst|SI)]} { set err "$inst has no SI"; break }
      set net $::pin($mod|$inst|SI)
    } elseif {([is_buf $c] || [is_inv $c]) && $pb eq "Y"} {
      if {[is_inv $c]} { set par [expr {!$par}] }
      set net $::pin($mod|$inst|A)
    } elseif {[info exists ::sub($c)] && [regexp {^scan_out\[(\d+)\]$} $pb -> j]} {
      # a partition's chain: its own trace gives length, parity, domain.
      lassign [dict get $::sub($c) $j] jin sl sp sdom
      incr len $sl; set par [expr {$par ^ $sp}]
      set segs [linsert $segs 0 "$inst:$j"]
      dict incr doms [clock_root $mod $::pin($mod|$inst|$sdom)] $sl
      set net $::pin($mod|$inst|scan_in\[$jin\])
    } else { set err "passes $c $inst/$pb, which is no repeater or scan flop"; break }
  }
  return [dict create start $start len $len parity $par flops $flops segs $segs domains $doms err $err]
}

# read
set ::modules {}
foreach m [dict get $opt -models] { read_models $m }
set PART_MOD ""
if {[dict get $opt -part] ne ""} {
  # the partition's netlist gives its pins' directions; its chains come from
  # its own trace (chain_map.txt: chain, scan_in bit, length, parity, clock pin).
  read_netlist [dict get $opt -part]
  set PART_MOD [lindex $::modules 0]
  set f [open [file join [dict get $opt -part_chains] chain_map.txt]]
  set ::sub($PART_MOD) [dict create]
  while {[gets $f line] >= 0} {
    lassign $line j jin sl sp sdom
    dict set ::sub($PART_MOD) $j [list $jin $sl $sp $sdom]
  }
  close $f
}
set before [llength $::modules]
read_netlist [dict get $opt -netlist]
set MOD [lindex $::modules $before]
if {$MOD ne $LEVEL} { puts stderr "trace_chains: netlist holds $MOD, not $LEVEL"; exit 2 }

# chains
set outs [lsort -dictionary [expand $MOD scan_out]]
if {![llength $outs]} { fail "no scan_out port"; }
set chains {}
set onchain [dict create]
foreach so $outs {
  regexp {\[(\d+)\]} $so -> k
  set t [trace_chain $MOD $so]
  dict set t k $k
  foreach fl [dict get $t flops] {
    if {[dict exists $onchain $fl]} { fail "$fl is on two chains" }
    dict set onchain $fl $k
  }
  if {[dict get $t err] ne ""} { fail "chain $k: [dict get $t err]" }
  if {[dict get $t start] ne "scan_in\[$k\]" && [dict get $t err] eq ""} {
    fail "chain $k: scan_out\[$k\] reaches [dict get $t start], not scan_in\[$k\]"
  }
  # at the top, scan_in[p*S + k] feeds chain k of partition p (project specification, Ports of pob_top)
  foreach s [dict get $t segs] {
    lassign [split $s :] inst j
    set nS [dict size $::sub($PART_MOD)]
    if {![regexp {u_part(\d+)$} $inst -> p] || $p * $nS + $j != $k} {
      fail "chain $k passes $inst chain $j (specification, section 3: scan_in\[p*S+k\])"
    }
  }
  set doms [dict keys [dict get $t domains]]
  dict set t domain [join $doms +]
  if {[llength $doms] > 1} { fail "chain $k mixes clock domains: [dict get $t domains]" }
  if {[string index [lindex $doms 0] 0] eq "?"} {
    fail "chain $k: a flop's clock comes from no port ([lindex $doms 0])"
  }
  if {[dict get $t len] > 1500} { fail "chain $k holds [dict get $t len] flops, over 1,500" }
  lappend chains $t
}

# flow's lengths
# The flow's report of the stage that stitched the chains: the walk of each
# chain (scan_chains.txt, where it reached scan_out), or the stage summary's
# lengths by domain (scan_lengths, restitch_<clock>, top_chain_lengths), which
# go to that domain's chains in port order. At the top, a partition's chains
# take the partition's own report.
proc flow_lengths {file} {
  set byk [dict create]; set bydom [dict create]
  set f [open $file]
  while {[gets $f line] >= 0} {
    if {[regexp {^scan_in\[(\d+)\] scan_out\[\d+\] length (\d+) reaches_out 1} $line -> k n]} { dict set byk $k $n }
    if {[regexp {^scan_lengths (\S+)} $line -> l]} { dict set bydom * [split $l ,] }
    if {[regexp {^restitch_(\S+) ([\d/]+)$} $line -> r l]} { dict set bydom $r [split $l /] }
    if {[regexp {^top_chain_lengths (\S+)} $line -> l]} {
      foreach e [split $l ,] { lassign [split $e :] r v; if {![dict exists $bydom $r]} { dict set bydom $r [split $v /] } }
    }
  }
  close $f
  return [list $byk $bydom]
}
set flow [dict create]
if {[dict get $opt -report] eq ""} { fail "no flow report given" } else {
  lassign [flow_lengths [dict get $opt -report]] byk bydom
  set taken [dict create]
  foreach t $chains {
    set k [dict get $t k]
    if {[llength [dict get $t segs]]} { continue }
    set r [dict get $t domain]
    set key [expr {[dict exists $bydom $r] ? $r : "*"}]
    if {[dict exists $bydom $key]} {
      dict incr taken $key
      set n [dict get $taken $key]
      set v [lindex [dict get $bydom $key] [expr {$n - 1}]]
      if {$v ne ""} { dict set flow $k $v }
    } elseif {[dict exists $byk $k]} { dict set flow $k [dict get $byk $k] }
  }
}
if {$PART_MOD ne ""} {
  lassign [flow_lengths [dict get $opt -part_report]] pbyk pbydom
  foreach t $chains {
    if {![llength [dict get $t segs]]} { continue }
    set v 0
    foreach s [dict get $t segs] {
      set j [lindex [split $s :] 1]
      if {[dict exists $pbyk $j]} { incr v [dict get $pbyk $j] } elseif {[dict exists $pbydom *]} {
        incr v [lindex [dict get $pbydom *] $j]
      } else { set v "" ; break }
    }
    incr v [llength [dict get $t flops]]
    if {$v ne ""} { dict set flow [dict get $t k] $v }
  }
}
foreach t $chains {
  set k [dict get $t k]
  if {![dict exists $flow $k]} { fail "chain $k: the flow's report gives no length"; continue }
  if {[dict get $flow $k] != [dict get $t len]} {
    fail "chain $k: [dict get $t len] flops in the netlist, [dict get $flow $k] in the flow's report"
  }
}

# balance within each clock domain, among the chains that this level
# stitches (project specification, section Scan chains: within 10%). The partitions' chains are
# judged at their own level; the whole block's spread by domain is printed
# for information (the top's own chains are shorter by the room that the port
# count leaves: flow, Sizing).
set own [dict create]; set all [dict create]
foreach t $chains {
  dict lappend all [dict get $t domain] [dict get $t len]
  if {![llength [dict get $t segs]]} { dict lappend own [dict get $t domain] [dict get $t len] }
}
set balance_lines {}
foreach {what d} [list balance $own block_spread $all] {
  dict for {r ls} $d {
    set mx [tcl::mathfunc::max {*}$ls]; set mn [tcl::mathfunc::min {*}$ls]
    set ratio [expr {$mn > 0 ? double($mx) / $mn : 0}]
    lappend balance_lines [format "%s %s chains %d shortest %d longest %d ratio %.3f" $what $r [llength $ls] $mn $mx $ratio]
    if {$what eq "balance" && ($mn == 0 || $ratio > 1.10)} { fail "domain $r: chains of $mn to $mx flops, not within 10%" }
  }
}

# every flop
set nscan 0; set nonscan [dict create]; set lost {}
foreach inst $::insts($MOD) {
  set c $::cell($MOD|$inst)
  if {[is_scan $c]} {
    incr nscan
    if {![dict exists $onchain $inst]} { lappend lost $inst }
    lassign [source_of $MOD $::pin($MOD|$inst|SE)] src inv
    if {$src ne "scan_en" || $inv} { fail "$inst: SE from $src[expr {$inv ? " inverted" : ""}], not scan_en" }
  } elseif {[info exists ::seq($c)]} {
    dict lappend nonscan $c $inst
    if {[string match ICG* $c]} {
      lassign [source_of $MOD $::pin($MOD|$inst|SE)] src inv
      if {$src ne "scan_en" || $inv} { fail "clock gate $inst: SE from $src, not scan_en" }
    }
  } elseif {$c eq $PART_MOD} {
    lassign [source_of $MOD $::pin($MOD|$inst|scan_en)] src inv
    if {$src ne "scan_en" || $inv} { fail "$inst: scan_en from $src, not scan_en" }
  }
}
if {[llength $lost]} { fail "[llength $lost] scan flops on no chain, e.g. [lrange $lost 0 4]" }
set nonscan_lines {}
dict for {c l} $nonscan {
  if {[string match ICG* $c]} { set why "clock gate (latch); SE on scan_en, open in shift" } \
  elseif {[string match fakeram* $c]} { set why "SRAM macro; data only, outside the chains" } \
  else { set why "flop or latch without scan"; fail "[llength $l] $c are not scan flops, e.g. [lrange $l 0 4]" }
  lappend nonscan_lines [format "nonscan %s %d %s" $c [llength $l] $why]
}

# synchronisers
# -sync gives the number of synchroniser wrappers that the level holds, found
# by their registers' names as the flow finds them (flow/pob_top/sync.tcl).
# Every first stage must be followed on its chain by its second stage.
source [file join [file dirname [file normalize [info script]]] .. .. flow pob_top sync.tcl]
set sync_lines {}
set sync_pairs {}
if {[dict get $opt -sync] ne ""} {
  if {[catch {pob_sync_pairs $::insts($MOD) [dict get $opt -sync]} sync_pairs]} {
    fail $sync_pairs
    set sync_pairs {}
  }
}
foreach pair $sync_pairs {
  lassign $pair i second
  if {![dict exists $onchain $i]} { fail "synchroniser first stage $i is on no chain"; continue }
  set k [dict get $onchain $i]
  foreach c $chains { if {[dict get $c k] == $k} { set t $c } }
  set pos [lsearch -exact [dict get $t flops] $i]
  set n [llength [dict get $t flops]]
  set last [expr {$pos == $n - 1 && ![llength [dict get $t segs]]}]
  # what its QN drives in the chain
  if {$pos < $n - 1} { set next [lindex [dict get $t flops] [expr {$pos + 1}]] } else { set next "scan_out\[$k\]" }
  lappend sync_lines [format "sync %s chain %d position %d of %d next %s" $i $k [expr {$pos + 1}] $n $next]
  if {$last} { fail "chain $k ends on synchroniser first stage $i" } \
  elseif {$next ne $second} { fail "synchroniser first stage $i is followed by $next, not by $second" }
}

# write
set o [open [file join $OUT chains.txt] w]
puts $o "# $LEVEL: [dict get $opt -netlist]"
puts $o "# chain scan_in length flow_length parity domain first_flop last_flop"
foreach t [lsort -command {apply {{a b} {expr {[dict get $a k] - [dict get $b k]}}}} $chains] {
  set k [dict get $t k]
  set fl [dict get $t flops]
  puts $o [format "chain %d %s %d %s %d %s %s %s" $k [dict get $t start] [dict get $t len] \
    [expr {[dict exists $flow $k] ? [dict get $flow $k] : "-"}] [dict get $t parity] [dict get $t domain] \
    [expr {[llength [dict get $t segs]] ? [lindex [dict get $t segs] 0] : [lindex $fl 0]}] \
    [expr {[llength $fl] ? [lindex $fl end] : [lindex [dict get $t segs] end]}]]
}
foreach l $balance_lines { puts $o $l }
puts $o "scan_flops $nscan on_chains [dict size $onchain]"
foreach l $nonscan_lines { puts $o $l }
foreach l $sync_lines { puts $o $l }
puts $o "checks [expr {[llength $fails] ? "FAIL [llength $fails]" : "PASS"}]"
foreach f $fails { puts $o "fail $f" }
close $o

set o [open [file join $OUT expect.txt] w]
foreach t $chains {
  set k [dict get $t k]
  puts $o "$k [expr {[dict exists $flow $k] ? [dict get $flow $k] : -1}] [dict get $t parity]"
}
close $o
# for the level above: chain, scan_in bit, length, parity, clock pin.
set o [open [file join $OUT chain_map.txt] w]
foreach t $chains {
  regexp {\[(\d+)\]} [dict get $t start] -> jin
  set dom [lindex [split [dict get $t domain] /] 0]
  puts $o "[dict get $t k] [expr {[info exists jin] ? $jin : -1}] [dict get $t len] [dict get $t parity] $dom"
}
close $o

# every chain's flops, scan_in end first: chain, position, instance.
set o [open [file join $OUT chain_flops.txt] w]
foreach t $chains {
  set n 0
  foreach fl [dict get $t flops] { puts $o "[dict get $t k] [incr n] $fl" }
}
close $o

set f [open [file join $OUT chains.txt]]; puts -nonewline [read $f]; close $f
exit [expr {[llength $fails] ? 1 : 0}]
