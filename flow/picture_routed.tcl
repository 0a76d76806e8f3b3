foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets, fillers and names are left out, so the macros, cells and signal routes show.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option [list {Instances/Physical/Fill cell} false] \
    $::env(PICTURE_PNG)
