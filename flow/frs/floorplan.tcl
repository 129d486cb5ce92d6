source $::env(FRS_FLOW)/lib/db.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [site_size] site_width row_height

set flow_banks [instances_of fakeram7_256x256]
set dedup_banks [instances_of fakeram_256x64]
set copy_map [lindex [instances_of fakeram7_256x32] 0]
if {[llength $flow_banks] < 6 || [llength $dedup_banks] != 4 || $copy_map eq ""} {
  utl::error FLW 921 "expected 6 to 8 flow banks, 4 dedup banks and a copy-map table"
}

# Macros sit on the site grid, and at a height that is both a row boundary and a multiple of the
# M4 track pitch, so their pins lie on tracks: every 2.16 um from the die origin.
set macro_pitch_y 2.16

# margins
set pass_through_width 5.4
set back_gap 2.16
set pin_keepout 3.24
set bank_gap 2.16
set channel_density 0.60

# Repair, hold buffers and the clock tree add to the synthesized area in the channels, so
# channels are sized for 10% more than the netlist holds at this point.
set growth 1.10

# a bank unit is the top-level instance that holds the SRAM
proc unit_of {macro} {
  return [lindex [split [$macro getName] .] 0]
}

proc unit_area {macros} {
  set area 0.0
  foreach {unit unit_area} [unit_areas [lmap macro $macros {unit_of $macro}]] {
    set area [expr {$area + $unit_area}]
  }
  return $area
}

# Flow bank fields: in each field a column mirrored MY faces an R0 column across the channel that
# holds their bank units. A column holds two banks and the outer columns fill first. A lone bank in
# an inner column sits at the north end, which leaves the south of the spine wide enough for the
# dedup banks, the copy-map table and the merge.
set bank_count [llength $flow_banks]
if {$bank_count > 8} {
  utl::error FLW 928 "$bank_count flow banks need more than two banks to a column"
}
set bank_width [microns [[[lindex $flow_banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $flow_banks 0] getMaster] getHeight]]
set column_height [expr {2 * $bank_height + $bank_gap}]
set west_banks [expr {($bank_count + 1) / 2}]
set field_banks [list $west_banks [expr {$bank_count - $west_banks}]]
set channel_content [expr {$growth * [unit_area [lrange $flow_banks 0 [expr {$west_banks - 1}]]]}]
set channel_width [expr {$channel_content / ($channel_density * $column_height) + 2 * $pin_keepout}]
set channel_width [expr {max(20.0, [snap $channel_width $site_width] + $site_width)}]

set column_y [snap [expr {($core_y0 + $core_y1 - $column_height) / 2.0}] $macro_pitch_y]
set west_outer [snap [expr {$core_x0 + $pass_through_width + $back_gap}] $site_width $core_x0]
set west_inner [snap [expr {$west_outer + $bank_width + $channel_width}] $site_width $core_x0]
set east_inner [snap [expr {$core_x1 - $pass_through_width - $back_gap - 2 * $bank_width - $channel_width}] $site_width $core_x0]
set east_outer [snap [expr {$east_inner + $bank_width + $channel_width}] $site_width $core_x0]

# columns of each field, outer first: x, orientation, banks
set west_count [lindex $field_banks 0]
set east_count [lindex $field_banks 1]
set columns [list \
  $west_outer MY [expr {min(2, $west_count)}] \
  $west_inner R0 [expr {$west_count - min(2, $west_count)}] \
  $east_outer R0 [expr {min(2, $east_count)}] \
  $east_inner MY [expr {$east_count - min(2, $east_count)}]]

set index 0
foreach {x orient count} $columns {
  for {set row [expr {2 - $count}]} {$row < 2} {incr row} {
    set bank [lindex $flow_banks $index]
    set y [snap [expr {$column_y + $row * ($bank_height + $bank_gap) + $macro_pitch_y - 0.001}] $macro_pitch_y]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    incr index
  }
}

# spine between the fields, wider in the south where an inner column holds no bank
set spine_x0 [expr {$west_inner + $bank_width + $back_gap}]
set spine_x1 [expr {$east_inner - $back_gap}]
set south_x0 [expr {[lindex $columns 5] == 2 ? $spine_x0 : $west_inner + $back_gap}]
set south_x1 [expr {[lindex $columns 11] == 2 ? $spine_x1 : $east_inner + $bank_width - $back_gap}]

# dedup banks: two columns of two facing their own channel, then the copy-map table, low in the
# south spine beside the merge
set dedup_width [microns [[[lindex $dedup_banks 0] getMaster] getWidth]]
set dedup_height [microns [[[lindex $dedup_banks 0] getMaster] getHeight]]
set dedup_content [expr {$growth * [unit_area $dedup_banks]}]
set dedup_channel [expr {$dedup_content / ($channel_density * (2 * $dedup_height + $bank_gap)) + 2 * $pin_keepout}]
set dedup_channel [expr {max(16.2, [snap $dedup_channel $site_width] + $site_width)}]
set merge_strip 10.8
set copy_map_gap 16.2
set copy_map_width [microns [[$copy_map getMaster] getWidth]]
set dedup_block [expr {2 * $dedup_width + $dedup_channel + $copy_map_gap + $copy_map_width}]
set dedup_west [snap [expr {($south_x0 + $south_x1 - $dedup_block) / 2.0}] $site_width $core_x0]
if {$dedup_west < $south_x0} {
  utl::error FLW 929 [format "dedup banks and copy-map table need %.1f um of the %.1f um south spine" \
    $dedup_block [expr {$south_x1 - $south_x0}]]
}
set dedup_east [snap [expr {$dedup_west + $dedup_width + $dedup_channel}] $site_width $core_x0]
set dedup_y [snap [expr {$core_y0 + $merge_strip}] $macro_pitch_y]

set index 0
foreach {x orient} [list $dedup_west MY $dedup_east R0] {
  for {set row 0} {$row < 2} {incr row} {
    set bank [lindex $dedup_banks $index]
    set y [snap [expr {$dedup_y + $row * ($dedup_height + $bank_gap) + $macro_pitch_y - 0.001}] $macro_pitch_y]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient -exact
    incr index
  }
}

# copy-map table east of the dedup banks, its pins facing the merge logic between them
set copy_map_x [snap [expr {$dedup_east + $dedup_width + $copy_map_gap}] $site_width $core_x0]
place_macro -macro_name [$copy_map getName] -location [list $copy_map_x $dedup_y] -orientation R0 -exact

# Keep cells off a strip along every pin edge, so the pins have a routing ring on M2 to M4. The
# rows are cut there rather than blocked, so that the tap and end cap cells follow the cut; the
# rows around the macros are cut first, with the halo that tapcell uses.
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut_x0 [dbu $x0]
  set cut_x1 [dbu $x1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [dbu $y0] || [$box yMin] >= [dbu $y1] || [$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set left [expr {($cut_x0 - $row_x0) / $site_width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left $site_width
    }
    set start [expr {$row_x0 + int(ceil(double($cut_x1 - $row_x0) / $site_width)) * $site_width}]
    set right [expr {($row_x1 - $start) / $site_width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $right $site_width
    }
  }
}

set row_halo 1.08
foreach macro [concat $flow_banks $dedup_banks [list $copy_map]] {
  $macro setPlacementStatus FIRM
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

foreach macro [concat $flow_banks $dedup_banks [list $copy_map]] {
  lassign [instance_box $macro] x0 y0 x1 y1
  if {[$macro getOrient] eq "MY"} {
    cut_rows_in $x1 $y0 [expr {$x1 + $pin_keepout}] $y1
  } else {
    cut_rows_in [expr {$x0 - $pin_keepout}] $y0 $x0 $y1
  }
}

# budget
set flow_channels [facing_channels fakeram7_256x256 flow]
set spine_area [expr {($spine_x1 - $spine_x0) * ($core_y1 - $core_y0)}]
utl::info FLW 922 [format "flow channels %.2f um wide, %s banks to a field, %.0f um2 of units in the west one" \
  $channel_width $field_banks $channel_content]
utl::info FLW 923 [format "dedup channel %.2f um wide, %.0f um2 of units" $dedup_channel $dedup_content]
utl::info FLW 924 [format "spine %.2f to %.2f um, %.0f um2" $spine_x0 $spine_x1 $spine_area]
foreach channel $flow_channels {
  utl::info FLW 925 "channel $channel"
}
