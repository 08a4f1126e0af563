foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires and the dense Metal1 rails are left out, so that cells,
# macros and the upper grid show.
save_image -width 3000 \
  -display_option [list "Nets/Signal" false] \
  -display_option [list "Nets/Clock" false] \
  -display_option [list "Layers/Metal1" false] \
  -display_option [list "Shape Types/Pins" false] \
  -display_option [list "Instances/Physical/*" false] \
  -display_option [list "Misc/Instances/Names" true] \
  $::env(PICTURE_PNG)
