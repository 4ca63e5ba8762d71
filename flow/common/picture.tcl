# Layout picture of a placed level

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw inside the viewer's event loop, which save_image needs
gui::show "source [file join [file dirname [info script]] picture_draw.tcl]" false
