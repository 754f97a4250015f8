# Slow-corner synthesis: gatesyn tools/synth.tcl NUM_MSHR OUT_DIR LEAK_PRICE THRESHOLDS..

lassign $argv num_mshr out_dir leak_price
set thresholds [lrange $argv 3 end]
if {$num_mshr eq "" || $out_dir eq "" || $leak_price eq "" || [llength $thresholds] == 0} {
    error "usage: gatesyn tools/synth.tcl NUM_MSHR OUT_DIR LEAK_PRICE THRESHOLDS.."
}
set root [file normalize [file dirname [info script]]/..]
set platform_dir $root/build/platform
source $platform_dir/platform.tcl
file mkdir $out_dir $out_dir/reports

# Libraries, slow corner
# The macros' Liberty is in ns and pF, so it goes last to keep the cells' ps and fF.
set_thread_count 8
read_liberty $::platform(libs_ss)
read_lef [concat [list $::platform(tech_lef)] $::platform(cell_lefs) $::platform(macro_lefs)]
source $root/flow/rc.tcl

# Cells
# Flops are held to DFFHQNx1..x3 because the scan swap after the floorplan replaces them by SDFHx1..x3.
# DFFHQx4 and the flops with a set or clear have no scan twin. Clock gates come from the RTL only.
# Thresholds left out of the mix are barred too, and their libraries stay read for the clock gate and the port drivers.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFASRHQN* DFFLQ* DHL* DLL* SDF* ICG*}
foreach {flavour suffix} {LVT L RVT R SLVT SL} {
    if {$flavour ni $thresholds} {
        lappend barred *_ASAP7_75t_$suffix
    }
}
set_dont_use $barred

# Registers and polarity
# Registers are kept as written so that the sign-off RTL check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design, sized by NUM_MSHR
# The design file may be a patched copy's (DESIGN_JSON), with paths from the project's root
set design_file design.json
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} {
    set design_file $::env(DESIGN_JSON)
}
set design_channel [open $root/$design_file]
set design_text [read $design_channel]
close $design_channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design_text -> file_list]} {
    error "$design_file has no file list"
}
set rtl_files {}
foreach name [regexp -all -inline {"[^"]+"} $file_list] {
    lappend rtl_files $root/[string trim $name \"]
}
set_reset_inputs {core_rst_n presetn}
read_rtl -top stlb -parameter NUM_MSHR=$num_mshr $rtl_files

# Modules are kept only for naming, so that every cell of the flat netlist carries its module path.
set_keep_hierarchy -all -across
link_design stlb

# Every clock gate of the wrapper stays, also one whose enable is constant
set clock_gates [get_cells -hierarchical *u_icg]
if {[llength $clock_gates] == 0} {
    error "no clock gate instance found"
}
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $root/constraints/stlb_func.sdc

# Synthesis times with 5% more late derate than layout, which leaves room for what placement loses.
set_timing_derate -late 1.10
set_timing_derate -cell_delay -late 1.15 [get_lib_cells */fakeram*]
set_layout_estimate -figures [list leak_price $leak_price]

synthesize -stages $out_dir/1_synth_stages -removed $out_dir/reports/synth_removed.txt

# Netlist and reports
write_netlist -flat -paths $out_dir/1_synth.v
report_results > $out_dir/reports/synth_results.txt
report_cell_usage -flat > $out_dir/reports/synth_cells.txt
report_cell_usage > $out_dir/reports/synth_modules.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_estimate -path_count 4 > $out_dir/reports/synth_estimate.txt
report_memories > $out_dir/reports/synth_memories.txt
report_self_check > $out_dir/reports/synth_self_check.txt

# Constraints for the later stages, with the shared files written in
set sdc_lines {}
set sdc_channel [open $root/constraints/stlb_func.sdc]
foreach line [split [read $sdc_channel] "\n"] {
    if {[regexp {^\s*set constraints_dir } $line]} {
        continue
    }
    if {[regexp {^\s*source \$constraints_dir/(\S+)\s*$} $line -> part]} {
        set part_channel [open $root/constraints/$part]
        lappend sdc_lines [string trimright [read $part_channel]]
        close $part_channel
        continue
    }
    lappend sdc_lines $line
}
close $sdc_channel
set out_channel [open $out_dir/1_synth.sdc w]
puts $out_channel [join $sdc_lines "\n"]
close $out_channel
