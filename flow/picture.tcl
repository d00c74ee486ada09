# Picture of a placed DEF, supply and signal wiring hidden
source [file join [file dirname [file normalize [info script]]] config.tcl]

foreach lef $all_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -resolution 3.5 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_OUT)
