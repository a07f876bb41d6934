# Stage choice, netlists and parasitics of both levels, shared by the check scripts

set checks_dir [file dirname [file normalize [info script]]]
set stages {3_place 4_cts 5_1_grt 5_route 6_final}
set notes {}

proc note { text } {
  lappend ::notes $text
  puts "note: $text"
}

# Stage of a level's database: the one asked for, or with FALLBACK=1 the latest
# one that exists between it and the earliest stage the check can use
proc pick_stage { level asked earliest } {
  set results $::env([string toupper $level]_RESULTS)
  set last [lsearch -exact $::stages $asked]
  set first [lsearch -exact $::stages $earliest]
  if { $last < 0 } {
    error "$level: unknown stage $asked, use one of $::stages"
  }
  if { $last < $first } {
    error "$level: $asked is too early for this check, which needs $earliest or later"
  }
  set candidates [list $asked]
  if { $::env(FALLBACK) } {
    set candidates [lreverse [lrange $::stages $first $last]]
  }
  foreach stage $candidates {
    if { [file exists $results/$stage.odb] } {
      if { $stage != "6_final" } {
        note "$level is read at $stage, not from its final database"
      }
      return $stage
    }
  }
  error "$level: no database for [join $candidates {, }] in $results"
}

# One tool session with its log; a non-zero exit or a constraint that matched
# nothing stops the check
proc run_tool { log command } {
  if { [catch { exec {*}$command >$log 2>@1 } message] } {
    puts [exec tail -n 15 $log]
    error "[lindex $command 0] failed, see $log"
  }
  set channel [open $log]
  set unmatched [regexp -all -inline -line {^.*not found.*$} [read $channel]]
  close $channel
  if { [llength $unmatched] } {
    puts [join [lrange $unmatched 0 4] \n]
    error "[llength $unmatched] objects not found, see $log"
  }
}

# Netlist and parasitics of a level at each corner, as a dict: netlist, then one SPEF per corner. The final
# stage reads the level's sign-off folder. Earlier stages have no sign-off, so their netlist and one set of
# parasitics for both corners are written here from the database, once per database.
proc level_views { level stage } {
  if { $stage == "6_final" } {
    return [signoff_views $level]
  }
  set results $::env([string toupper $level]_RESULTS)
  set database $results/$stage.odb
  set folder $::env(OUT)/levels/$level/$stage
  set stamp "$database [file mtime $database]"
  set netlist $folder/netlist.v
  set parasitics $folder/parasitics.spef
  if { $stage == "5_route" } {
    note "$level parasitics extracted from the routed database, not the final one, the same at both corners"
    set ::env(PARASITICS) extract
  } else {
    note "$level parasitics estimated from placement, the same at both corners"
    set ::env(PARASITICS) estimate
  }
  set views [dict create netlist $netlist slow $parasitics fast $parasitics]
  if { [file exists $folder/stamp] && [exec cat $folder/stamp] == $stamp
    && [file exists $netlist] && [file exists $parasitics] } {
    return $views
  }

  file delete -force $folder
  file mkdir $folder
  set ::env(DATABASE) $database
  set ::env(NETLIST) $netlist
  set ::env(SPEF) $parasitics
  run_tool $folder/export.log [list openroad -no_init -no_splash -threads $::env(THREADS) -exit \
    $::checks_dir/export.tcl]
  foreach file [list $netlist $parasitics] {
    if { ![file exists $file] } {
      error "$level: no [file tail $file] after the export"
    }
  }
  set channel [open $folder/stamp w]
  puts $channel $stamp
  close $channel
  return $views
}

# Final netlist and per-corner parasitics from a level's sign-off folder. Sign-off extracts its own
# parasitics, slow with maximum RC and fast with minimum RC, from its own copy of the database, and writes
# the netlist from that copy, so the two name every net alike. The folder must come from the database
# being checked, and a missing corner fails: the flow's nominal 6_final.spef is never read instead.
proc signoff_views { level } {
  set folder $::env(SIGNOFF_[string toupper [string range $level 4 end]])
  set database $::env([string toupper $level]_RESULTS)/6_final.odb
  if { ![file isdirectory $folder] } {
    error "$level: no sign-off folder $folder"
  }
  if { ![file exists $folder/report.json] } {
    error "$level: $folder has no report.json, so its database is unknown"
  }
  set channel [open $folder/report.json]
  set report [read $channel]
  close $channel
  set hash [lindex [exec sha256sum $database] 0]
  if { ![regexp "\"(\[^\"\]+)\":\\s*\"$hash\"" $report -> input] } {
    error "$level: the sign-off in $folder was not run on $database"
  }

  set views [dict create netlist $folder/layout/final.v]
  foreach corner {slow fast} {
    dict set views $corner $folder/parasitics/$::env([string toupper $corner]_CORNER).spef
  }
  dict for {key file} $views {
    if { ![file exists $file] } {
      error "$level: no $key [expr { $key == "netlist" ? "" : "parasitics " }]from sign-off, $file is missing"
    }
    if { [file size $file] == 0 } {
      error "$level: $file is empty"
    }
  }
  puts "$level: netlist and parasitics from the sign-off in $folder, which was run on $input"
  return $views
}

# Results of a session, a Tcl dict that must hold every key the check reads
proc read_results { file keys } {
  if { ![file exists $file] } {
    error "no results in $file"
  }
  set channel [open $file]
  set results [read $channel]
  close $channel
  if { [catch { dict size $results }] } {
    error "results in $file are not a dict"
  }
  foreach key $keys {
    if { ![dict exists $results $key] } {
      error "results in $file have no $key"
    }
  }
  return $results
}
