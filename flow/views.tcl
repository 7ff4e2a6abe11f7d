# Hand-off views of one mode (VIEW_MODE func or shift) at one corner (VIEW_CORNER ss or ff)
set design $::env(DESIGN)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set_thread_count $::env(THREADS)

# Libraries of this corner alone
# With both corners loaded, write_timing_model gives the fast view the slow corner's
# clock-to-output, which hides hold misses at the top. Each corner therefore has its own session.
set suffix [dict get {ss SS ff FF} $corner]
foreach vt $::env(VT_FLAVOURS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_2*.lib*]
    read_liberty [lindex [lsort $found] 0]
  }
}
read_liberty $::env(MACRO_LIB)

# Database and parasitics
# VIEW_PARASITICS=placement previews the views of a placed database (VIEW_DB) with wires
# estimated from placement and ideal clocks. The hand-off reads the final stage's SPEF of the corner.
set database $::env(BUILD)/final/$design.odb
if {[info exists ::env(VIEW_DB)]} {
  set database $::env(VIEW_DB)
}
set parasitics $::env(BUILD)/final/${design}_$corner.spef
if {[info exists ::env(VIEW_PARASITICS)]} {
  set parasitics $::env(VIEW_PARASITICS)
}
read_db $database
if {$parasitics eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  if {![file exists $parasitics]} {
    error "views: no parasitics for $corner at $parasitics"
  }
  set ::clock_tree_built 1
  read_spef $parasitics
}

# Constraints of the mode
# write_timing_model counts the clock port's driving cell into every arc of the view, so that
# driver is held back until the view is written. read_sdc runs each line at the global level,
# where set_driving_cell is an alias of the sta command, so the alias is replaced there.
set held_drivers {}
rename ::set_driving_cell ::set_driving_cell_of_sdc
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set options [lrange $args 0 end-1]
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      lappend ::held_drivers [concat $options [list $port]]
    } else {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    set_driving_cell_of_sdc {*}$options $ports
  }
}
read_sdc constraints/$mode.sdc
rename ::set_driving_cell {}
rename ::set_driving_cell_of_sdc ::set_driving_cell
if {[llength $held_drivers] == 0} {
  error "views: the SDC of $mode sets no driving cell on a clock port, or it was not held back"
}
if {$parasitics ne "placement"} {
  set_propagated_clock [all_clocks]
  # Loads set by the SDC after the first read are timed only once the SPEF is read again.
  read_spef $parasitics
}

# Timing view
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $views_dir/${design}_${mode}_$corner.lib

# Constraints of the mode with its drivers, as read against this layout
foreach arguments $held_drivers {
  set_driving_cell {*}$arguments
}
if {$corner eq "ss"} {
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
}

# Timing summary of the view
# Port arcs that start or end at a macro rest on its typical-only view and are estimates.
set macros [get_cells -hierarchical -filter "ref_name == $::env(MACRO)"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set through_macro [expr {[llength [find_timing_paths -from [all_inputs] -to $macro_inputs]] +
  [llength [find_timing_paths -from $macros -to [all_outputs]]] > 0 ? "yes" : "no"}]
set summary [open $views_dir/summary_${mode}_$corner.rpt w]
puts $summary [format "%s %s wns_ps %.1f tns_ps %.1f whs_ps %.1f ths_ps %.1f clock_mean_ps %.1f port_arcs_through_macro %s" \
  $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [total_negative_slack -min] [mean_clock_arrival clk] $through_macro]
close $summary

# Layout abstract and netlist, once
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design.v
}
