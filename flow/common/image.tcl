# Picture of the placed level, from its DEF

source [file join [file dirname [info script]] setup.tcl]
read_lefs
read_def [file join $pnr_dir [lindex $stages end].def]

# supply wiring hidden, so that the cells show
set options {}
foreach control {{Nets/Power false} {Nets/Ground false}} {
  lappend options -display_option $control
}
save_image -resolution [env_or PNR_IMAGE_RESOLUTION 0.25] {*}$options [file join $pnr_dir ${level}_placed.png]
