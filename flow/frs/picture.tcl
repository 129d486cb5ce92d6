# layout picture of a database: macros, cells, pass-through columns and pins
# The supply straps on M7 to M9 would cover the cells, so those layers and every net's wires are
# left out.
save_image -resolution 0.3 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Layers/V6 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/V8 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE)
