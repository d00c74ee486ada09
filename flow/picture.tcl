# Picture of a placed DEF, supply and signal wiring hidden
source [file join [file dirname [file normalize [info script]]] config.tcl]

foreach lef $all_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Microns per pixel
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 3.5}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_OUT)
