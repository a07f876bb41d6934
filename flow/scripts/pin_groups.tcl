# Each bus stays together and in bit order; scan bits go where their chains are
set buses [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus bit] && ![string match scan_* $bus] } {
    dict lappend buses $bus $bit
  }
}
dict for {bus bits} $buses {
  set names {}
  foreach bit [lsort -integer $bits] {
    lappend names "$bus\[$bit\]"
  }
  set_io_pin_constraint -group -order -pin_names $names
}
