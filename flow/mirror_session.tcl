# optimize_mirroring on a database just read, in a session of its own (flow/mirroring.tcl): writes
# each cell whose orientation it changed, as {name orientation} a line, to MIRROR_LIST
read_db $::env(MIRROR_DB)
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring
set stream [open $::env(MIRROR_LIST).part w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $stream [list [$inst getName] [$inst getOrient]]
  }
}
close $stream
file rename -force $::env(MIRROR_LIST).part $::env(MIRROR_LIST)
