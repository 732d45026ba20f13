# ==============================================================================
# clock_layers.tcl: clock-net wiring held to Metal1 to Metal5
# ==============================================================================

# The sign-off's wire figures per layer count signal nets only, so the clock
# trees are checked here. A clock net is one that the flow marked as a clock,
# or one reached from a clock pad through buffers, inverters, delay cells and
# clock gates. Every routed segment and via of those nets must lie at or
# below Metal5.

set database $::env(DATABASE)
if {![file isfile $database]} {
  error "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set top   [[$tech findLayer Metal5] getRoutingLevel]

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}

set queue {}
foreach pad {u_pad_clk u_pad_host_clk u_pad_tck} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    error "no clock pad $pad"
  }
  lappend queue [[$inst findITerm p2c] getNet]
}
set traced 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]] && [dict get $clock_nets [$net getName]] eq "traced"} {
    continue
  }
  dict set clock_nets [$net getName] traced
  incr traced
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
if {$traced < 3} {
  error "clock trace found only $traced nets"
}

# ------------------------------------------------------------------------------
# Layers of each clock net's wiring
# ------------------------------------------------------------------------------

set checked 0
set routed 0
set above {}
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  incr checked
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set highest ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
      set highest [$layer getName]
    }
  }
  if {$highest ne ""} {
    lappend above "$name ($highest)"
  }
}
if {$routed == 0} {
  error "no clock net has a routed wire"
}

puts "Clock nets: $checked ($traced traced from the clock pads), routed: $routed"
foreach entry [lrange $above 0 19] {
  puts "Above Metal5: $entry"
}
if {[llength $above]} {
  puts "RESULT clock_net_layers [llength $above] 0 FAIL"
  exit 1
}
puts "RESULT clock_net_layers 0 0 PASS"
