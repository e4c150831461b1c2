set block [ord::get_db_block]
set macro [[$block findInst u_b1_hi] getBBox]
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} { continue }
  $inst setLocation [expr {[$macro xMax] + 200}] [expr {[$macro yMax] - 4000}]
  break
}
