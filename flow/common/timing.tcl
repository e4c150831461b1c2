# worst slack of a path class in ps, or none
proc pob_class_slack {corner delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} { return none }
  # PathEnd slacks are in seconds
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc pob_sram_pins {pattern} {
  set pins {}
  foreach inst [get_cells -quiet -filter "ref_name == $::POB(sram)" *] {
    foreach p [get_pins -quiet -of_objects $inst] {
      if {[string match $pattern [get_property $p name]]} { lappend pins $p }
    }
  }
  return $pins
}

# register data pins of a unit, by name prefix
proc pob_unit_data_pins {prefix} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match $prefix* [get_full_name [$pin instance]]]} { lappend pins $pin }
  }
  return $pins
}

# partition path classes (block implementation specification, Known risks)
proc pob_part_classes {} {
  set addr [pob_sram_pins addr_in*]
  set rd [pob_sram_pins rd_out*]
  set regs [all_registers -clock_pins]
  set ins [lsearch -all -inline -not -regexp [lmap p [all_inputs] {get_full_name $p}] {^clk$}]
  return [list \
    pointer_chase [list -to $addr] \
    drain_read    [list -through $rd] \
    ingress_cam   [list -from $regs -to [pob_unit_data_pins u_ingress.]] \
    credit        [list -from $regs -to [pob_unit_data_pins u_credit.]] \
    grant_wire    [list -from [get_ports {gnt_vld gnt_seq*}]] \
    drain_wire    [list -to [get_ports {drn_vld drn_data* drn_sb*}]] \
    port_in       [list -from [get_ports $ins]] \
    port_out      [list -to [all_outputs]] \
  ]
}

# class table and worst paths, summary pairs
proc pob_timing_report {stage classes} {
  set dir $::DIR/reports
  set pairs {}
  foreach {corner delay} {ss max ff min ss min ff max} {
    set wns [format %.1f [worst_slack -$delay -corner $corner]]
    set tns [format %.1f [total_negative_slack -$delay -corner $corner]]
    lappend pairs ${stage}_${corner}_[expr {$delay eq "max" ? "setup" : "hold"}]_wns_ps $wns
    lappend pairs ${stage}_${corner}_[expr {$delay eq "max" ? "setup" : "hold"}]_tns_ps $tns
  }
  set o [open $dir/${stage}_classes.txt w]
  puts $o [format "%-14s %12s %12s" class ss_setup_ps ff_hold_ps]
  foreach {name sel} $classes {
    set s [pob_class_slack ss max {*}$sel]
    set h [pob_class_slack ff min {*}$sel]
    puts $o [format "%-14s %12s %12s" $name $s $h]
    lappend pairs ${stage}_class_${name}_ss_setup_ps $s
    report_checks {*}$sel -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $dir/${stage}_path_${name}_ss.txt
  }
  close $o
  report_checks -path_delay max -corner ss -group_path_count 20 -format end > $dir/${stage}_ends_ss.txt
  report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > $dir/${stage}_worst_ss.txt
  report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 > $dir/${stage}_worst_hold_ff.txt
  report_checks -path_delay max -corner ff -digits 1 > $dir/${stage}_worst_ff.txt
  return $pairs
}

# cells by Vt, taps and fill left out
proc pob_vt_share {} {
  array set n {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set m [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $m]} { continue }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $m -> vt]} { incr n($vt); incr total }
  }
  return [list std_cells $total vt_R_pct [format %.1f [expr {100.0*$n(R)/$total}]] \
    vt_L_pct [format %.1f [expr {100.0*$n(L)/$total}]] vt_SL_pct [format %.1f [expr {100.0*$n(SL)/$total}]]]
}

# top path classes
proc pob_top_classes {} {
  set pp {}
  foreach c [get_cells -quiet -filter "ref_name == pob_part" *] { lappend pp [get_full_name $c] }
  set drn {}; set gnt {}; set other_in {}; set other_out {}
  foreach c $pp {
    foreach p [get_pins -quiet $c/*] {
      set n [get_property $p name]
      set d [get_property $p direction]
      if {[regexp {^(drn_data|drn_sb|drn_vld)} $n]} { lappend drn $p } \
      elseif {[regexp {^(gnt_|ann_)} $n]} { lappend gnt $p } \
      elseif {[regexp {^(clk|scan_)} $n]} { continue } \
      elseif {$d eq "input"} { lappend other_in $p } else { lappend other_out $p }
    }
  }
  set ins {}
  foreach p [all_inputs] { if {[get_full_name $p] ni {clk reg_clk}} { lappend ins $p } }
  return [list \
    drain_bus      [list -from $drn] \
    grant_ann      [list -to $gnt] \
    part_in_other  [list -to $other_in] \
    part_out_other [list -from $other_out] \
    port_in        [list -from $ins] \
    port_out       [list -to [all_outputs]] \
  ]
}
