# A copy of a database with some of its nets made clock nets
read_db $::env(CASE_ODB)
foreach name $::env(CASE_CLOCKS) {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "clock.tcl: no net $name"
  }
  $net setSigType CLOCK
}
write_db $::env(CASE_OUT)
