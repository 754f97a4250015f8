# Close-up of the ECO: the island's spares and the seven rerouted nets, highlighted
# Run in openroad with QT_QPA_PLATFORM=offscreen: PICTURE_DEF names the DEF, PICTURE_PNG the image.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach master $macro_masters { read_lef $kit/lef/$master.lef }
read_def $::env(PICTURE_DEF)

set nets {_2867_ _2868_ eco_perr_both eco_perr_overflow_d net5437 spare_south_band_19_tie u_csr._0383_}
foreach net $nets { select -type Net -name $net -highlight 0 }
select -type Inst -name spare_south_band_19_* -highlight 1

set options {}
foreach layer {M6 M7 V6} { lappend options [list Layers/$layer false] }
lappend options {Nets/Signal false} {Nets/Clock false} {Nets/Power false} {Nets/Ground false}
lappend options {Instances/Physical/Fill\ cell false}
set arguments {}
foreach option $options { lappend arguments -display_option $option }
save_image -area {52 70 78 92} -width 700 {*}$arguments $::env(PICTURE_PNG)
