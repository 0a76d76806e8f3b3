foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, so the supply nets are left out of the picture.
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(PICTURE_PNG)
