# layout picture of a database: macros, cells and pins, with the supply grid left out
save_image -resolution 0.45 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
