# Every instance of each level: name, master, place and orientation

try {
  set lines {}
  foreach {level path} $::env(FINGERPRINT_DATABASES) {
    if { ![file readable $path] } {
      error "$level: no database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if { [$block getName] != $level } {
      error "$path holds [$block getName], not $level"
    }

    set instances {}
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] x y
      lappend instances "instance $level [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    if { [llength $instances] == 0 } {
      error "$level: no instances in $path"
    }

    # Outline and instance count head each level
    set die [$block getDieArea]
    lappend lines "block $level [$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]\
      [llength $instances]"
    lappend lines {*}[lsort $instances]
    puts "$level: [llength $instances] instances from $path"
    odb::dbDatabase_destroy $db
  }

  set file [open $::env(FINGERPRINT_INSTANCES) w]
  puts $file [join $lines \n]
  close $file
} on error {message} {
  puts "FAIL fingerprint: $message"
  exit 1
}
