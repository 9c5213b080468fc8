# ------------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ------------------------------------------------------------------------------

# Each chain takes an equal share of the registers, cut from the block by
# height, and winds through its share in an even number of horizontal bands.
# A chain then starts and ends on the east side, where the scan ports are on
# the partition and near the west region's ports at the top.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chains     $::env(SCAN_CHAINS)

# The partition cuts its registers by height. The top is a long strip, so it
# cuts them along x (SCAN_CUT = x) and keeps each chain in one stretch of it.
set cut    [expr {[info exists ::env(SCAN_CUT)] && $::env(SCAN_CUT) eq "x" ? 0 : 1}]
set across [expr {1 - $cut}]
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]

# A chain never ends on a synchronizer's first stage.
set no_chain_end {*_sync*stage1*}

# ------------------------------------------------------------------------------
# Registers by location
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list $x $y $inst]
  }
}
set registers [lsort -integer -index $cut $registers]
set total [llength $registers]
if {$total < $chains} {
  error "scan_stitch: $total scan registers for $chains chains"
}

# ------------------------------------------------------------------------------
# Port nets, through the port buffers where the flow put them
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc scan_input_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [$master getName]]} {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  return $net
}

# The RTL ties each scan output low. The tie is cut away and the chain's last
# register drives the port through a buffer.
proc drive_scan_output {name source location} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net    [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    # Brackets in an instance name are lost between SPEF and the timer, so
    # the name carries the bare index.
    regsub -all {[][]} $name {} plain
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${plain}_buffer"]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    set input [$buffer findITerm A]
  }
  set old [$input getNet]
  if {$old ne "NULL"} {
    $input disconnect
    remove_dead_tie $old
  }
  $input connect $source
}

proc remove_dead_tie {net} {
  set driver [net_driver $net]
  set loads  [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$driver ne "NULL" && $loads == 1 && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Clock sources and resets
# ------------------------------------------------------------------------------

# The source of a register's clock, traced back through clock gates and
# buffers: "port" for the clock port, or the instance that generates it.
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "none" }
    if {[llength [$net getBTerms]] > 0} { return "port" }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "none" }
    set gate   [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match "sg13g2_*lgcp*" $master]} {
      set iterm [$gate findITerm CLK]
    } elseif {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
      set iterm [$gate findITerm A]
    } else {
      return [$gate getName]
    }
  }
  return "none"
}

proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL"} { return 1 }
  return [expr {![string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Registers on a generated clock lead their chain. In shift mode that clock
# is the port's clock through the divider's bypass mux, and it reaches its
# registers well ahead of the core registers, whose tree is balanced to the
# partitions' insertion delay. A chain that passes from a core register to
# one of them would need a hold fix of several nanoseconds, while the other
# way round the early launch only adds setup margin at the 40 ns shift period.
set by_clock [expr {[info exists ::env(SCAN_ORDER_BY_CLOCK)] && $::env(SCAN_ORDER_BY_CLOCK)}]

# Registers on one clock net, which becomes one tree, follow each other in
# their chain. A link between two trees was the cause of nearly every scan
# hold buffer in the partition of run 31 (1,489 of 1,495 repaired links),
# since the trees' arrivals differ by about 0.13 ns at the fast corner.
set by_clock_net [expr {[info exists ::env(SCAN_GROUP_BY_CLOCK_NET)] && $::env(SCAN_GROUP_BY_CLOCK_NET)}]

# A chain that ends on a register with a reset shows a known scan_out after
# reset.
set end_on_reset [expr {[info exists ::env(SCAN_END_ON_RESET)] && $::env(SCAN_END_ON_RESET)}]

set start 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set share  [lrange $registers $start [expr {$start + $length - 1}]]
  incr start $length

  set low    [lindex $share 0 $cut]
  set high   [lindex $share end $cut]
  set bands  [expr {2 * max(1, int(($high - $low) / (200.0 * $dbu)))}]
  set band_height [expr {max(1.0, ($high - $low + 1) / double($bands))}]

  set keyed {}
  foreach entry $share {
    set inst [lindex $entry 2]
    set band [expr {min($bands - 1, int(([lindex $entry $cut] - $low) / $band_height))}]
    set along [expr {$band % 2 ? [lindex $entry $across] : -[lindex $entry $across]}]
    lappend keyed [list $band $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend order $entry
  }
  set order [lsort -integer -index 0 $order]

  if {$by_clock} {
    set generated {}
    set rest {}
    foreach entry $order {
      if {[clock_source [lindex $entry 2]] eq "port"} {
        lappend rest $entry
      } else {
        lappend generated $entry
      }
    }
    set order [concat $generated $rest]
  }

  # Each clock net's registers keep their order along the bands, and the
  # nets follow in the order of their first register.
  if {$by_clock_net} {
    set rank {}
    set ranked {}
    foreach entry $order {
      set net [[[lindex $entry 2] findITerm CLK] getNet]
      if {![dict exists $rank $net]} { dict set rank $net [dict size $rank] }
      lappend ranked [list {*}$entry [dict get $rank $net]]
    }
    set order {}
    foreach entry [lsort -integer -index 3 $ranked] {
      lappend order [lrange $entry 0 2]
    }
    puts "scan_stitch: chain $chain runs through [dict size $rank] clock nets"
  }

  if {$end_on_reset} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $order $index 2]
      if {[has_reset $inst] && ![string match $no_chain_end [$inst getName]]} break
    }
    if {$index < 0} {
      error "scan_stitch: chain $chain has no register with a reset"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  if {[string match $no_chain_end [[lindex $order end 2] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  set port [expr {$first_port + $chain}]
  set net  [scan_input_net "scan_in\[$port\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
    $scan_data connect $net
    set net [output_net $inst]
  }
  drive_scan_output "scan_out\[$port\]" $net [[lindex $order end 2] getLocation]
  lappend lengths $length

  if {$by_clock} {
    set sources {}
    foreach entry $order {
      set source [clock_source [lindex $entry 2]]
      dict incr sources $source
    }
    puts "scan_stitch: chain $chain clocks $sources"
  }
}

puts "scan_stitch: $chains chains, lengths $lengths"
