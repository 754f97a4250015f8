#!/usr/bin/env tclsh
# Derives the M7 product stack from the installed ASAP7 platform, under build/platform/.

proc fail {message} {
    puts stderr "stack: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set temporary $path.tmp
    set channel [open $temporary w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $temporary $path
}

proc require_file {path} {
    if {![file isfile $path]} {
        fail "missing kit file $path"
    }
    return $path
}

# Paths
if {![info exists env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set kit [file normalize $env(FLOW_HOME)/platforms/asap7]
set root [file normalize [file dirname [info script]]/..]
set out [file normalize [expr {[llength $argv] > 0 ? [lindex $argv 0] : "$root/build/platform"}]]
file mkdir $out

set source_lef [require_file $kit/lef/asap7_tech_1x_201209.lef]
set source_lyt [require_file $kit/KLayout/asap7.lyt]
set source_lyp [require_file $kit/KLayout/asap7.lyp]

# Layers above the cut
set kept_top M7
set expected_cut {V7 M8 V8 M9 V9 Pad}
set expected_vias {VIA9Pad VIA89 VIA78}
set expected_rules {Pad_M9 M9_M8 M8_M7}

# Split the technology LEF into top-level statements and blocks
set blocks {}
set current {}
set block_kind ""
set block_name ""
foreach line [split [read_text $source_lef] "\n"] {
    if {$block_kind eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> block_kind block_name]} {
            set current [list $line]
        } elseif {[regexp {^\s*(PROPERTYDEFINITIONS|UNITS)\s*$} $line -> block_kind]} {
            set block_name $block_kind
            set current [list $line]
        } else {
            lappend blocks [list text "" [list $line]]
        }
        continue
    }
    lappend current $line
    if {[regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
        lappend blocks [list $block_kind $block_name $current]
        set block_kind ""
    }
}
if {$block_kind ne ""} {
    fail "$block_kind $block_name has no END in $source_lef"
}

# Layers in stack order
set layer_order {}
foreach block $blocks {
    lassign $block kind name
    if {$kind eq "LAYER"} {
        lappend layer_order $name
    }
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
    if {$name ni $layer_order} {
        fail "layer $name not found in $source_lef"
    }
}
set cut_layers [lrange $layer_order [expr {[lsearch -exact $layer_order $kept_top] + 1}] end]
if {$cut_layers ne $expected_cut} {
    fail "layers above $kept_top are {$cut_layers}, expected {$expected_cut}"
}

# Drop the cut layers and every via or via rule on them
set kept {}
set dropped_vias {}
set dropped_rules {}
foreach block $blocks {
    lassign $block kind name lines
    if {$kind eq "LAYER" && $name in $cut_layers} {
        continue
    }
    if {$kind in {VIA VIARULE}} {
        set touches 0
        foreach line $lines {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $cut_layers} {
                set touches 1
            }
        }
        if {$touches} {
            if {$kind eq "VIA"} {
                lappend dropped_vias $name
            } else {
                lappend dropped_rules $name
            }
            continue
        }
    }
    lappend kept {*}$lines
}
if {[lsort $dropped_vias] ne [lsort $expected_vias]} {
    fail "dropped vias {$dropped_vias}, expected {$expected_vias}"
}
if {[lsort $dropped_rules] ne [lsort $expected_rules]} {
    fail "dropped via rules {$dropped_rules}, expected {$expected_rules}"
}

# No property or rule may still name a cut layer
set line_number 0
foreach line $kept {
    incr line_number
    set code [regsub {#.*$} $line ""]
    foreach name $cut_layers {
        if {[regexp "\\m${name}\\M" $code]} {
            fail "trimmed LEF line $line_number still names $name: [string trim $line]"
        }
    }
}

set tech_lef $out/asap7_tech_m7.lef
write_text $tech_lef "# Derived from $source_lef: layers above $kept_top removed.\n[join $kept \n]"
puts "stack: $tech_lef without [join $cut_layers {, }], vias [join $dropped_vias {, }], rules [join $dropped_rules {, }]"

# Cell and macro views
set cell_lefs {}
foreach vt {R L SL} {
    lappend cell_lefs [require_file $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macros {fakeram_256x128 fakeram7_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macros {
    lappend macro_lefs [require_file $kit/lef/$macro.lef]
    lappend macro_libs [require_file $kit/lib/NLDM/$macro.lib]
}
set cell_gds {}
foreach vt {R L SL} {
    lappend cell_gds [require_file $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds]
}

# Liberty by corner, macros last because the first file sets the units
array set corner_tag {ss SS tt TT ff FF}
foreach corner {ss tt ff} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        set tag $corner_tag($corner)
        foreach group {AO OA SIMPLE} {
            lappend files [require_file $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz]
        }
        lappend files [require_file $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz]
        lappend files [require_file $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    set libs($corner) [concat $files $macro_libs]
}

# KLayout technology for the GDS merge
set lyt [read_text $source_lyt]
set lef_entries ""
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    append lef_entries "<lef-files>$lef</lef-files>"
}
set count [regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_entries lyt]
if {$count != 1} {
    fail "$source_lyt has $count lef-files entries, expected 1"
}
if {[regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$out</base-path>" lyt] != 1} {
    fail "$source_lyt has no base-path"
}
regsub {\s*<original-base-path>[^<]*</original-base-path>} $lyt "" lyt
regsub {<name>[^<]*</name>} $lyt {<name>asap7_m7</name>} lyt

# Connectivity ends at the cut too
set upper_connections 0
foreach name $cut_layers {
    incr upper_connections [regsub -all "\\s*<connection>\[^<\]*\\m$name\\M\[^<\]*</connection>" $lyt "" lyt]
    regsub -all "\\s*<symbols>$name=\[^<\]*</symbols>" $lyt "" lyt
}
if {$upper_connections != 3} {
    fail "$source_lyt: removed $upper_connections connections above $kept_top, expected 3"
}
file copy -force $source_lyp $out/asap7.lyp
write_text $out/asap7_m7.lyt $lyt

# Layer map for the DEF reader
# Layers above M7 keep their GDS numbers here, so a stray shape on them still lands where the layer check looks.
if {![regexp {<lefdef>.*?<layer-map>layer_map\(([^<]*)\)</layer-map>} $lyt -> entries]} {
    fail "$source_lyt has no LEF/DEF layer map"
}
set map_lines {}
set mapped {}
foreach entry [split $entries ";"] {
    if {![regexp {^'(\S+) : (\d+)/(\d+)'$} [string trim $entry] -> name layer datatype]} {
        fail "unexpected layer map entry $entry"
    }
    if {[regexp {^(\S+)\.PIN$} $name -> base]} {
        lappend map_lines "$base PIN,LEFPIN $layer $datatype"
    } elseif {[regexp {^(\S+)\.LABEL$} $name -> base]} {
        lappend map_lines "NAME $base/PIN,$base/LEFPIN $layer $datatype"
    } elseif {$name eq "DIEAREA"} {
        lappend map_lines "DIEAREA ALL $layer $datatype"
    } else {
        lappend map_lines "$name NET,SPNET,VIA,FILL,LEFOBS,BLOCKAGE $layer $datatype"
    }
    dict set mapped $name [list $layer $datatype]
}
foreach name [concat {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} $expected_cut] {
    if {$name ne "Pad" && ![dict exists $mapped $name]} {
        fail "layer map has no entry for $name"
    }
}
write_text $out/asap7_m7.map "[join $map_lines \n]\n"

# Cut layers with their GDS numbers, for the layer check
set cut_lines {}
foreach name {M8 M9 V7 V8} {
    lappend cut_lines "$name [join [dict get $mapped $name] /]"
}
write_text $out/cut_layers.txt "[join $cut_lines \n]\n"

# Paths for the flow scripts
set platform_lines [list "set ::platform(tech_lef) [list $tech_lef]" \
                         "set ::platform(cell_lefs) [list $cell_lefs]" \
                         "set ::platform(macro_lefs) [list $macro_lefs]" \
                         "set ::platform(cell_gds) [list $cell_gds]" \
                         "set ::platform(lyt) [list $out/asap7_m7.lyt]" \
                         "set ::platform(layer_map) [list $out/asap7_m7.map]" \
                         "set ::platform(setrc) [list [require_file $kit/setRC.tcl]]"]
foreach corner {ss tt ff} {
    lappend platform_lines "set ::platform(libs_$corner) [list $libs($corner)]"
}
write_text $out/platform.tcl "[join $platform_lines \n]\n"

puts "stack: $out/asap7_m7.lyt, asap7_m7.map, cut_layers.txt and platform.tcl written"
