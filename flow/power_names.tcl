read_db $::env(POWER_DB)

set stream [open $::env(POWER_NAMES) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    puts $stream "[$inst getName]\t[$master getName]"
  }
}
close $stream

if {[info exists ::env(POWER_MASTERS)]} {
  set stream [open $::env(POWER_MASTERS) w]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      puts $stream "[$master getName]\t[$master getType]"
    }
  }
  close $stream
}
