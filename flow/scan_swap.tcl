# ---------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops to scan flops, test enables on scan_en
# ---------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ===========================================================================
# Flops
# ===========================================================================

# DFFHQNx1 to x3 become SDFHx1 to x3 of the same flavour, under the same
# name and in the same placement group. Flops with an asynchronous clear (the reset synchronizers) have no
# scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} continue

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

# ===========================================================================
# Clock-gate test enables
# ===========================================================================

# Gates inferred by synthesis have their test enable tied low. They must open
# while shifting, or the flops behind them drop out of their chains.
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $scan_enable} continue
  $enable disconnect
  $enable connect $scan_enable
  incr retied
}
puts "scan_swap: $retied clock-gate test enables moved to scan_en"

# Tie cells that fed only those pins are left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}
