# usage: CELL_ODB=DB CELL_LIST=FILE router scripts/cell_list.tcl
read_db $::env(CELL_ODB)
set list [open $::env(CELL_LIST) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
  puts $list "[$inst getName] [$master getName] [$master getWidth] [$master getHeight]"
}
close $list
