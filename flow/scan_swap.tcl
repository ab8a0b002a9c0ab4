# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Read the reset synchronizers, whose flops stay plain
set excluded {}
set listing [open $::env(SCAN_SYNCHRONIZERS)]
foreach line [split [read $listing] "\n"] {
  if {[lindex $line 0] eq "reset_sync"} {
    lappend excluded "[lindex $line 1]."
  }
}
close $listing
if {[llength $excluded] == 0} {
  error "scan: no reset synchronizer listed in $::env(SCAN_SYNCHRONIZERS)"
}

proc in_reset_synchronizer {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no scan_en net"
}

# Swap each DFFHQNx1 for the SDFHx1 of the same threshold voltage
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
    continue
  }
  set name [$inst getName]
  if {[in_reset_synchronizer $name $excluded]} {
    incr kept
    continue
  }

  # Keep the nets, then put the scan flop in under the same name
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any other flop, which would leave a hole in the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]
      && ![in_reset_synchronizer [$inst getName] $excluded]} {
    error "scan: [$inst getName] ([$master getName]) has no scan replacement"
  }
}

puts "scan: $swapped flops replaced by scan flops, $kept reset synchronizer flops kept"
if {$kept == 0} {
  error "scan: no reset synchronizer flop was found"
}
