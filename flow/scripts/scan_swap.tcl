set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend unswapped [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name."
  }

  # SDFH has the pins of DFFHQN plus SE and SI. swapMaster refuses a master with other pins, so the
  # flop is rebuilt under its own name.
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched each flop shifts its own output back in
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

if {[llength $unswapped] > 0} {
  utl::error FLW 902 "[llength $unswapped] flops have no scan twin, for example [lindex $unswapped 0]."
}
utl::info FLW 903 "Swapped $swapped flops for SDFH scan flops."
