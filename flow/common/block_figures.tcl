package require json

# Each level's IR figure is the worse of its two rails, so the sum of the
# two figures bounds the sum on either rail.
set SUM_LIMIT   2.5   ;# block implementation specification, Targets: static IR drop per rail
set SLVT_LIMIT  28.0  ;# block implementation specification, Targets: Vt mix
set PARTS       8     ;# one partition per cluster port

array set opt {
  -part_report    build/signoff/pob_part-base/report.json
  -top_report     build/signoff/pob_top-base/report.json
  -part_netlist   build/pob_part/base/final.v
  -top_netlist    build/pob_top/base/final.v
  -part_floorplan build/pob_part/base/reports/floorplan_summary.txt
  -part_share     1.5
  -top_share      1.0
}
# The two DR-10 shares add up to the 2.5% limit, so the sum check can fail
# alone only with a share raised. The tests raise both to show it.
if {[llength $argv] % 2 != 1} {
  puts stderr "usage: tclsh block_figures.tcl ?-option value ...? OUT"; exit 1
}
foreach {k v} [lrange $argv 0 end-1] {
  if {![info exists opt($k)]} { puts stderr "block_figures: unknown option $k"; exit 1 }
  set opt($k) $v
}
set out [lindex $argv end]
foreach k {-part_share -top_share} {
  if {![string is double -strict $opt($k)]} { puts stderr "block_figures: $k is not a number"; exit 1 }
}

set errors {}
set lines {}
proc fail {msg} { lappend ::errors $msg }

# A source names its file and the file's content hash, so each figure can be
# traced to the run that wrote it.
proc src {path} {
  if {![info exists ::hash($path)]} {
    set ::hash($path) [lindex [exec sha256sum $path] 0]
  }
  return "$path sha256:$::hash($path)"
}
proc put {key value args} {
  set s {}
  foreach p $args { lappend s [src $p] }
  lappend ::lines "$key $value | [join $s { }]"
}

# sign-off reports
# figures sit in the report's top-level figures object
proc read_report {path level} {
  if {![file isfile $path]} { fail "missing input: $path"; return {} }
  set f [open $path]; set text [read $f]; close $f
  if {[catch {json::json2dict $text} d]} { fail "unparsable JSON: $path"; return {} }
  if {![dict exists $d top] || [dict get $d top] ne $level} {
    fail "$path is not a report of $level"; return {}
  }
  if {![dict exists $d figures]} { fail "$path holds no figures"; return {} }
  return $d
}
proc figure {d path name} {
  if {$d eq ""} { return "" }
  if {![dict exists $d figures $name]} { fail "missing figure $name in $path"; return "" }
  set v [dict get $d figures $name]
  if {![string is double -strict $v]} { fail "unparsable figure $name = '$v' in $path"; return "" }
  return $v
}

# netlists
# cell kind by name, cached since names repeat
proc kind {cell} {
  if {[info exists ::kindof($cell)]} { return $::kindof($cell) }
  if {[regexp {^(\w+?)_ASAP7_75t_(R|L|SL)$} $cell -> base vt]} {
    if {[regexp {^FILLER} $base]} { set k [list filler $vt] } \
    elseif {[regexp {^TAPCELL} $base]} { set k [list tap $vt] } \
    elseif {[regexp {^DECAP} $base]} { set k [list decap $vt] } \
    elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $base]} { set k [list flop $vt] } \
    elseif {[regexp {^ICG} $base]} { set k [list icg $vt] } \
    elseif {[regexp {^(BUF|INV|HB)} $base]} { set k [list buf $vt] } \
    else { set k [list logic $vt] }
  } elseif {[regexp {^fakeram} $cell]} { set k {macro -}
  } elseif {$cell eq "pob_part"} { set k {box -}
  } else { set k {unknown -} }
  return [set ::kindof($cell) $k]
}

proc pins {body} {
  set p {}
  foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^(){}\s]*)\s*\)} $body] {
    dict set p $pin $net
  }
  return $p
}

# Every statement of a netlist must be known. A statement that is not a
# declaration, an assign or an instance fails the run.
proc read_netlist {path module} {
  set n [dict create R 0 L 0 SL 0 cells 0 flops 0 gated 0 icg 0 filler 0 tap 0 decap 0 \
           macro 0 box 0 box_gated 0 roots {}]
  if {![file isfile $path]} { fail "missing input: $path"; return {} }
  set f [open $path]; set text [read $f]; close $f
  # comments would hide statements from the split
  if {[string first // $text] >= 0} { regsub -all {//[^\n]*} $text {} text }
  if {[string first /* $text] >= 0} { regsub -all {/\*.*?\*/} $text {} text }
  array set drv {}      ;# net -> {buf INPUT} or {icg}
  array set alias {}    ;# assign: left net -> right net
  set flopclk {}        ;# CLK nets of flops, one entry a flop
  set boxclk {}         ;# clk nets of the partitions
  set modules 0; set ended 0; set bad 0
  foreach st [split $text ";"] {
    set st [string trim $st]
    if {$st eq ""} { continue }
    # quick path for fillers and taps, most of the statements
    if {[string match FILLER* $st] || [string match TAPCELL* $st]} {
      set k [lindex [kind [lindex [split $st " "] 0]] 0]
      if {$k in {filler tap}} { dict incr n $k; continue }
    }
    if {[string match endmodule* $st]} {
      if {$st ne "endmodule"} { fail "$path: more than one module"; return {} }
      set ended 1; continue
    }
    regexp {^\S+} $st word
    if {$word in {input output inout wire}} { continue }
    if {![regexp {^(\S+)\s+(\\\S+|[\w$]+)\s*(.*)$} $st -> cell inst rest]} {
      incr bad; if {$bad <= 3} { fail "$path: unparsed statement: [string range [regsub -all {\s+} $st " "] 0 60]" }; continue
    }
    switch -- $cell {
      module {
        incr modules
        if {$inst ne $module} { fail "$path: module $inst, expected $module" }
        continue
      }
      assign {
        if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $st -> l r]} { set alias($l) $r; continue }
        incr bad; if {$bad <= 3} { fail "$path: unparsed assign: [string range [regsub -all {\s+} $st " "] 0 60]" }; continue
      }
    }
    if {![regexp {^\((.*)\)$} $rest -> body]} {
      incr bad; if {$bad <= 3} { fail "$path: unparsed instance: [string range [regsub -all {\s+} $st " "] 0 60]" }; continue
    }
    lassign [kind $cell] k vt
    switch -- $k {
      filler - tap - decap - macro { dict incr n $k; continue }
      unknown { fail "$path: unknown cell $cell ($inst)"; continue }
      box {
        dict incr n box
        set p [pins $body]
        if {![dict exists $p clk]} { fail "$path: $inst has no clk pin"; continue }
        lappend boxclk [dict get $p clk]
        continue
      }
    }
    dict incr n cells
    dict incr n $vt
    switch -- $k {
      flop {
        dict incr n flops
        set p [pins $body]
        if {![dict exists $p CLK]} { fail "$path: flop $inst has no CLK pin"; continue }
        lappend flopclk [dict get $p CLK]
      }
      icg {
        dict incr n icg
        set p [pins $body]
        if {![dict exists $p GCLK]} { fail "$path: clock gate $inst has no GCLK pin"; continue }
        set drv([dict get $p GCLK]) icg
      }
      buf {
        set p [pins $body]
        if {![dict exists $p A] || ![dict exists $p Y]} { fail "$path: $cell $inst lacks A or Y"; continue }
        set drv([dict get $p Y]) [list buf [dict get $p A]]
      }
    }
  }
  if {$bad > 3} { fail "$path: [expr {$bad - 3}] more unparsed statements" }
  if {$modules != 1 || !$ended} { fail "$path: expected one module $module with its endmodule"; return {} }
  if {[dict get $n cells] == 0} { fail "$path: no standard cells"; return {} }
  if {[dict get $n flops] == 0} { fail "$path: no flops"; return {} }
  # Each clock net is traced back through buffers, inverters and assigns. A
  # partition counts all its flops as gated when the top drives its clk from
  # an ICG.
  set roots {}
  foreach net [lsort -unique [concat $flopclk $boxclk]] {
    set at $net; set hops 0
    while {1} {
      if {[info exists drv($at)]} {
        if {$drv($at) eq "icg"} { set at "(ICG)"; break }
        set at [lindex $drv($at) 1]
      } elseif {[info exists alias($at)]} { set at $alias($at)
      } else { break }
      if {[incr hops] > 1000} { fail "$path: clock net $net loops"; return {} }
    }
    set root($net) $at
  }
  foreach net $flopclk {
    if {$root($net) eq "(ICG)"} { dict incr n gated } else { dict set ungated $root($net) 1 }
  }
  foreach net $boxclk { if {$root($net) eq "(ICG)"} { dict incr n box_gated } }
  if {[info exists ungated]} { dict set n roots [lsort [dict keys $ungated]] }
  return $n
}

# whether sign-off read the layout of this netlist (final.def sha256)
proc signed_off {rep netlist} {
  set def [file join [file dirname $netlist] final.def]
  if {$rep eq "" || ![dict exists $rep inputs] || ![file isfile $def]} { return unknown }
  # a final revision's report also lists the base's layout, read by its
  # frozen table, so the level's own layout is found by its path
  set own [file normalize $def]
  dict for {p h} [dict get $rep inputs] {
    if {[file normalize $p] eq $own} {
      return [expr {$h eq [lindex [split [src $def] :] end] ? "yes" : "no"}]
    }
  }
  return unknown
}

proc pct {a b} { format %.2f [expr {100.0 * $a / $b}] }

# levels
set part_rep [read_report $opt(-part_report) pob_part]
set top_rep  [read_report $opt(-top_report) pob_top]
set part_ir   [figure $part_rep $opt(-part_report) ir_drop_pct]
set part_irmv [figure $part_rep $opt(-part_report) ir_drop_mv]
set part_util [figure $part_rep $opt(-part_report) utilisation_pct]
set part_w    [figure $part_rep $opt(-part_report) die_width_um]
set part_h    [figure $part_rep $opt(-part_report) die_height_um]
set top_ir    [figure $top_rep $opt(-top_report) ir_drop_pct]
set top_irmv  [figure $top_rep $opt(-top_report) ir_drop_mv]

# floorplan outline and planned utilization
set fp $opt(-part_floorplan)
array set plan {}
if {![file isfile $fp]} { fail "missing input: $fp" } else {
  set f [open $fp]
  foreach l [split [read $f] "\n"] {
    if {[regexp {^outline_um\s+([\d.]+)\s+x\s+([\d.]+)$} $l -> w h]} { set plan(w) $w; set plan(h) $h }
    if {[regexp {^(util_base_pct|util_final_pct)\s+([\d.]+)$} $l -> k v]} { set plan($k) $v }
  }
  close $f
  foreach k {w h util_base_pct util_final_pct} {
    if {![info exists plan($k)]} { fail "missing figure $k in $fp" }
  }
}

set part [read_netlist $opt(-part_netlist) pob_part]
set top  [read_netlist $opt(-top_netlist) pob_top]
if {$top ne "" && [dict get $top box] != $PARTS} {
  fail "$opt(-top_netlist): [dict get $top box] partitions, expected $PARTS"
}

# report
foreach {lvl rep path} [list part $part_rep $opt(-part_report) top $top_rep $opt(-top_report)] {
  if {$rep eq ""} { continue }
  foreach k {name verdict} {
    if {[dict exists $rep $k]} { put ${lvl}_signoff_$k [dict get $rep $k] $path }
  }
}
foreach {lvl n path} [list part $part $opt(-part_netlist) top $top $opt(-top_netlist)] {
  if {$n eq ""} { continue }
  put ${lvl}_cells [dict get $n cells] $path
  foreach vt {R L SL} { put ${lvl}_cells_$vt [dict get $n $vt] $path }
  put ${lvl}_slvt_pct [pct [dict get $n SL] [dict get $n cells]] $path
  put ${lvl}_fillers_skipped [dict get $n filler] $path
  put ${lvl}_taps_skipped [dict get $n tap] $path
  put ${lvl}_decaps_skipped [dict get $n decap] $path
  put ${lvl}_macros [dict get $n macro] $path
  put ${lvl}_flops [dict get $n flops] $path
  put ${lvl}_clock_gates [dict get $n icg] $path
  put ${lvl}_flops_gated [dict get $n gated] $path
  put ${lvl}_gated_pct [pct [dict get $n gated] [dict get $n flops]] $path
  set roots [dict get $n roots]
  put ${lvl}_ungated_clock_roots [expr {[llength $roots] ? [join $roots ,] : "-"}] $path
}
foreach {lvl rep rpath npath} [list part $part_rep $opt(-part_report) $opt(-part_netlist) \
                                    top $top_rep $opt(-top_report) $opt(-top_netlist)] {
  if {$rep eq "" || ![file isfile $npath]} { continue }
  set def [file join [file dirname $npath] final.def]
  put ${lvl}_layout_signed_off [signed_off $rep $npath] $rpath {*}[expr {[file isfile $def] ? [list $def] : {}}]
}
if {$top ne ""} {
  put top_partitions [dict get $top box] $opt(-top_netlist)
  put top_partitions_clk_gated [dict get $top box_gated] $opt(-top_netlist)
}
if {$part ne "" && $top ne "" && [dict get $top box] == $PARTS} {
  set pv $opt(-part_netlist); set tv $opt(-top_netlist)
  set bc [expr {$PARTS * [dict get $part cells] + [dict get $top cells]}]
  set bsl [expr {$PARTS * [dict get $part SL] + [dict get $top SL]}]
  set bff [expr {$PARTS * [dict get $part flops] + [dict get $top flops]}]
  set pg [dict get $top box_gated]
  set bg [expr {$pg * [dict get $part flops] + ($PARTS - $pg) * [dict get $part gated] + [dict get $top gated]}]
  put block_cells $bc $pv $tv
  put block_cells_SL $bsl $pv $tv
  set block_slvt [pct $bsl $bc]
  put block_slvt_pct $block_slvt $pv $tv
  put block_flops $bff $pv $tv
  put block_flops_gated $bg $pv $tv
  put block_gated_pct [pct $bg $bff] $pv $tv
  if {$block_slvt > $SLVT_LIMIT} { fail "block SLVT share $block_slvt% exceeds $SLVT_LIMIT% of cells" }
}
if {$part_util ne ""} { put part_util_pct [format %.2f $part_util] $opt(-part_report) }
if {[info exists plan(util_final_pct)]} {
  put part_util_plan_base_pct $plan(util_base_pct) $fp
  put part_util_plan_final_pct $plan(util_final_pct) $fp
}
if {$part_w ne "" && $part_h ne "" && [info exists plan(w)]} {
  set same [expr {abs($part_w - $plan(w)) < 0.001 && abs($part_h - $plan(h)) < 0.001 ? "yes" : "no"}]
  put part_die_um "${part_w}x${part_h}" $opt(-part_report)
  put part_die_is_outline $same $opt(-part_report) $fp
}
if {$part_ir ne ""} {
  put part_ir_drop_pct [format %.3f $part_ir] $opt(-part_report)
  if {$part_irmv ne ""} { put part_ir_drop_mv [format %.2f $part_irmv] $opt(-part_report) }
  if {$part_ir > $opt(-part_share)} { fail "partition IR drop $part_ir% exceeds its share $opt(-part_share)% (DR-10)" }
}
if {$top_ir ne ""} {
  put top_ir_drop_pct [format %.3f $top_ir] $opt(-top_report)
  if {$top_irmv ne ""} { put top_ir_drop_mv [format %.2f $top_irmv] $opt(-top_report) }
  if {$top_ir > $opt(-top_share)} { fail "top IR drop $top_ir% exceeds its share $opt(-top_share)% (DR-10)" }
}
if {$part_ir ne "" && $top_ir ne ""} {
  set sum [expr {$part_ir + $top_ir}]
  put ir_drop_sum_pct [format %.3f $sum] $opt(-part_report) $opt(-top_report)
  if {$sum > $SUM_LIMIT} { fail "IR drop sum [format %.3f $sum]% exceeds $SUM_LIMIT% per rail" }
} else {
  fail "IR drop sum not computed: a level's figure is missing"
}

set o [open $out w]
foreach l $lines { puts $o $l }
foreach e $errors { puts $o "fail $e" }
puts $o "verdict [expr {[llength $errors] ? "FAIL" : "PASS"}]"
close $o
foreach e $errors { puts stderr "block_figures: $e" }
exit [expr {[llength $errors] ? 1 : 0}]
