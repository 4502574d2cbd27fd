# Every flop but the synchronizer stages becomes a scan flop of the same drive, in the same module. SDFH has
# two pins more than DFFHQN, which swapMaster refuses, so each flop is rebuilt under its own name. Synthesis
# names a synchronizer's second stage after its output, so the stages are found by their module, mbc_sync.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

proc in_synchronizer {inst} {
  set module [$inst getModule]
  return [expr {$module ne "NULL" && [string match mbc_sync* [$module getName]]}]
}

foreach flop [$block getInsts] {
  set name [$flop getName]
  set master [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt] || [in_synchronizer $flop]} {
    continue
  }

  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}.scan 0 [$flop getModule]]
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

# anything sequential left over must be a synchronizer stage
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![in_synchronizer $inst]} {
    error "[$inst getName] ($master) cannot be put on a chain"
  }
}
puts "scan: $swapped flops swapped"
