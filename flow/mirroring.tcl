# Mirroring of cells for wire length, done in an OpenROAD session of its own
# optimize_mirroring visits the nets in the order of a hash table keyed by their addresses and
# breaks ties in wire length by that order. In a session that has repaired timing, the addresses
# follow the history of objects made and removed there, which does not repeat: three tree stages
# from one placement mirrored 26,272, 26,275 and 26,274 cells, with the same figures to the digit
# and DEFs that differ in the orientation of 10 to 15 flops, and the first global route
# diverged from there. A session that only reads the database mirrored the same 26,274 cells in
# four runs, with address randomization on and off. So the stage writes its database, mirrors it
# in a new session (flow/mirror_session.tcl), and takes back the orientation of each cell that it
# changed. Returns the number of mirrored cells.
proc mirror_in_own_session {work_dir} {
  set db $work_dir/mirror_in.odb
  set list $work_dir/mirror_out.txt
  write_db $db
  file delete -force $list
  exec env MIRROR_DB=$db MIRROR_LIST=$list [info nameofexecutable] -no_init -exit flow/mirror_session.tcl \
    >& $work_dir/mirror.log
  set block [ord::get_db_block]
  set stream [open $list]
  set count 0
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 2} {
      error "mirror_in_own_session: cannot read '$line' in $list"
    }
    lassign $line name orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "mirror_in_own_session: no instance $name"
    }
    $inst setLocationOrient $orient
    incr count
  }
  close $stream
  file delete $db
  puts "mirror_in_own_session: $count cells mirrored"
  return $count
}
