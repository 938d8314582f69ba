# Small picture of the routed level, from its final DEF

source [file join [file dirname [info script]] setup.tcl]
read_lefs
read_def [file join $pnr_dir final.def]

# supply wiring and fillers hidden, so that cells and signal wires show
set options {}
foreach control {{Nets/Power false} {Nets/Ground false} {{Instances/Physical/Fill cell} false}} {
  lappend options -display_option $control
}
save_image -resolution [env_or PNR_IMAGE_RESOLUTION 0.4] {*}$options [file join $pnr_dir ${level}_routed.png]
