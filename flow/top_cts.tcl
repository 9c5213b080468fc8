# ------------------------------------------------------------------------------
# top_cts.tcl
# Legalizer reach for the top's clock tree
# ------------------------------------------------------------------------------

# The tree builder adds delay buffers to balance the top's registers to the
# partitions' insertion delay, and places some of them on a straight line
# over a partition, which has no rows (DPL-0036 on delaybuf_232 to 239).
# The legalizer in this stage is called without arguments, so its reach is
# widened here to that of the placement stage.
if {[info commands ::orfs_detailed_placement] eq ""} {
  rename ::detailed_placement ::orfs_detailed_placement
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {2000 200}
    }
    ::orfs_detailed_placement {*}$args
  }
}

# The forwarded AXI clock leaves through its output port buffer, which sits
# on the divided clock's net. The tree builder takes any buffer on a clock
# net for a tree that is already built, and skipped the whole clk_axi
# domain (CTS-0105), which left 225 registers on one unbuffered net with
# 5 ns of skew. The buffer is taken off the net for the tree builder and
# hung on a leaf of the built tree in top_cts_post.tcl.
set ::forwarded_clock_buffer ""
set ::forwarded_clock_net ""
set port [[ord::get_db_block] findBTerm axi_aclk]
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
    set input [[$iterm getInst] findITerm A]
    set ::forwarded_clock_buffer [[$iterm getInst] getName]
    set ::forwarded_clock_net [[$input getNet] getName]
    $input disconnect
    puts "top_cts: $::forwarded_clock_buffer taken off $::forwarded_clock_net"
  }
}
if {$::forwarded_clock_buffer eq ""} {
  error "top_cts: no buffer drives axi_aclk"
}

# ------------------------------------------------------------------------------
# Core clock sinks with trunks of their own
# ------------------------------------------------------------------------------

# The tree builder roots a clock's register tree at the centre of its sinks'
# bounding box. The core clock's sinks in the west region (reg_bridge's core
# side, the divider) stretched that box over u_carrier0 and u_carrier1, and
# the root landed in the channel between them, 2 mm from the middle region
# where nearly all sinks are: the trunks back to the middle ran through the
# edge strips, which overflowed in global routing (run 17).
# The clock pins of the outer partitions lie in the channels, 2 mm from the
# middle region across a partition without rows. The tree builder reached
# them with unbuffered wires of 2 mm, whose delay shrinks less than the
# cells' at the fast corner, so their sample inputs needed 0.4 ns of hold
# buffers in the north strip, which overflowed there (run 20).
# Top placement legalizes a few registers into the channels between the
# partitions. The tree builder reached one of them, 2 mm from the middle
# region, with a single-sink wire of 1.6 mm and 0.27 ns of clock slew at
# the slow corner (run 31). Every sink farther than CTS_BUF_DISTANCE from
# the middle region is therefore taken off as well, for a branch from the
# nearest trunk buffer.
# These sinks are taken off the clock net here, and top_cts_post.tcl gives
# them buffered trunks through the rows of the middle region, the edge
# strips and the channels.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set limit     [[[$block findInst u_carrier0] getBBox] xMin]
set middle_x0 [[[$block findInst u_carrier1] getBBox] xMax]
set middle_x1 [[[$block findInst u_carrier2] getBBox] xMin]
set reach     [expr {$::env(CTS_BUF_DISTANCE) * [$block getDbUnitsPerMicron]}]
set ::trunk_groups [dict create]
foreach group {west u_carrier0 u_carrier3} {
  set net [odb::dbNet_create $block "clk_trunk_$group"]
  $net setSigType CLOCK
  dict set ::trunk_groups $group [$net getName]
}
set branch [odb::dbNet_create $block clk_branch]
$branch setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if {$x < $limit} {
    set net [$block findNet [dict get $::trunk_groups west]]
  } elseif {[$inst getName] in {u_carrier0 u_carrier3}} {
    set net [$block findNet [dict get $::trunk_groups [$inst getName]]]
  } elseif {![string match u_carrier* [$inst getName]] && ($x < $middle_x0 - $reach || $x > $middle_x1 + $reach)} {
    set net $branch
  } else {
    continue
  }
  $iterm disconnect
  $iterm connect $net
}
dict for {group name} $::trunk_groups {
  set count [llength [[$block findNet $name] getITerms]]
  if {$count == 0} {
    error "top_cts: no core clock sink for the trunk $group"
  }
  puts "top_cts: $count sinks of $group taken off [$clock_net getName]"
}
set count [llength [$branch getITerms]]
puts "top_cts: $count sinks out of the middle region's reach taken off [$clock_net getName]"
if {$count == 0} {
  odb::dbNet_destroy $branch
}
