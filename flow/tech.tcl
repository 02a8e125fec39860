source flow/settings.tcl

file mkdir $tech_dir
set tech_dir [file normalize $tech_dir]
set removed_count [dict create]

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_removed_layer {text} {
    foreach layer $::removed_layers {
        if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\[^A-Za-z0-9_\]|$)" $text]} {
            return 1
        }
    }
    return 0
}

proc count_removed {kind} {
    dict incr ::removed_count $kind
}

# TECHNOLOGY LEF
# Blocks are dropped whole: a layer by its name, a via or via rule when any
# of its layers is a removed one.
set kept {}
set block {}
set block_name {}
foreach line [split [read_file $platform_dir/lef/asap7_tech_1x_201209.lef] "\n"] {
    if {$block_name eq {}} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$} $line -> kind name]} {
            set block_kind $kind
            set block_name $name
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }
    lappend block $line
    if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        set drop 0
        if {$block_kind eq "LAYER"} {
            set drop [expr {$block_name in $removed_layers}]
        } elseif {[names_removed_layer [join [lrange $block 1 end] "\n"]]} {
            set drop 1
        }
        if {$drop} {
            count_removed [string tolower $block_kind]
        } else {
            lappend kept {*}$block
        }
        set block_name {}
    }
}
if {$block_name ne {}} {
    error "technology LEF: block $block_name has no END"
}
set lef_text [join $kept "\n"]
if {[names_removed_layer [regsub -all {#[^\n]*} $lef_text {}]]} {
    error "technology LEF still names a removed layer"
}
write_file $tech_lef $lef_text

# EXTRACTION RULES
# Tables that name a metal above the new top are dropped. The top metal keeps
# empty UNDER and DIAGUNDER sections and no OVERUNDER one, as the kit's files
# for shorter stacks have it.
set top_metal [llength [lsearch -all -regexp [split $lef_text "\n"] {^\s*LAYER M[0-9]+\s*$}]]
set rules_out {}
set mode keep
set empty_width 0
foreach line [split [read_file $platform_dir/rcx_patterns.rules] "\n"] {
    if {[regexp {^LayerCount\s+[0-9]+} $line]} {
        lappend rules_out "LayerCount $top_metal"
        continue
    }
    if {[regexp {^END DensityModel} $line]} {
        set mode keep
        lappend rules_out $line
        continue
    }
    if {[regexp {^Metal ([0-9]+) ([A-Z]+)\s*$} $line -> metal kind]} {
        set empty_width 0
        if {$metal > $top_metal || ($metal == $top_metal && $kind eq "OVERUNDER")} {
            set mode drop_section
            count_removed rcx_section
            continue
        }
        set mode keep
        set empty_width [expr {$metal == $top_metal && $kind in {UNDER DIAGUNDER}}]
        lappend rules_out $line
        continue
    }
    if {$mode eq "drop_section"} {
        continue
    }
    if {$empty_width && [regexp {^WIDTH Table} $line]} {
        lappend rules_out "WIDTH Table 0 entries: "
        set empty_width 0
        continue
    }
    if {[regexp {^Metal ([0-9]+) (.*[0-9].*)$} $line -> metal rest]} {
        set mode keep
        foreach number [regexp -all -inline {[0-9]+} $rest] {
            if {$number > $top_metal} {
                set mode drop_table
            }
        }
        if {$mode eq "drop_table"} {
            count_removed rcx_table
            continue
        }
    }
    if {$mode eq "drop_table"} {
        if {[regexp {^END DIST} $line]} {
            set mode keep
        }
        continue
    }
    lappend rules_out $line
}
write_file $rcx_rules [join $rules_out "\n"]

# WIRE VALUES
set rc_out {}
foreach line [split [read_file $platform_dir/setRC.tcl] "\n"] {
    if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name] && $name in $removed_layers} {
        count_removed setrc
        continue
    }
    lappend rc_out $line
}
write_file $rc_script [join $rc_out "\n"]

# TRACKS
set tracks_out {}
foreach line [split [read_file $platform_dir/openRoad/make_tracks.tcl] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} {
        count_removed tracks
        continue
    }
    lappend tracks_out $line
}
write_file $tracks_script [join $tracks_out "\n"]

# LAYER MAP AND KLAYOUT TECHNOLOGY
# The LEF paths are written absolute, because KLayout counts relative ones
# from the folder of the DEF it reads.
set lyp_in [read_file $platform_dir/KLayout/asap7.lyp]
set removed_gds {}
set lyt [read_file $platform_dir/KLayout/asap7.lyt]
regexp {<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>} $lyt -> map_text
set map_entries {}
foreach entry [split $map_text ";"] {
    regexp {'([^' ]+)\s*:\s*([0-9]+)/([0-9]+)'} $entry -> name gds_layer gds_type
    set base [lindex [split $name .] 0]
    if {$base in $removed_layers} {
        lappend removed_gds $gds_layer
        count_removed map_entry
        continue
    }
    lappend map_entries $entry
}
set removed_gds [lsort -unique -integer $removed_gds]
set lyt [string map [list $map_text [join $map_entries ";"]] $lyt]

set lyt_out {}
foreach line [split $lyt "\n"] {
    if {[regexp {<(connection|symbols)>(.*)</} $line -> tag body] && [names_removed_layer $body]} {
        count_removed connectivity
        continue
    }
    lappend lyt_out $line
}
set lyt [join $lyt_out "\n"]
set lef_files [list $tech_lef {*}$cell_lefs]
set lef_xml {}
foreach path $lef_files {
    append lef_xml "<lef-files>[file normalize $path]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_xml lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$tech_dir</base-path>" lyt
regsub {<layer-properties_file>[^<]*</layer-properties_file>} $lyt \
    "<layer-properties_file>[file rootname [file tail $klayout_tech]].lyp</layer-properties_file>" lyt
regsub {<name>ASAP 7</name>} $lyt {<name>asap7_7m</name>} lyt
write_file $klayout_tech $lyt

set lyp_out {}
set pieces [regexp -all -inline -indices {<properties>.*?</properties>} $lyp_in]
set cursor 0
foreach range $pieces {
    lassign $range first last
    append lyp_out [string range $lyp_in $cursor [expr {$first - 1}]]
    set piece [string range $lyp_in $first $last]
    set drop 0
    if {[regexp {<source>([0-9]+)/[0-9]+} $piece -> gds_layer] && $gds_layer in $removed_gds} {
        set drop 1
    }
    if {$drop} {
        count_removed lyp_entry
    } else {
        append lyp_out $piece
    }
    set cursor [expr {$last + 1}]
}
append lyp_out [string range $lyp_in $cursor end]
write_file [file rootname $klayout_tech].lyp $lyp_out

# CHECK
foreach path [list $tech_lef $rcx_rules $rc_script $tracks_script $klayout_tech] {
    if {![file exists $path] || [file size $path] == 0} {
        error "technology: $path was not written"
    }
}
foreach path $lef_files {
    if {![file readable $path]} {
        error "technology: LEF $path named in the layer map does not exist"
    }
}

set summary {}
dict for {kind count} $removed_count {
    lappend summary "$count $kind"
}
puts "tech: removed layers [join $removed_layers {, }] (GDS [join $removed_gds {, }]): [join $summary {, }]; top metal M$top_metal"
