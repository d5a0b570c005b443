# Top layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, wires, partitions and pins without the supply grid. At the
# top's size half a micron a pixel keeps the picture small.
save_image -resolution 0.5 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_OUT)
puts "top picture: wrote $::env(PICTURE_OUT)"
