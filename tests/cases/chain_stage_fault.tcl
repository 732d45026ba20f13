# ==============================================================================
# chain_stage_fault.tcl: a first stage moved in front of a lockup latch
# ==============================================================================

# Bad input for scripts/check_chains.tcl. The flop in front of the first
# lockup latch changes places in the chains with the first stage of the
# synchronizer of pdm_dat[0], and the database is written to OUTPUT.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# The scan input that a flop's output feeds: an SCD pin or a latch's D pin
proc scan_successor {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set name [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$name eq "SCD" || ($name eq "D" && [string match sg13g2_dllrq* $master]) || [string match u_scan_out_* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  error "[$inst getName] feeds no scan input"
}

set latch ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
    set latch $inst
    break
  }
}
if {$latch eq ""} {
  error "no lockup latch"
}
set before [[[[$latch findITerm D] getNet] getFirstOutput] getInst]
set stage  [$block findInst {u_core.g_pdm_sync\[0\].u_sync.stage1$_DFF_PN0_}]
if {$stage eq "NULL"} {
  error "no first stage of pdm_dat\[0\]"
}

set before_in  [[$before findITerm SCD] getNet]
set stage_in   [[$stage findITerm SCD] getNet]
set before_out [scan_successor $before]
set stage_out  [scan_successor $stage]

foreach {iterm net} [list [$before findITerm SCD] $stage_in [$stage findITerm SCD] $before_in \
                          $before_out [[$stage findITerm Q] getNet] $stage_out [[$before findITerm Q] getNet]] {
  $iterm disconnect
  $iterm connect $net
}

puts "[$stage getName] now stands in front of [$latch getName], in place of [$before getName]"
write_db $::env(OUTPUT)
