# Step records for the repeat test, shared by the routing and ECO stages
# After each step a stage writes what the step changed into its folder's steps/: the placement and
# netlist as DEF or, where only masters change, each cell's master and place, and once nets are
# routed globally, the router's segments of every net. Two runs of
# a stage from the same input database are compared file by file (make repeat), so that the first
# step whose output differs shows where the layout stops repeating. STEP_RECORDS=0 leaves them out.
# Each record's SHA-256 goes into the stage's summary as "step NN name kind digest".

set ::step_serial 0

proc step_record {name kinds} {
  if {[info exists ::env(STEP_RECORDS)] && $::env(STEP_RECORDS) eq "0"} {
    return
  }
  set dir $::stage_dir/steps
  if {$::step_serial == 0} {
    file delete -force $dir
    puts $::summary "threads $::env(THREADS)"
  }
  file mkdir $dir
  incr ::step_serial
  set base [format "%s/%02d_%s" $dir $::step_serial $name]
  foreach kind $kinds {
    switch $kind {
      def {
        write_def $base.def
        set file $base.def
      }
      cells {
        set stream [open $base.cells w]
        foreach inst [[ord::get_db_block] getInsts] {
          puts $stream "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
        }
        close $stream
        set file $base.cells
      }
      segments {
        write_global_route_segments $base.segments
        set file $base.segments
      }
      default {
        error "step_record: unknown kind $kind"
      }
    }
    set digest [lindex [exec sha256sum $file] 0]
    puts $::summary [format "step %02d %s %s %s" $::step_serial $name $kind $digest]
    flush $::summary
  }
}
