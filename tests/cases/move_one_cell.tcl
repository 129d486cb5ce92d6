# the database with one standard cell moved by one placement site, for the digest's failing case
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    lassign [$inst getOrigin] x y
    $inst setOrigin [expr {$x + [[$master getSite] getWidth]}] $y
    puts "moved [$inst getName] by one site"
    break
  }
}
write_db $::env(OUTPUT)
