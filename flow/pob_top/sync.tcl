# Plain Tcl, so that the scan trace can source it as well as the router.

# stages of every synchroniser wrapper (pob_sync), from flat register names
# A register ending in sync_first, with an optional bit index and the
# synthesised suffix ("u_regs.u_sync_req.sync_first$_DFF_P_"), is a first
# stage. Its second stage is sync_last of the same instance and bit. Returns
# {first second} pairs of names in name order.
proc pob_sync_pairs {names expected} {
  set stages [dict create]
  foreach name $names {
    if {![regexp {^(.+)\.sync_(first|last)(\[[0-9]+\])?(\$.*)?$} $name -> path stage bit]} { continue }
    set key [list $path $bit]
    if {[dict exists $stages $key $stage]} {
      error "sync: two registers for $path sync_$stage$bit ([dict get $stages $key $stage], $name)"
    }
    dict set stages $key $stage $name
  }

  set pairs {}
  set paths {}
  foreach key [lsort [dict keys $stages]] {
    lassign $key path bit
    if {![dict exists $stages $key first]} { error "sync: $path has sync_last$bit but no sync_first$bit" }
    if {![dict exists $stages $key last]} { error "sync: first stage [dict get $stages $key first] has no second stage" }
    lappend pairs [list [dict get $stages $key first] [dict get $stages $key last]]
    if {$path ni $paths} { lappend paths $path }
  }

  if {[llength $paths] != $expected} {
    set found [expr {[llength $paths] ? [join $paths {, }] : "none"}]
    error "sync: [llength $paths] synchroniser wrappers found, $expected expected ($found)"
  }
  return $pairs
}
