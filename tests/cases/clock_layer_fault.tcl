# ==============================================================================
# clock_layer_fault.tcl: a clock net rerouted on TopMetal1
# ==============================================================================

# Bad input for scripts/clock_layers.tcl. The wiring of the net that leaves
# the clk pad is replaced by one TopMetal1 segment between its first two pins,
# and the database is written to OUTPUT.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set net   [[[$block findInst u_pad_clk] findITerm p2c] getNet]

set points {}
foreach iterm [lrange [$net getITerms] 0 1] {
  lappend points {*}[$iterm getAvgXY]
}
lassign $points - x0 y0 - x1 y1

odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[[ord::get_db] getTech] findLayer TopMetal1] ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y0
$encoder end

puts "Net [$net getName] rerouted on TopMetal1 from ($x0, $y0) to ($x1, $y0)"
write_db $::env(OUTPUT)
