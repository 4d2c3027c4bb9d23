# Mux-scan flops in place of the mapped flops, enables on scan_en
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN and SDFH both store D and drive QN, so the swap keeps every
# register's polarity. Only the chain through SI to QN inverts, one stage at
# a time, which the shift test accounts for.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(S?L)$} $master_name -> edge size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # SI takes the flop's own QN until the chains are stitched by location,
  # so that no tie cell goes in now and none comes out later.
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Clock gates from synthesis came with SE tied low. Opening them on scan_en
# lets the registers behind them shift.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  incr opened
}

# constraints on the new flops
# The crossing exceptions named pins of the flops just replaced, and without
# them they would read as false paths and maximum delays from a whole clock.
# They are dropped and the constraints read again, so that the stage SDC that
# the later steps load names the scan flops.
unset_path_exceptions -setup -hold -from [all_clocks]
read_sdc $::env(IOSM_SDC)

# no plain flop may stay
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} {
  utl::error FLW 901 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
utl::info FLW 902 "Scan flops swapped: $swapped. Clock gates opened by scan_en: $opened."
