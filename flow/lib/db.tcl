proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# snap a length in microns down to a multiple of grid, counted from origin
proc snap {value grid {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc die_box {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
}

proc instance_box {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc site_size {} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  return [list [microns [$site getWidth]] [microns [$site getHeight]]]
}

# instances whose master matches pattern, in dictionary order of their path
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Standard cell area of each unit, a hierarchy prefix such as u_merge. Synthesis names only the
# registers, so each unit also takes the unnamed logic in the fan-in of its registers and macros,
# traced back to the next register, macro or port; logic that two units share goes to the first.
proc unit_areas {units} {
  set areas {}
  set claimed {}
  foreach unit $units {
    dict set areas $unit 0.0
    set frontier {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[string first "$unit." [$inst getName]] != 0 || [dict exists $claimed [$inst getName]]} {
        continue
      }
      dict set claimed [$inst getName] $unit
      if {![$master isBlock]} {
        dict set areas $unit [expr {[dict get $areas $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
      lappend frontier $inst
    }
    while {[llength $frontier] > 0} {
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
            continue
          }
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            continue
          }
          set source [$driver getInst]
          set master [$source getMaster]
          if {[dict exists $claimed [$source getName]] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          dict set claimed [$source getName] $unit
          dict set areas $unit [expr {[dict get $areas $unit] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
          lappend next $source
        }
      }
      set frontier $next
    }
  }
  return $areas
}

# Channels between facing macro columns: a column mirrored MY with an R0 column to its east,
# both of one master. Returns {name x0 y0 x1 y1} for each, west to east.
proc facing_channels {master name} {
  set columns {}
  foreach inst [instances_of $master] {
    lassign [instance_box $inst] x0 y0 x1 y1
    set key [format %.3f $x0]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] orient cx1 cy0 cy1
      dict set columns $key [list $orient $cx1 [expr {min($cy0, $y0)}] [expr {max($cy1, $y1)}]]
    } else {
      dict set columns $key [list [$inst getOrient] $x1 $y0 $y1]
    }
  }
  set keys [lsort -real [dict keys $columns]]
  set channels {}
  set number 0
  for {set i 0} {$i + 1 < [llength $keys]} {incr i} {
    set west [lindex $keys $i]
    set east [lindex $keys [expr {$i + 1}]]
    lassign [dict get $columns $west] west_orient west_x1 west_y0 west_y1
    lassign [dict get $columns $east] east_orient east_x1 east_y0 east_y1
    if {$west_orient eq "MY" && $east_orient eq "R0"} {
      lappend channels [list "$name$number" $west_x1 [expr {min($west_y0, $east_y0)}] \
        $east [expr {max($west_y1, $east_y1)}]]
      incr number
    }
  }
  return $channels
}
