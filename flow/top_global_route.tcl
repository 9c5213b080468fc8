# ------------------------------------------------------------------------------
# top_global_route.tcl
# Metal3 derating and block diodes of the top's global route
# ------------------------------------------------------------------------------

# The edge strips, 15 um between the partitions and the die edge, carry the
# sample, scan and clock-trunk wires along the partitions on Metal3 and
# Metal5 alone. With Metal3 derated by half, as in the partition, run 37's
# global route ended with an overflow of 2: scan nets over u_carrier0 left
# the full north strip for the partition's blocked rows to reach TopMetal2.
# On the same placement, 0.40 and 0.30 routed with no overflow.
set_global_routing_layer_adjustment Metal3 0.30

# A diode beside each input pin of a partition or SRAM, and beside each
# gate that a partition drives (flow/block_diodes.tcl). The partitions'
# rows are cut 2 um around them (flow/top_cut_rows.tcl), the SRAMs'
# SRAM_HALO around them.
source $::env(FLOW_SCRIPTS)/block_diodes.tcl
block_diodes sg13g2_antennanp {eq_carrier 2} $::env(SRAM_HALO) block_diode_
block_diodes_place
block_diodes_report block_diode_
