# ------------------------------------------------------------------------------
# config.mk
# Top-level settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS    := $(PROJECT_ROOT)/flow
export SRAM_ROOT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The partition's views come from its flow's base variant, its layout from
# the ECO variant next to it.
export CARRIER_RESULTS ?= $(PROJECT_ROOT)/build/flow/eq_carrier/results/ihp-sg13g2/eq_carrier/base

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = otemanu_eq
export DESIGN_NICKNAME = otemanu_eq

# ------------------------------------------------------------------------------
# Macros and the hardened partition
# ------------------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lef/$(m).lef) \
                              $(CARRIER_RESULTS)/eq_carrier.lef
export ADDITIONAL_LIBS      = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(CARRIER_RESULTS)/eq_carrier_typ.lib
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(CARRIER_RESULTS)/eq_carrier_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(CARRIER_RESULTS)/eq_carrier_fast.lib
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/gds/$(m).gds) \
                              $(CARRIER_RESULTS)/../eco/6_final.gds

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The partition is read as its Liberty view, so its own sources stay out.
CARRIER_ONLY = eq_carrier carrier_regs despread fir fir_lane link_node mbist_engine pn_gen \
               sample_buffer smp_capture stat_accum stat_mem sym_out feedthrough reset_retime \
               sram_1p_512x64 sram_2p_512x32

export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = eq_carrier
export VERILOG_FILES     ?= $(PROJECT_ROOT)/rtl/eq_pkg.sv \
                            $(filter-out $(PROJECT_ROOT)/rtl/eq_pkg.sv $(foreach m,$(CARRIER_ONLY),$(PROJECT_ROOT)/rtl/$(m).sv), \
                                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(FLOW_SCRIPTS)/otemanu_eq/func.sdc
export SCAN_ENABLE_FREE   = 1
export ABC_AREA           = 1

# The flow reads the period from a literal -period in the SDC, and these
# SDCs take it from a variable.
export ABC_CLOCK_PERIOD_IN_PS = 8477

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# DIE_AREA, CORE_AREA and the partition's size come from top_outline.py.
-include $(WORK_HOME)/outline.mk

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
# Metal3 is derated less in the top's global route, where the edge strips
# are short of horizontal tracks (flow/top_global_route.tcl), and the ECO
# rounds' incremental routes keep that derating (flow/eco_layers.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/top_global_route.tcl
export ECO_LAYER_ADJUSTMENTS = Metal3 0.30
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/top_cut_rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/top_pdn.tcl

# regions along the strip (um)
export WEST_REGION         = 100
export CHANNEL             = 40

export SRAM_HALO           = 12
export MACRO_PLACE_HALO    = $(SRAM_HALO) $(SRAM_HALO)

# Every macro is fixed by MACRO_PLACEMENT_TCL, so the macro placer only
# checks them. It gets no halo, because the partitions span the core's
# height. Rows are cut around every macro by TAPCELL_TCL.
export RTLMP_ARGS          = -halo_width 0 -halo_height 0 -target_util 0.3

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The solver's cells must fit the middle region, whose rows they share
# with the SRAMs, so the density is set above the end regions' need.
export PLACE_DENSITY          = 0.70

# Timing-driven placement gathers the solver's long paths, and sees the
# partitions' insertion delay on the top's registers before the tree.
export GPL_TIMING_DRIVEN      = 1
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/top_global_place.tcl

# The partitions' abstracts block every layer below TopMetal2, so the
# placer's congestion estimate overflows over most of the die and its
# routability mode diverges. It is off until the top is routed.
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_CHAINS            = 3
export SCAN_FIRST_PORT        = 20
export SCAN_CUT               = x
export SCAN_ORDER_BY_CLOCK    = 1
export SCAN_END_ON_RESET      = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/top_place_repair.tcl

# Global placement leaves a few link_hub registers inside a partition,
# between its pins and the middle region. They are legalized up to a
# partition's width away, into the channel or the middle region.
export DETAIL_PLACEMENT_ARGS  = -max_displacement {2000 200}
export TNS_END_PERCENT        = 100
export SETUP_REPAIR_MARGIN    = 0.05

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export FLOW_SDC = $(FLOW_SCRIPTS)/otemanu_eq/repair.sdc
include $(FLOW_SCRIPTS)/backend.mk

# ------------------------------------------------------------------------------
# ECO on the routed top
# ------------------------------------------------------------------------------

# Hold repair on the routed top with its extracted parasitics (make eco-top),
# written as the flow variant "eco". Its session loads both corners, in
# which clk_axi's hold reads up to 3 ns short from the slow latency up to
# its divider; it is judged by sign-off with the fast corner alone.
# The AXI4-Lite port budgets are set against clk_axi_port, which takes
# clk_axi's latency, so its hold is left out too: on run 37b these rounds
# read -4.5 ns on the AXI outputs and put 14 hold buffers on them, where
# sign-off read +0.065 ns with the fast corner alone. The hold round below
# repairs both clocks with the fast corner alone.
export ECO_TCL              = $(FLOW_SCRIPTS)/eco.tcl
export ECO_HOLD_SKIP_CLOCKS = clk_axi clk_axi_port
# Setup of the scan inputs into clk_axi registers, which these rounds read
# 3.5 ns short of sign-off for the same reason, is left to sign-off
# (flow/eco.tcl).
export ECO_SETUP_SKIP       = scan_in*:clk_axi
# A third round (make eco-top) routes again the nets that the second left
# with violations, and buffers clock pins whose slow-corner slew passes
# ECO_CLOCK_SLEW (ns), sign-off's clock slew limit (150 ps, run 28).
export ECO_FIX_TCL          = $(FLOW_SCRIPTS)/eco_fix.tcl
export ECO_CLOCK_SLEW       = 0.15
# A fourth round routes again the signal wires on TopMetal2 that run closer
# than the kit's rule TM2.bR allows to a strap of 5 um or wider (run 31).
export ECO_SPACING_TCL      = $(FLOW_SCRIPTS)/eco_spacing.tcl

# Scan stitching after placement joins the first register of chain 20
# straight to its port, after the flow has buffered the ports.
export ECO_BUFFER_INPUTS    = scan_in[20]

# Hold pads on the AXI inputs, where sign-off missed hold in shift mode
# (run 25), and test_mode free while slew and capacitance are repaired.
# The top's first chain (scan_in[20], scan_in[16] before run 32) begins on
# a clk_axi register, clocked 1.1 ns after its port budget's reference. In
# run 26 sign-off read its hold at -0.815 ns (func, slow) and -0.313 ns
# (func, fast), and its setup at +3.928 ns. A delay cell
# adds about 0.65 ns at the slow corner and 0.27 ns at the fast one, so
# three pads should leave about 0.5 ns of hold and 1.9 ns of setup. The
# ECO's own two-corner session reads this setup short (-1.452 ns with four
# pads), since it mixes the corners' clk_axi latency.
# rst_n reaches the core reset's synchronizer u_core_sync.stage1_n with
# +0.014 ns of hold in shift mode at the fast corner (sign-off, run 31).
export ECO_HOLD_PADS        = axi_awvalid:2 axi_awaddr*:2 axi_wvalid:2 axi_wdata*:2 \
                              axi_wstrb*:2 axi_bready:2 axi_arvalid:2 axi_araddr*:2 axi_rready:2 \
                              scan_in[20]:3 rst_n:1
export ECO_DESIGN_FREE_PORTS = test_mode:0

# The partitions' clock pins are sinks whose insertion delay the tree
# builder takes from their timing views, and it balances the top's
# registers to it. Its buffers must keep off the partitions, which have no
# rows: without -obstruction_aware a chain of them along the north edge
# over u_carrier1 could not be legalized (DPL-0036). CTS_ARGS replaces the
# settings of backend.mk, so they are repeated as flags.
# The trunk to the west end region is 4.6 mm long. With a buffer every
# 100 um it took 4.6 ns and gave the core clock 7 ns of skew, so the top's
# buffers stand twice as far apart; a sg13g2_buf_16 drives 200 um of
# trunk with about 15 ps of wire delay.
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/top_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER)

# ------------------------------------------------------------------------------
# Timing repair and reports
# ------------------------------------------------------------------------------

export HOLD_SLACK_MARGIN   = 0.05
export SETUP_SLACK_MARGIN  = 0.0
export SKIP_REPORT_METRICS ?= 1
