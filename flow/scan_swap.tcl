# ==============================================================================
# scan_swap.tcl: scan flops in place of the plain flops
# ==============================================================================

# OpenROAD's scan_replace crashes on this kit once the power grid exists and
# cannot leave out single registers, so the swap is done here, before the grid.
# odb refuses swapMaster between masters with different pins, so each scan
# flop is a new instance under the old name with the old connections.

set block [ord::get_db_block]
set db    [ord::get_db]

set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Synthesis drops the scan_en net while it has no load
set pad_output  [[$block findInst u_pad_scan_en] findITerm p2c]
set scan_enable [$pad_output getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en_core]
  $pad_output connect $scan_enable
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set swapped 0
set kept    {}
set matched [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }

  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
      dict incr matched $pattern
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  $inst rename "$name.plain"
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }

  # Until the chains are stitched, each flop shifts its own output
  set output [[$scan findITerm Q] getNet]
  if {$output eq "NULL" && [$scan findITerm Q_N] ne "NULL"} {
    set output [[$scan findITerm Q_N] getNet]
  }
  if {$output eq "NULL"} {
    error "$name drives nothing"
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable

  odb::dbInst_destroy $inst
  incr swapped
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts "Scan flops: $swapped swapped, [llength $kept] kept out of the chains"
foreach name [lsort $kept] {
  puts "  kept $name"
}

# A pattern that matches nothing means the TAP registers were renamed and
# would end up on a chain
foreach pattern $::env(SCAN_EXCLUDE) {
  if {![dict exists $matched $pattern]} {
    error "no register matches the scan exclusion $pattern"
  }
}
