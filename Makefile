# ------------------------------------------------------------------------------
# Makefile
# Otemanu-EQ build, flow and check targets
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
ROOT       := $(CURDIR)
BUILD      := $(ROOT)/build/flow
# Thread counts of each level's flow and sign-off, fixed so that a run
# repeats exactly. Together they fill the 15 cores when both levels run side
# by side.
CARRIER_CORES ?= 8
TOP_CORES     ?= 7
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
export TMPDIR ?= /tmp

# The flow's own Makefile runs its steps one at a time, also under make -j.
ORFS       := $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base

CARRIER_WORK    := $(BUILD)/eq_carrier
CARRIER_CONFIG  := $(ROOT)/flow/eq_carrier/config.mk
CARRIER_RESULTS := $(CARRIER_WORK)/results/ihp-sg13g2/eq_carrier/base
CARRIER_FLOW    := $(ORFS) NUM_CORES=$(CARRIER_CORES) DESIGN_CONFIG=$(ROOT)/flow/eq_carrier/config.mk WORK_HOME=$(CARRIER_WORK)

TOP_WORK        := $(BUILD)/otemanu_eq
TOP_CONFIG      := $(ROOT)/flow/otemanu_eq/config.mk
TOP_RESULTS     := $(TOP_WORK)/results/ihp-sg13g2/otemanu_eq/base
TOP_FLOW        := $(ORFS) NUM_CORES=$(TOP_CORES) DESIGN_CONFIG=$(ROOT)/flow/otemanu_eq/config.mk WORK_HOME=$(TOP_WORK) \
                   CARRIER_RESULTS=$(CARRIER_RESULTS)

STDCELL_TYP := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LEF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: all synth place gds views ci ci-flow ci-signoff ci-early \
        synth-carrier floorplan-carrier place-carrier cts-carrier route-carrier gds-carrier eco-carrier \
        views-carrier final-views-carrier \
        spef-carrier synth-top floorplan-top drop-points place-top cts-top route-top gds-top eco-top merge-top spef-top \
        check-floorplan signoff signoff-carrier signoff-top clean-flow handoff

all: place

synth: synth-carrier synth-top
place: place-carrier place-top
gds:   gds-carrier gds-top
views: views-carrier

# ------------------------------------------------------------------------------
# Carrier partition
# ------------------------------------------------------------------------------

# A stage runs when the content of its inputs has changed (flow/stage.py),
# whatever the files' dates. The flow's own targets decide by date, so only
# its do- targets are called.
STAGE         = python3 $(ROOT)/flow/stage.py
CARRIER_STAGE = $(STAGE) $$action $(ROOT)/flow/eq_carrier/config.mk $(CARRIER_WORK)

define carrier_stage
	@action=check; if $(CARRIER_STAGE) $(1); then :; else \
	  $(CARRIER_FLOW) $(2) && action=record && $(CARRIER_STAGE) $(1); fi
endef

# The partition's outline is fixed at RTL freeze, as the specification's
# die-area goal states. outline.py still reports the outline that the
# netlist would give.
CARRIER_DIE := 1985.28 1254.96

synth-carrier:
	$(call carrier_stage,synth,do-yosys-canonicalize do-yosys do-1_synth)
	python3 flow/outline.py --netlist $(CARRIER_RESULTS)/1_2_yosys.v --liberty $(STDCELL_TYP) --die $(CARRIER_DIE) \
	  --lef $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	  --output $(CARRIER_WORK)/outline.new
	@cmp -s $(CARRIER_WORK)/outline.new $(CARRIER_WORK)/outline.mk || mv $(CARRIER_WORK)/outline.new $(CARRIER_WORK)/outline.mk

floorplan-carrier: synth-carrier
	$(call carrier_stage,floorplan,do-floorplan)

place-carrier: floorplan-carrier
	$(call carrier_stage,place,do-place)
	$(CARRIER_FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	  STAGE_ODB=3_place.odb CHECK_SDC=$(ROOT)/flow/eq_carrier/func.sdc > /dev/null
	@grep -E "^(WNS|TNS|cells)" $(CARRIER_WORK)/logs/ihp-sg13g2/eq_carrier/base/place_timing.log

cts-carrier: place-carrier
	$(call carrier_stage,cts,do-cts)

route-carrier: cts-carrier
	$(call carrier_stage,route,do-route)

gds-carrier: route-carrier
	$(call carrier_stage,finish,do-finish do-gds)

# The ECO repairs timing and design rules on the routed partition with its
# extracted parasitics in rounds. The first (flow variant eco1) may
# buffer, so the nets that it adds are estimated from placement. The second
# (flow variant eco2) starts from the first round's routed and extracted
# layout and only sizes cells and swaps pins, which keeps every net's
# extracted parasitics. A third round (ECO_FIX_TCL of each level, flow
# variant eco, which the top and sign-off read) mends what the second left.
#
# Each round has a stamp of its own (flow/stage.py round), so that a change
# to one round's script runs that round and the rounds after it.
# eco_round: level's config, level's work folder, source folder, flow,
# variant folder, script, log name, extract first (yes or no), arguments,
# flow targets after the script
define eco_round
	{ action=check; if $(STAGE) round $$action $(1) $(2) $(notdir $(5)) $(3) $(6) $(9); then :; else \
	  mkdir -p $(5) && \
	  { [ "$(8)" != yes ] || $(4) run RUN_SCRIPT=$(ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=eco_extract \
	    EXTRACT_ODB=$(3)/6_final.odb EXTRACT_NAME=eco_before; } && \
	  $(4) run RUN_SCRIPT=$(ROOT)/flow/$(6) RUN_LOG_NAME_STEM=$(7) ECO_SOURCE=$(3) $(9) && \
	  $(4) $(10) && \
	  action=record && $(STAGE) round $$action $(1) $(2) $(notdir $(5)) $(3) $(6) $(9); fi; }
endef

# the first two rounds of each level: config, work folder, source folder,
# flows of the two rounds, their variant folders
define eco_rounds
	$(call eco_round,$(1),$(2),$(3),$(4),$(6),eco.tcl,eco,yes,,do-6_report) && \
	$(call eco_round,$(1),$(2),$(6),$(5),$(7),eco.tcl,eco,yes,ECO_SIZING_ONLY=1,do-6_report do-gds)
endef

CARRIER_ECO      := $(CARRIER_WORK)/results/ihp-sg13g2/eq_carrier/eco
CARRIER_ECO_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(CARRIER_FLOW))
CARRIER_ECO1_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco1,$(CARRIER_FLOW))
CARRIER_ECO2_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco2,$(CARRIER_FLOW))

# The partition's third round buffers slow drivers on the paths that still
# miss setup (flow/eco_buffer.tcl).
eco-carrier: gds-carrier
	@action=check; if $(CARRIER_STAGE) eco; then :; else \
	  $(call eco_rounds,$(CARRIER_CONFIG),$(CARRIER_WORK),$(CARRIER_RESULTS),$(CARRIER_ECO1_FLOW),$(CARRIER_ECO2_FLOW),$(CARRIER_ECO)1,$(CARRIER_ECO)2) && \
	  $(call eco_round,$(CARRIER_CONFIG),$(CARRIER_WORK),$(CARRIER_ECO)2,$(CARRIER_ECO_FLOW),$(CARRIER_ECO),eco_buffer.tcl,eco_fix,yes,,do-6_report do-gds) && \
	  action=record && $(CARRIER_STAGE) eco; fi

# Parasitics of each level's final layout, one SPEF for the slow and one for
# the fast corner, for the hand-off and the flat timing script.
spef-carrier: eco-carrier
	$(CARRIER_ECO_FLOW) run RUN_SCRIPT=$(ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=final_extract \
	  EXTRACT_ODB=$(CARRIER_ECO)/6_final.odb EXTRACT_NAME=6_final > /dev/null

# Each timing view is written in a session with its corner alone, because
# with both loaded the fast view gets the slow clock-to-output. The top is
# built with the views of the partition's clock tree (TOP_VIEWS), and
# sign-off reads those of the routed partition from final_views/.
TOP_VIEWS ?= 4_cts

define write_views
	$(2) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_slow \
	  ABSTRACT_SOURCE=$(1) CORNERS=slow > /dev/null
	$(2) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_fast \
	  ABSTRACT_SOURCE=$(1) CORNERS=fast > /dev/null
	$(2) run RUN_SCRIPT=$(ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(1)_typ \
	  ABSTRACT_SOURCE=$(1) CORNERS= > /dev/null
endef

views-carrier: $(if $(filter 4_cts,$(TOP_VIEWS)),cts-carrier,place-carrier)
	$(call write_views,$(TOP_VIEWS),$(CARRIER_FLOW))

# sign-off views of the partition after its ECO
final-views-carrier: spef-carrier
	$(call write_views,6_final,$(CARRIER_ECO_FLOW))

# ------------------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------------------

TOP_STAGE = CARRIER_RESULTS=$(CARRIER_RESULTS) $(STAGE) $$action $(ROOT)/flow/otemanu_eq/config.mk $(TOP_WORK)

define top_stage
	@action=check; if $(TOP_STAGE) $(1); then :; else \
	  $(TOP_FLOW) $(2) && action=record && $(TOP_STAGE) $(1); fi
endef

synth-top: views-carrier
	$(call top_stage,synth,do-yosys-canonicalize do-yosys do-1_synth)
	python3 flow/top_outline.py --lef $(CARRIER_RESULTS)/eq_carrier.lef --netlist $(TOP_RESULTS)/1_2_yosys.v \
	  --liberty $(STDCELL_TYP) --sram-lef $(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	  --output $(TOP_WORK)/outline.new
	@cmp -s $(TOP_WORK)/outline.new $(TOP_WORK)/outline.mk || mv $(TOP_WORK)/outline.new $(TOP_WORK)/outline.mk

floorplan-top: synth-top
	$(call top_stage,floorplan,do-floorplan)

# The chip grid's drop points follow the die, and are written into the
# top's sign-off file, which is committed.
drop-points: floorplan-top
	python3 flow/drop_points.py --odb $(TOP_RESULTS)/2_floorplan.odb --toml signoff/otemanu_eq.toml

place-top: floorplan-top
	$(call top_stage,place,do-place)
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/report_timing.tcl RUN_LOG_NAME_STEM=place_timing \
	  STAGE_ODB=3_place.odb CHECK_SDC=$(ROOT)/flow/otemanu_eq/func.sdc > /dev/null
	@grep -E "^(WNS|TNS|OWN|PIN|cells)" $(TOP_WORK)/logs/ihp-sg13g2/otemanu_eq/base/place_timing.log

cts-top: place-top
	$(call top_stage,cts,do-cts)

route-top: cts-top
	$(call top_stage,route,do-route)

gds-top: route-top eco-carrier
	$(call top_stage,finish,do-finish do-gds)

# The same two ECO rounds on the routed top (flow variants eco1 and eco2),
# a third (flow/eco_fix.tcl, flow variant eco3) that routes again the nets
# which the second left with violations and buffers clock pins over the
# slew limit, a hold round (eco4) and a setup round (eco5), each with one
# corner alone (below), and a last (flow/eco_spacing.tcl) that routes again
# the signal wires on TopMetal2 that run too close to a wide strap; it
# writes the flow variant eco that sign-off reads.
TOP_ECO      := $(TOP_WORK)/results/ihp-sg13g2/otemanu_eq/eco
TOP_ECO_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_FLOW))
TOP_ECO1_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco1,$(TOP_FLOW))
TOP_ECO2_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco2,$(TOP_FLOW))
TOP_ECO3_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco3,$(TOP_FLOW))
TOP_ECO4_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco4,$(TOP_FLOW))
TOP_ECO5_FLOW := $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco5,$(TOP_FLOW))

# The hold round (flow/eco_hold.tcl) loads the fast corner alone and repairs
# the hold of clk_axi and clk_axi_port, which the two-corner rounds leave
# out; axi_aresetn gets a delay cell for shift-mode hold (run 32's
# sign-off: -0.133 ns).
TOP_HOLD_ROUND := CORNERS=fast 'HOLD_CLOCKS=clk_axi clk_axi_port' HOLD_PAD_PORTS=axi_aresetn

# The setup round (flow/eco_setup.tcl) loads the slow corner alone, as
# sign-off times setup, and sizes cells on the paths that still miss: the
# two-corner rounds read the solver's path to taps[0][2] at +0.147 ns where
# sign-off read -0.033 ns (run 39).
TOP_SETUP_ROUND := CORNERS=slow

eco-top: gds-top
	@action=check; if $(TOP_STAGE) eco; then :; else \
	  $(call eco_rounds,$(TOP_CONFIG),$(TOP_WORK),$(TOP_RESULTS),$(TOP_ECO1_FLOW),$(TOP_ECO2_FLOW),$(TOP_ECO)1,$(TOP_ECO)2) && \
	  $(call eco_round,$(TOP_CONFIG),$(TOP_WORK),$(TOP_ECO)2,$(TOP_ECO3_FLOW),$(TOP_ECO)3,eco_fix.tcl,eco_fix,yes,,do-6_report do-gds) && \
	  $(call eco_round,$(TOP_CONFIG),$(TOP_WORK),$(TOP_ECO)3,$(TOP_ECO4_FLOW),$(TOP_ECO)4,eco_hold.tcl,eco_hold,yes,$(TOP_HOLD_ROUND),do-6_report do-gds) && \
	  $(call eco_round,$(TOP_CONFIG),$(TOP_WORK),$(TOP_ECO)4,$(TOP_ECO5_FLOW),$(TOP_ECO)5,eco_setup.tcl,eco_setup,yes,$(TOP_SETUP_ROUND),do-6_report do-gds) && \
	  $(call eco_round,$(TOP_CONFIG),$(TOP_WORK),$(TOP_ECO)5,$(TOP_ECO_FLOW),$(TOP_ECO),eco_spacing.tcl,eco_fix,no,,do-6_report do-gds) && \
	  action=record && $(TOP_STAGE) eco; fi

# The top's final GDS holds the partition's, so it is merged again when the
# partition's final GDS changes, without its layout stages (flow/stage.py).
merge-top: eco-top
	@action=check; if $(TOP_STAGE) merge; then :; else \
	  $(TOP_ECO_FLOW) do-gds && action=record && $(TOP_STAGE) merge; fi

spef-top: merge-top
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=final_extract \
	  EXTRACT_ODB=$(TOP_ECO)/6_final.odb EXTRACT_NAME=6_final > /dev/null

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The partition through placement, held to its constraints and floorplan.
ci-flow: place-carrier
	$(CARRIER_FLOW) run RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  STAGE_ODB=3_place.odb CHECK_SDC=$(ROOT)/flow/eq_carrier/func.sdc > /dev/null
	python3 flow/ci_checks.py $(CARRIER_WORK)/logs/ihp-sg13g2/eq_carrier/base/ci_checks.log
	python3 scripts/check_floorplan.py --level eq_carrier --floorplan $(CARRIER_RESULTS)/2_floorplan.odb \
	  --odb $(CARRIER_RESULTS)/3_place.odb \
	  --config flow/eq_carrier/config.mk

check-floorplan:
	python3 scripts/check_floorplan.py --level eq_carrier --floorplan $(CARRIER_RESULTS)/2_floorplan.odb \
	  --odb $(CARRIER_RESULTS)/3_place.odb \
	  --config flow/eq_carrier/config.mk

# Function at both levels and the early sign-off, each into its own folder.
ci-signoff:
	signoff run signoff/otemanu_eq.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function
	signoff run signoff/eq_carrier.toml --only lock,design --out build/ci/carrier_function

ci-early: ci-flow
	$(MAKE) --no-print-directory synth-top TOP_VIEWS=3_place
	signoff run signoff/eq_carrier.toml --early $(CARRIER_RESULTS)/3_place.odb --out build/ci/carrier_early
	signoff run signoff/otemanu_eq.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/ci/top_early

# Every step runs and counts, and the last line gives the tally. The flow
# leaves two cores to the function run beside it.
CI_CORES ?= 6

ci:
	NUM_CORES=$(CI_CORES) bash flow/ci.sh

# Both levels to GDS, the views of the routed partition, then every
# sign-off run and own check, with a tally on the last line. Under make -j2
# the partition's sign-off runs while the top's layout stages do.
signoff-carrier: final-views-carrier spef-carrier
	bash flow/signoff.sh carrier $(CARRIER_CORES)

signoff-top: spef-top signoff-carrier
	bash flow/signoff.sh top $(TOP_CORES)

signoff: signoff-carrier signoff-top
	bash flow/signoff.sh own $(CARRIER_CORES)

clean-flow:
	rm -rf $(BUILD)/eq_carrier $(BUILD)/otemanu_eq

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are taken from the final layouts as they stand. No flow stage is
# run, so a missing database, GDS or SPEF stops the target at once.
HANDOFF      := $(ROOT)/build/handoff
HANDOFF_TOOL := python3 $(ROOT)/scripts/handoff_manifest.py

HANDOFF_CARRIER := --level eq_carrier --final $(CARRIER_ECO) --out $(HANDOFF)/eq_carrier \
                   --lef $(CARRIER_ECO)/final_views/eq_carrier.lef
HANDOFF_TOP     := --level otemanu_eq --final $(TOP_ECO) --out $(HANDOFF)/otemanu_eq \
                   --partition-views $(HANDOFF)/eq_carrier

# handoff_session: level, flow, corner (empty for typical), settings
define handoff_session
	$(2) run RUN_SCRIPT=$(ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(or $(3),typ) \
	  LOG_DIR=$(HANDOFF)/logs/$(1) HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_SDC=$(ROOT)/flow/$(1)/func.sdc \
	  CORNERS=$(3) $(4) > /dev/null
endef

# The top is timed with the partition's views from this hand-off, and writes
# its own abstract.
HANDOFF_TOP_SETTINGS := CARRIER_RESULTS=$(HANDOFF)/eq_carrier HANDOFF_ABSTRACT=1

handoff:
	$(HANDOFF_TOOL) prepare $(HANDOFF_CARRIER)
	$(HANDOFF_TOOL) prepare $(HANDOFF_TOP)
	$(call handoff_session,eq_carrier,$(CARRIER_ECO_FLOW),slow)
	$(call handoff_session,eq_carrier,$(CARRIER_ECO_FLOW),fast)
	$(call handoff_session,eq_carrier,$(CARRIER_ECO_FLOW),)
	$(HANDOFF_TOOL) finish $(HANDOFF_CARRIER)
	$(call handoff_session,otemanu_eq,$(TOP_ECO_FLOW),slow,$(HANDOFF_TOP_SETTINGS))
	$(call handoff_session,otemanu_eq,$(TOP_ECO_FLOW),fast,$(HANDOFF_TOP_SETTINGS))
	$(call handoff_session,otemanu_eq,$(TOP_ECO_FLOW),,$(HANDOFF_TOP_SETTINGS))
	$(HANDOFF_TOOL) finish $(HANDOFF_TOP)
