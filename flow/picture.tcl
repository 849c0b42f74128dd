# Layout picture

# Read the views
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply straps, so that the blocks and cells show
set options {}
foreach layer {M8 M9 V8} {
  lappend options -display_option [list Layers/$layer false]
}

# Draw at a size that fits a page
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
