# layout picture of a database: macros, cells, pass-through columns and pins
# Wires and vias are left out, since the M8 and M9 straps and the signal routing would cover the
# cells, and so are fill cells, which would cover the placement of a finished database.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Shape Types/Routing/Segments" false] \
  -display_option [list "Shape Types/Routing/Vias" false] \
  -display_option {Misc/Instances/Names false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(PICTURE)
