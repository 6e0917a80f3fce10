# ============================================================================
# scan_swap.tcl  Muxed scan flops for the top's own registers
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same Vt and drive, with scan_en on SE. The
# stages of each ifm_sync (the register-port crossing and both reset
# synchronizers) stay plain flops, because a scan mux there would break the
# crossing. SI is joined when the chains are stitched after placement.

set block    [ord::get_db_block]
set database [ord::get_db]
set scan_en  [$block findNet scan_en]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*g_stage*.u_flop} $name]} {
    incr kept
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$database findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops replaced, $kept synchronizer flops kept"
