foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only Metal5 and TopMetal1 are drawn, with the SRAM outlines: the wiring
# from the two bands to the logic column and the supply straps. Cells and
# the lower metals would make the picture several times larger.
save_image -width 720 \
  -display_option [list "Layers/Metal1" false] \
  -display_option [list "Layers/Metal2" false] \
  -display_option [list "Layers/Metal3" false] \
  -display_option [list "Layers/Metal4" false] \
  -display_option [list "Shape Types/Pins" false] \
  -display_option [list "Instances/Physical/*" false] \
  -display_option [list "Instances/StdCells/*" false] \
  -display_option [list "Misc/Instances/Names" false] \
  $::env(PICTURE_PNG)
