# Layout picture from a DEF checkpoint
# Run in openroad with QT_QPA_PLATFORM=offscreen: PICTURE_DEF names the DEF, PICTURE_PNG the image.
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach master $macro_masters { read_lef $kit/lef/$master.lef }
read_def $::env(PICTURE_DEF)

# Cells and macros with the upper grid; the M1 rails and the signal wires would hide the cells.
set options {}
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5 V6} {
  lappend options [list Layers/$layer false]
}
lappend options {Nets/Signal false} {Nets/Clock false} {Instances/Physical/Fill\ cell false}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
save_image -width [setting_from_env PICTURE_WIDTH 900] {*}$arguments $::env(PICTURE_PNG)
