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
# 5 ns of skew. The buffer is taken off the net for the tree builder and put
# back on its root in top_cts_post.tcl.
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
# West region's core clock
# ------------------------------------------------------------------------------

# The tree builder roots a clock's register tree at the centre of its sinks'
# bounding box. The core clock's sinks in the west region (reg_bridge's core
# side, the divider) stretched that box over u_carrier0 and u_carrier1, and
# the root landed in the channel between them, 2 mm from the middle region
# where nearly all sinks are: the trunks back to the middle ran through the
# edge strips, which overflowed in global routing (run 17). Those sinks are
# taken off the clock net here, so the tree is rooted in the middle, and
# top_cts_post.tcl gives them a trunk along the north strip and a tree of
# their own, balanced to the middle's registers.
set block [ord::get_db_block]
set ::west_clock_limit [[[$block findInst u_carrier0] getBBox] xMin]
set ::west_clock_net "clk_west"
set clock_net [[$block findBTerm clk] getNet]
set west_net [odb::dbNet_create $block $::west_clock_net]
$west_net setSigType CLOCK
set moved 0
foreach iterm [$clock_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $::west_clock_limit} {
    $iterm disconnect
    $iterm connect $west_net
    incr moved
  }
}
if {$moved == 0} {
  error "top_cts: no core clock sink in the west region"
}
puts "top_cts: $moved west region sinks taken off [$clock_net getName]"
