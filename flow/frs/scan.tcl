# Swap every plain flop for the scan flop of the same drive and threshold. scan_replace crashes on
# this kit, so the swap is done in the database: SE goes to scan_en, and SI stays open until the
# chains are stitched after global placement.
source $::env(FRS_FLOW)/lib/db.tcl

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "no scan_en net to connect the scan flops to"
}

set swapped 0
foreach inst [instances_of DFFHQNx*_ASAP7_75t_*] {
  set master_name [[$inst getMaster] getName]
  regexp {^DFFHQN(x[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt
  set scan_master [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 903 "swapped $swapped flops for scan flops"

# every register must now be a scan flop
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    utl::warn FLW 904 "[$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  utl::error FLW 905 "$plain registers are not scan flops"
}
