# ==============================================================================
# eco.tcl: scripted changes to the routed chip
# ==============================================================================

read_db $::env(DATABASE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

# A net that shares its name with an instance makes the written netlist
# illegal Verilog. The branch delay chains of commit 1a17d25 named both after
# the branch, so such a net takes the suffix _net. On a later database this
# finds nothing.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    regexp {^(.*?)(\d*)$} $name -> stem number
    $net rename ${stem}_net$number
    incr renamed
  }
}
puts "Nets renamed: $renamed"

write_db $::env(OUTPUT)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} [file rootname $::env(OUTPUT)].v
