# ------------------------------------------------------------------------------
# top_pdn.tcl
# Top-level power grid and drop points
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strap geometry
# ------------------------------------------------------------------------------

# TopMetal2 pairs run along the strip. One pair is centred on the die's
# centreline, where the chip grid drops onto it, so the offset is counted
# back from there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# Pairs of 12 um, which held the static drop to 0.082% in run 27. The kit's
# TopMetal2 rule TM2.bR wants 5 um beside a line wider than 5 um over a run
# of more than 50 um, so the two straps of a pair stand 6 um apart.
set tm2_width   12.0
set tm2_spacing 6.0
set tm2_pitch   60.0

set core_y0   [expr {[$core yMin] / double($dbu)}]
set die_w     [expr {[$die xMax] / double($dbu)}]
set die_h     [expr {[$die yMax] / double($dbu)}]
set pair_low  [expr {$die_h / 2 - $tm2_width - $tm2_spacing / 2}]

# pdngen counts the offset to a strap's centre line
set tm2_offset [expr {fmod($pair_low + $tm2_width / 2 - $core_y0, $tm2_pitch)}]

# ------------------------------------------------------------------------------
# Regions and channels
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -spacing $tm2_spacing -pitch $tm2_pitch \
  -offset $tm2_offset -extend_to_boundary

# The strips between the partitions and the north and south die edges hold
# the port buffers' rows. No strap of the pattern above crosses them, so
# each strip gets a pair of its own. pdngen trims the TopMetal1 stubs there
# to the rails of their own net, so the ground strap lies over the two
# ground rails next to the die edge and the power strap over the two power
# rails further in. The pairs are therefore in opposite order in the two
# strips, and each is a pattern of its own with a pitch of the die's height.
set edge_width  3.0
set edge_space  2.0
set edge_gap    0.7
set south_first [expr {$edge_gap + $edge_width / 2}]
# pdngen wants a pair's whole width between its offset and the die's edge
set north_first [expr {$die_h - 2 * $edge_width - $edge_space}]

add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_space -pitch $die_h \
  -offset $south_first -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $edge_width -spacing $edge_space -pitch $die_h \
  -offset $north_first -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The partitions' TopMetal1 straps are their supply pins. TopMetal2 crosses
# them, so vias alone join the two grids.
# The halo keeps the core grid's TopMetal1 stubs in the edge strips off the
# partitions' own TopMetal1 pins, which run to their edges.
define_pdn_grid -name carrier -macro -cells eq_carrier -voltage_domains CORE -grid_over_boundary \
  -halo "2 1 2 1"
add_pdn_connect -grid carrier -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Solver SRAMs
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -voltage_domains CORE \
  -halo "$::env(SRAM_HALO) $::env(SRAM_HALO)"
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
