set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# odb refuses swapMaster between cells with different pin counts, so each flop is rebuilt
# under its own name with the scan twin of the same drive and threshold voltage.
# The controllers' own flops run on the free PLL clock and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[string match "u_occ_*" $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 901 "Replaced $swapped flops by scan flops."

# UNIT CLOCK GATES
# Synthesis tied the test enable of its own gates low. The root gates inside the
# controllers keep their tie, because the clock muxes bypass them in shift.
set gates 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]] || [string match "u_occ_*" [$inst getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
utl::info FLW 902 "Connected the test enable of $gates clock gates to scan_en."
