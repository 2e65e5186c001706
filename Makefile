# Moira-DUC physical flow

SHELL := /bin/bash
BUILD := build
RTL_ROOT ?= rtl
LANE_VIEWS_FROM ?= 6_final
THREADS := 4

export RTL_ROOT
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -no_splash -threads $(THREADS) -exit
RUN := flow/scripts/run.sh
STAMP := flow/scripts/stamp.sh
COMMON := flow/common/config.tcl flow/common/load.tcl

LANE_RTL = $(sort $(wildcard $(RTL_ROOT)/common/*.sv $(RTL_ROOT)/lane/*.sv))
TOP_RTL = $(sort $(wildcard $(RTL_ROOT)/common/*.sv $(RTL_ROOT)/top/*.sv $(RTL_ROOT)/lane/*.sv))
LANE_VIEWS := $(addprefix $(BUILD)/duc_lane/views/,duc_lane.lef duc_lane_slow.lib duc_lane_fast.lib duc_lane_typ.lib)

.PHONY: all lane top views-lane FORCE
.DELETE_ON_ERROR:
all: lane top
lane: finish-lane views-lane
top: finish-top

# One flow for each block: 1 block, 2 short name, 3 RTL files, 4 views of hardened blocks,
# 5 SRAM macros, 6 hardened blocks, 7 the database that the last repair round writes.
# Each stage runs when the checksum of its inputs changes. Its stamp is remade on every call, after
# the inputs it names, and keeps its date while their content stays the same.
define block_flow
.PHONY: synth-$(2) floorplan-$(2) place-$(2) cts-$(2) route-$(2) repair-$(2) finish-$(2)
synth-$(2): $(BUILD)/$(1)/1_synth.v
floorplan-$(2): $(BUILD)/$(1)/2_floorplan.odb
place-$(2): $(BUILD)/$(1)/3_place.odb
cts-$(2): $(BUILD)/$(1)/4_cts.odb
route-$(2): $(BUILD)/$(1)/5_route.odb
repair-$(2): $(BUILD)/$(1)/5_repair.odb
finish-$(2): $(BUILD)/$(1)/6_final.odb

$(BUILD)/$(1)/stamps/1_synth: FORCE
	@$(STAMP) $$@ $(3) flow/common/config.tcl flow/common/synth.tcl flow/scripts/abc.script flow/$(1)/setup.tcl
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/1_synth
	BLOCK=$(1) $(RUN) $(BUILD)/$(1) 1_synth $(YOSYS) -c flow/common/synth.tcl

$(BUILD)/$(1)/stamps/2_floorplan: FORCE | $(BUILD)/$(1)/1_synth.v $(4)
	@$(STAMP) $$@ $(BUILD)/$(1)/1_synth.v $(BUILD)/$(1)/1_synth.sync.txt $(COMMON) $(4) \
	    flow/common/floorplan.tcl flow/common/tracks.tcl flow/scripts/scan.tcl flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/pdn.tcl
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/2_floorplan
	BLOCK=$(1) $(RUN) $(BUILD)/$(1) 2_floorplan $(OPENROAD) flow/common/floorplan.tcl

$(BUILD)/$(1)/stamps/3_place: FORCE | $(BUILD)/$(1)/2_floorplan.odb $(4)
	@$(STAMP) $$@ $(BUILD)/$(1)/2_floorplan.odb $(BUILD)/$(1)/1_synth.sync.txt $(COMMON) $(4) \
	    flow/common/place.tcl flow/common/image.tcl flow/scripts/scan.tcl flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl flow/$(1)/pins.tcl
$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/3_place
	BLOCK=$(1) $(RUN) $(BUILD)/$(1) 3_place $(OPENROAD) flow/common/place.tcl

$(BUILD)/$(1)/stamps/4_cts: FORCE | $(BUILD)/$(1)/3_place.odb $(4)
	@$(STAMP) $$@ $(BUILD)/$(1)/3_place.odb $(COMMON) $(4) \
	    flow/common/cts.tcl flow/common/image.tcl flow/scripts/macro_clock.tcl flow/scripts/scan.tcl \
	    $(BUILD)/$(1)/1_synth.sync.txt flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl flow/$(1)/clock.tcl
$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/4_cts
	BLOCK=$(1) $(RUN) $(BUILD)/$(1) 4_cts $(OPENROAD) flow/common/cts.tcl

$(BUILD)/$(1)/stamps/5_route: FORCE | $(BUILD)/$(1)/4_cts.odb $(4)
	@$(STAMP) $$@ $(BUILD)/$(1)/4_cts.odb $(COMMON) $(4) \
	    flow/common/route.tcl flow/common/routing.tcl flow/scripts/antenna.tcl flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl flow/$(1)/eco.tcl $(wildcard flow/$(1)/layers.tcl)
$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/5_route
	BLOCK=$(1) $(RUN) $(BUILD)/$(1) 5_route $(OPENROAD) flow/common/route.tcl

# The repair stage in four rounds, each reading the one before. Each round times the nets that it
# changes without wires; in run M the third round, then the last, split a net of 9 loads with a 1x
# buffer whose 130 fF of route left the sign-off run at -0.243 ns, which a fourth round reads.
$(BUILD)/$(1)/stamps/5_repair_1: FORCE | $(BUILD)/$(1)/5_route.odb $(4)
	@$(STAMP) $$@ $(BUILD)/$(1)/5_route.odb $(COMMON) $(4) \
	    flow/common/route_repair.tcl flow/common/eco_route.tcl flow/common/extract.tcl flow/common/routing.tcl flow/scripts/antenna.tcl flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl $(wildcard flow/$(1)/layers.tcl flow/$(1)/post_route.tcl)
$(BUILD)/$(1)/5_repair_1.odb: $(BUILD)/$(1)/stamps/5_repair_1
	REPAIR_FROM=5_route REPAIR_TO=5_repair_1 BLOCK=$(1) $(RUN) $(BUILD)/$(1) 5_repair_1 $(OPENROAD) flow/common/route_repair.tcl

$(BUILD)/$(1)/stamps/5_repair_2: FORCE | $(BUILD)/$(1)/5_repair_1.odb $(4)
	@$(STAMP) $$@ $(BUILD)/$(1)/5_repair_1.odb $(COMMON) $(4) \
	    flow/common/route_repair.tcl flow/common/eco_route.tcl flow/common/extract.tcl flow/common/routing.tcl flow/scripts/antenna.tcl flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl $(wildcard flow/$(1)/layers.tcl flow/$(1)/post_route.tcl)
$(BUILD)/$(1)/5_repair_2.odb: $(BUILD)/$(1)/stamps/5_repair_2
	REPAIR_FROM=5_repair_1 REPAIR_TO=5_repair_2 BLOCK=$(1) $(RUN) $(BUILD)/$(1) 5_repair_2 $(OPENROAD) flow/common/route_repair.tcl

$(BUILD)/$(1)/stamps/5_repair_3: FORCE | $(BUILD)/$(1)/5_repair_2.odb $(4)
	@$(STAMP) $$@ $(BUILD)/$(1)/5_repair_2.odb $(COMMON) $(4) \
	    flow/common/route_repair.tcl flow/common/eco_route.tcl flow/common/extract.tcl flow/common/routing.tcl flow/scripts/antenna.tcl flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl $(wildcard flow/$(1)/layers.tcl flow/$(1)/post_route.tcl)
$(BUILD)/$(1)/5_repair_3.odb: $(BUILD)/$(1)/stamps/5_repair_3
	REPAIR_FROM=5_repair_2 REPAIR_TO=5_repair_3 BLOCK=$(1) $(RUN) $(BUILD)/$(1) 5_repair_3 $(OPENROAD) flow/common/route_repair.tcl

$(BUILD)/$(1)/stamps/$(7): FORCE | $(BUILD)/$(1)/5_repair_3.odb $(4)
	@$(STAMP) $$@ $(BUILD)/$(1)/5_repair_3.odb $(COMMON) $(4) \
	    flow/common/route_repair.tcl flow/common/eco_route.tcl flow/common/extract.tcl flow/common/routing.tcl flow/scripts/antenna.tcl flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl $(wildcard flow/$(1)/layers.tcl flow/$(1)/post_route.tcl)
$(BUILD)/$(1)/$(7).odb: $(BUILD)/$(1)/stamps/$(7)
	REPAIR_FROM=5_repair_3 REPAIR_TO=$(7) BLOCK=$(1) $(RUN) $(BUILD)/$(1) $(7) $(OPENROAD) flow/common/route_repair.tcl

$(BUILD)/$(1)/stamps/6_final: FORCE | $(BUILD)/$(1)/5_repair.odb $(4) $(foreach hard,$(6),$(BUILD)/$(hard)/6_final.gds)
	@$(STAMP) $$@ $(BUILD)/$(1)/5_repair.odb $(COMMON) $(4) $(foreach hard,$(6),$(BUILD)/$(hard)/6_final.gds) \
	    flow/common/finish.tcl flow/common/image.tcl flow/scripts/gds.py flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/stamps/6_final
	BLOCK=$(1) $(RUN) $(BUILD)/$(1) 6_final $(OPENROAD) flow/common/finish.tcl
	$(RUN) $(BUILD)/$(1) 6_gds klayout -b -r flow/scripts/gds.py -rd block=$(1) -rd macros="$(5)" -rd blocks="$(6)" \
	    -rd def_file=$(BUILD)/$(1)/6_final.def -rd out=$(BUILD)/$(1)/6_final.gds
endef

$(eval $(call block_flow,duc_lane,lane,$$(LANE_RTL),,RM_IHPSG13_1P_256x32_c2_bm_bist,,5_repair_4))
$(eval $(call block_flow,moira_duc,top,$$(TOP_RTL) flow/moira_duc/base/top_ring_node.sv,$$(LANE_VIEWS),RM_IHPSG13_1P_512x64_c2_bm_bist,duc_lane,5_repair_4))

# The ECO stage of each block on the routed database, after its fourth repair round, for the misses
# that the rounds leave (see flow/<block>/eco_final.tcl). 1 block, 2 views of hardened blocks,
# 3 the database that it writes.
define eco_stage
$(BUILD)/$(1)/stamps/5_eco: FORCE | $(BUILD)/$(1)/5_repair_4.odb $(2)
	@$(STAMP) $$@ $(BUILD)/$(1)/5_repair_4.odb $(COMMON) $(2) \
	    flow/$(1)/eco_final.tcl flow/common/eco_route.tcl flow/common/routing.tcl flow/scripts/antenna.tcl flow/constraints/$(1).func.sdc \
	    flow/$(1)/setup.tcl $(wildcard flow/$(1)/layers.tcl)
$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/stamps/5_eco
	ECO_FROM=5_repair_4 ECO_TO=$(3) BLOCK=$(1) $(RUN) $(BUILD)/$(1) 5_eco $(OPENROAD) flow/$(1)/eco_final.tcl
endef
$(eval $(call eco_stage,duc_lane,,5_repair))
$(eval $(call eco_stage,moira_duc,$$(LANE_VIEWS),5_eco))

# The top's status ECO on the database of its ECO stage, which gives the layout's netlist the RTL's
# status loop (see flow/moira_duc/eco_status.tcl). It writes the database that the finishing stage
# reads.
$(BUILD)/moira_duc/stamps/5_status: FORCE | $(BUILD)/moira_duc/5_eco.odb $(LANE_VIEWS)
	@$(STAMP) $@ $(BUILD)/moira_duc/5_eco.odb $(COMMON) $(LANE_VIEWS) \
	    flow/moira_duc/eco_status.tcl flow/common/eco_route.tcl flow/common/routing.tcl flow/scripts/antenna.tcl \
	    flow/constraints/moira_duc.func.sdc flow/moira_duc/setup.tcl flow/moira_duc/layers.tcl
$(BUILD)/moira_duc/5_repair.odb: $(BUILD)/moira_duc/stamps/5_status
	ECO_FROM=5_eco ECO_TO=5_repair BLOCK=moira_duc $(RUN) $(BUILD)/moira_duc 5_status $(OPENROAD) flow/moira_duc/eco_status.tcl

# The RTL as it stands, synthesized for the sign-off's equivalence, gate and early checks. The top's
# layout is synthesized with the ring node in flow/moira_duc/base instead (flow/moira_duc/setup.tcl).
.PHONY: synth-current
synth-current: $(BUILD)/current/moira_duc/1_synth.v
$(BUILD)/current/moira_duc/stamps/1_synth: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/common/config.tcl flow/common/synth.tcl flow/scripts/abc.script flow/moira_duc/setup.tcl
$(BUILD)/current/moira_duc/1_synth.v: $(BUILD)/current/moira_duc/stamps/1_synth
	SYNTH_RTL=current BLOCK=moira_duc $(RUN) $(BUILD)/current/moira_duc 1_synth $(YOSYS) -c flow/common/synth.tcl

# Abstract and timing views of the lane, one session for each corner
views-lane: $(LANE_VIEWS)
$(BUILD)/duc_lane/stamps/views: FORCE | $(BUILD)/duc_lane/$(LANE_VIEWS_FROM).odb
	@$(STAMP) $@ $(BUILD)/duc_lane/$(LANE_VIEWS_FROM).odb $(COMMON) flow/common/views.tcl \
	    flow/constraints/duc_lane.func.sdc flow/duc_lane/setup.tcl
$(BUILD)/duc_lane/views/duc_lane.lef: $(BUILD)/duc_lane/stamps/views
	BLOCK=duc_lane VIEW=abstract SOURCE=$(LANE_VIEWS_FROM) $(RUN) $(BUILD)/duc_lane views_abstract $(OPENROAD) flow/common/views.tcl
$(BUILD)/duc_lane/views/duc_lane_%.lib: $(BUILD)/duc_lane/stamps/views
	BLOCK=duc_lane VIEW=$* SOURCE=$(LANE_VIEWS_FROM) $(RUN) $(BUILD)/duc_lane views_$* $(OPENROAD) flow/common/views.tcl

FORCE:

# Abstract and timing views of the top, for chip integration
TOP_VIEWS := $(addprefix $(BUILD)/moira_duc/views/,moira_duc.lef moira_duc_slow.lib moira_duc_fast.lib moira_duc_typ.lib)
.PHONY: views-top views ci signoff
views-top: $(TOP_VIEWS)
$(BUILD)/moira_duc/stamps/views: FORCE | $(BUILD)/moira_duc/6_final.odb
	@$(STAMP) $@ $(BUILD)/moira_duc/6_final.odb $(COMMON) $(LANE_VIEWS) flow/common/views.tcl \
	    flow/constraints/moira_duc.func.sdc flow/moira_duc/setup.tcl
$(BUILD)/moira_duc/views/moira_duc.lef: $(BUILD)/moira_duc/stamps/views
	BLOCK=moira_duc VIEW=abstract SOURCE=6_final $(RUN) $(BUILD)/moira_duc views_abstract $(OPENROAD) flow/common/views.tcl
$(BUILD)/moira_duc/views/moira_duc_%.lib: $(BUILD)/moira_duc/stamps/views
	BLOCK=moira_duc VIEW=$* SOURCE=6_final $(RUN) $(BUILD)/moira_duc views_$* $(OPENROAD) flow/common/views.tcl
views: views-lane views-top

# Checks of every landing, about 20 minutes
ci:
	tests/ci.sh

# Every level to GDS, then the sign-off command and the project's own checks
signoff: lane top views synth-current
	tests/signoff.sh

# Hand-off views of both levels for chip integration, copied from the final files
# The final files are named by their absolute paths, so that make finds none of the flow's rules for
# them and never starts a stage. The build does not record its commit, so name the run and the
# commit of its flow here whenever the build changes.
HANDOFF_RUN ?= run T
HANDOFF_COMMIT ?= 63d1ba4
HANDOFF_THREADS ?= 2
HANDOFF_SIGNOFF_LANE ?= $(BUILD)/signoff/duc_lane
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/moira_duc
HANDOFF_FINAL := $(abspath $(foreach level,duc_lane moira_duc,\
    $(addprefix $(BUILD)/$(level)/,6_final.odb 6_final.gds 6_final.v 6_final.pwr.v views/$(level).lef \
    $(foreach corner,slow typ fast,views/$(level)_$(corner).lib))))
HANDOFF_SIGNOFF := $(abspath $(HANDOFF_SIGNOFF_LANE)/layout/final.odb $(HANDOFF_SIGNOFF_TOP)/layout/final.odb \
    $(wildcard $(HANDOFF_SIGNOFF_LANE)/parasitics/*.spef $(HANDOFF_SIGNOFF_TOP)/parasitics/*.spef))
.PHONY: handoff
handoff: $(BUILD)/handoff/MANIFEST
$(BUILD)/handoff/MANIFEST: $(HANDOFF_FINAL) $(HANDOFF_SIGNOFF) $(COMMON) flow/constraints/duc_lane.func.sdc \
    flow/constraints/duc_lane.shift.sdc flow/constraints/moira_duc.func.sdc flow/constraints/moira_duc.shift.sdc \
    flow/duc_lane/setup.tcl flow/moira_duc/setup.tcl flow/scripts/handoff.sh flow/scripts/handoff_sdc.tcl \
    flow/scripts/handoff_manifest.py
	BUILD=$(BUILD) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_COMMIT=$(HANDOFF_COMMIT) HANDOFF_THREADS=$(HANDOFF_THREADS) \
	    HANDOFF_SIGNOFF_LANE=$(HANDOFF_SIGNOFF_LANE) HANDOFF_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP) flow/scripts/handoff.sh
