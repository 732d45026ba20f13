# ==============================================================================
# pad_ring.tcl: 69-pad I/O ring with bond pads
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite  -width 1                -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# ------------------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------------------

# Each pad is found by its instance name and spread evenly along its row
place_pads -row IO_NORTH {*}$::env(IO_NORTH_PINS)
place_pads -row IO_EAST  {*}$::env(IO_EAST_PINS)
place_pads -row IO_SOUTH {*}$::env(IO_SOUTH_PINS)
place_pads -row IO_WEST  {*}$::env(IO_WEST_PINS)

place_corners sg13g2_Corner

# Fillers close every gap, so no two pads abut
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}

connect_by_abutment

# ------------------------------------------------------------------------------
# Bond pads and ports
# ------------------------------------------------------------------------------

place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] u_pad_*

# Each port gets one pin, on its bond pad, because the router refuses a port
# with a second pin on the I/O cell below
place_io_terminals IO_BOND_*/pad

remove_io_rows
