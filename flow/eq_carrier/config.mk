# ------------------------------------------------------------------------------
# config.mk
# Carrier partition settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

export PROJECT_ROOT    := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS    := $(PROJECT_ROOT)/flow
export SRAM_ROOT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = eq_carrier
export DESIGN_NICKNAME = eq_carrier

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_ROOT)/gds/$(m).gds)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

export CORNERS = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

CARRIER_TOP_ONLY = otemanu_eq axi_slave reg_bridge clk_div reset_sync reset_stage reg_file link_hub solver% \
                   mbist_ctrl sram_1p_256x48

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(PROJECT_ROOT)/rtl/eq_pkg.sv \
                            $(filter-out $(PROJECT_ROOT)/rtl/eq_pkg.sv $(foreach m,$(CARRIER_TOP_ONLY),$(PROJECT_ROOT)/rtl/$(m).sv), \
                                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE           = $(FLOW_SCRIPTS)/eq_carrier/func.sdc
export SCAN_ENABLE_FREE   = 1
export ABC_AREA           = 1

# The flow reads the period from a literal -period in the SDC, and these
# SDCs take it from a variable.
export ABC_CLOCK_PERIOD_IN_PS = 8477

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# DIE_AREA and CORE_AREA come from the outline that outline.py derives from
# the synthesized netlist at 52% utilization.
-include $(WORK_HOME)/outline.mk

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/carrier_macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/cut_rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/carrier_pdn.tcl

# keep-out around each SRAM (um)
export SRAM_HALO           = 12
export SRAM_GAP            = 40
export MACRO_PLACE_HALO    = $(SRAM_HALO) $(SRAM_HALO)

# Every macro is fixed by MACRO_PLACEMENT_TCL, so the macro placer only
# checks the area. Its target is lowered because it counts the halos twice.
export RTLMP_ARGS          = -halo_width $(SRAM_HALO) -halo_height $(SRAM_HALO) -target_util 0.3

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1

# From global routing on, signals end on Metal5 and TopMetal1 carries only
# the supply straps (flow/signal_layers.tcl).
export SIGNAL_TOP_LAYER     = Metal5

# Before global routing, each input pin's first gate is brought within
# EDGE_GATE_DISTANCE (um) of the pin and gets a diode beside it. The hook
# sources flow/signal_layers.tcl first. Within 25 um, the 34 sample inputs'
# port buffers, hold cells and diodes crowded the mouth of the gap between
# the north SRAMs, and the global route after repair failed there (run 32).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/edge_antennas.tcl
export EDGE_GATE_DISTANCE   = 80
export EDGE_DIODE_CELL      = sg13g2_antennanp

# The ECO rounds' incremental global routes keep the route hook's derating
# (flow/eco_layers.tcl).
export ECO_LAYER_ADJUSTMENTS = Metal2 0.60 Metal3 0.45

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# Timing-driven placement took ten of the twelve minutes allowed for the
# partition's CI run, so it is off and repair is left to the resizer.
export GPL_TIMING_DRIVEN      = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS            = 5
export SCAN_END_ON_RESET       = 1
export SCAN_GROUP_BY_CLOCK_NET = 1
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl
export TNS_END_PERCENT        = 100
export SETUP_REPAIR_MARGIN    = 0.05

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

export FLOW_SDC = $(FLOW_SCRIPTS)/eq_carrier/func.sdc
include $(FLOW_SCRIPTS)/backend.mk

# The tree builder took sg13g2_buf_16 for all 2,360 clock buffers of run 31,
# 5.9 points of the core's utilization, where a leaf drives at most eight
# clock pins within 60 um.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8

# The stages before the ECO estimate wires with the platform's RC, which
# gives Metal5 half the capacitance that extraction finds: run 21 read
# -0.005 ns at global route and -1.561 ns once routed and extracted. With
# the RC fitted to extraction (flow/set_rc.tcl) as LAYER_PARASITICS_FILE,
# run 24 placed at +0.029 ns and its global route ended with 3 overflows,
# which stops the flow, so the fitted RC is read by the ECO only.

# ------------------------------------------------------------------------------
# ECO on the routed partition
# ------------------------------------------------------------------------------

# Timing and design-rule repair with the routed layout's own parasitics in
# two rounds (flow variants eco1 and eco2), and a third round that buffers
# slow drivers on the paths that still miss setup (flow/eco_buffer.tcl),
# written as the flow variant "eco" (make eco-carrier).
export ECO_TCL = $(FLOW_SCRIPTS)/eco.tcl
export ECO_FIX_TCL = $(FLOW_SCRIPTS)/eco_buffer.tcl

# Run 28's misses run through drivers at 0.69 to 1.82 ns of output slew;
# the paths within 0.15 ns of a miss are taken, so that the next worst
# paths are not left just short.
export ECO_BUFFER_SLACK = 0.15
export ECO_BUFFER_SLEW  = 0.5
export ECO_BUFFER_CELL  = sg13g2_buf_8

# ------------------------------------------------------------------------------
# Timing repair and reports
# ------------------------------------------------------------------------------

export HOLD_SLACK_MARGIN   = 0.05
export SETUP_SLACK_MARGIN  = 0.0
export SKIP_REPORT_METRICS ?= 1
