source flow/settings.tcl
set source $::env(VIEWS_SOURCE)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)

# LIBRARIES OF ONE CORNER
# A session with several corners loaded gives every corner's model the slow
# clock-to-output, so each corner is written from a session of its own.
foreach lib $liberty_files {
    read_liberty [string map [list _${lib_corner}_ _${corner}_] $lib]
}
read_db $source.odb

# CONSTRAINTS AND PARASITICS
# The model is written without the functional driving cells (see the views
# constraints).
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $source.spef
report_checks -path_delay min_max -format end -group_path_count 1

# MODEL
set model $views_dir/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model

# The writer's own first line gives way to the stamp of the views.
set channel [open $model r]
set text [read $channel]
close $channel
regsub {^/\*[^\n]*\*/\n} $text {} text
set channel [open $model w]
puts -nonewline $channel "/* $::env(VIEWS_STAMP) */\n$text"
close $channel
puts "views: $model written"
