source flow/settings.tcl
set source $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set_thread_count $::env(VIEWS_THREADS)

# LAYOUT AT EVERY CORNER
# Port budgets count from the register nearest the mean clock arrival at every
# corner, so all three are loaded.
set views_corners {SS TT FF}
define_corners {*}$views_corners
foreach corner $views_corners {
    foreach lib $liberty_files {
        read_liberty -corner $corner [string map [list _${lib_corner}_ _${corner}_] $lib]
    }
}
read_db $source.odb
foreach corner $views_corners {
    read_spef -corner $corner $source.spef
}

# CONSTRAINTS OF THE MODE
# The constraints are read as sign-off reads them, with the tree built.
set ::clock_tree_built 1
foreach file $::env(VIEWS_MODE_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 1

set constraints $views_dir/${design_top}_$mode.sdc
write_sdc -no_timestamp -digits 4 $constraints

# The writer's stamp and list of libraries give way to the stamp of the views,
# since the file serves every corner.
set channel [open $constraints r]
set text [read $channel]
close $channel
regsub -all -line {^# (generated-by|libraries):.*\n} $text {} text
set channel [open $constraints w]
puts -nonewline $channel "# $::env(VIEWS_STAMP)\n$text"
close $channel
puts "views: $constraints written"
