# expect: utilization
# every second buffer, inverter, delay cell and AO32 is taken out, as if the design had
# shrunk after the outline was fixed
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(BUF|INV|HB|AO32)} [[$inst getMaster] getName]] && [incr count] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
