# Scan flip-flops in place of the plain ones, before the power grid

# Each plain flop is rebuilt as its mux-D twin under the same name, so the netlist keeps every register
# name for the equivalence checks. SCE goes to scan_enable now; SCD is stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [$block findNet scan_enable]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no net scan_enable"
}

# The reset synchronizer stays out of the chains, so that no chain ends on its first stage.
if {![info exists scan_exclude]} {
  set scan_exclude {}
}

set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr replaced
}
puts "scan_replace: $replaced flip-flops replaced"
