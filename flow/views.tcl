# Hand-off views of one corner: Liberty timing model, and the abstract LEF with the slow one
source [file join [file dirname [info script]] settings.tcl]
set corner [setting_from_env VIEW_CORNER ss]
load_checkpoint final [list $corner]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef $results/final.spef

# The model would count a driving cell into every arc, and the chain's own drivers belong to
# the level above, so the ports are driven ideally here.
set_drive 0 [all_inputs]

set views $results/views
file mkdir $views
write_timing_model -library_name stlb_$corner $views/stlb_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef $views/stlb.lef
}
