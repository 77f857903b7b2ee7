# Physical flow of one level: make -f flow/flow.mk LEVEL=srp_tile place
# (LANES=4 builds the four-lane configuration in build/lanes4/)

include flow/lanes.mk
LEVEL ?= srp_tile
THREADS ?= 4
BUILD ?= $(BUILD_ROOT)/$(LEVEL)
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the OpenROAD flow scripts, which hold the ASAP7 platform)
endif

# RTL of each level, package first
RTL_COMMON = rtl/common/srp_pkg.sv $(filter-out rtl/common/srp_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_srp_tile = $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
RTL_srp_cond = $(RTL_COMMON) $(sort $(wildcard rtl/cond/*.sv))
RTL_srp_top = $(RTL_COMMON) $(sort $(wildcard rtl/cond/*.sv rtl/tile/*.sv rtl/top/*.sv))
RTL_FILES ?= $(RTL_$(LEVEL))

# The top is placed against the views of its partitions, which every stage of
# the top reads.
PARTITIONS_srp_top = srp_cond srp_tile
PARTITION_VIEWS = $(foreach partition,$(PARTITIONS_$(LEVEL)),$(BUILD_ROOT)/$(partition)/views/$(partition).lef \
  $(foreach corner,slow typical fast,$(BUILD_ROOT)/$(partition)/views/$(partition)_$(corner).lib))

# Layout views for the GDS: the kit's technology and cells, every fakeram,
# and the partitions' abstracts and final GDS
KIT = $(FLOW_HOME)/platforms/asap7
PARTITION_LAYOUTS = $(foreach partition,$(PARTITIONS_$(LEVEL)),$(BUILD_ROOT)/$(partition)/views/$(partition).lef $(BUILD_ROOT)/$(partition)/6_final.gds)
GDS_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(sort $(wildcard $(KIT)/lef/fakeram*.lef)) $(abspath $(filter %.lef,$(PARTITION_LAYOUTS)))
GDS_FILES = $(foreach flavour,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(filter %.gds,$(PARTITION_LAYOUTS))

# The top's clock spine is its own, so the partitions' trees do not depend on it.
CLOCK_FILES = flow/scripts/clock.tcl $(if $(PARTITIONS_$(LEVEL)),flow/scripts/clock_spine.tcl,flow/scripts/clock_tree.tcl)

LEVEL_FILES = flow/levels/$(LEVEL).tcl flow/levels/outline.tcl flow/scripts/kit.tcl
OPENROAD_FILES = $(LEVEL_FILES) flow/scripts/load.tcl $(PARTITION_VIEWS)
SDC_FILES = $(wildcard constraints/$(LEVEL)/*.sdc)

STAMPS = $(BUILD)/stamps
# Named apart from RUN, which names a run for the hand-off and its documents
# and can come down from make signoff RUN=R19
STAGE_ENV = cd $(CURDIR) && LEVEL=$(LEVEL) BUILD=$(BUILD) BUILD_ROOT=$(BUILD_ROOT) THREADS=$(THREADS) \
  RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)"
OPENROAD = openroad -no_init -exit -threads $(THREADS)

.PHONY: synth floorplan pdn place cts route eco finish views partition_views FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
views: $(BUILD)/views/$(LEVEL).lef $(foreach corner,slow typical fast,$(BUILD)/views/$(LEVEL)_$(corner).lib)

# A stage is redone when the checksum of its inputs changes. The stamp is
# rewritten only then, because the checkout is laid anew every session and
# file dates say nothing. The RTL defines of a configuration other than the
# default count too.
define stamp
	@mkdir -p $(STAMPS) $(BUILD)/logs $(BUILD)/reports $(BUILD)/views
	@{ echo "THREADS=$(THREADS) LEVEL=$(LEVEL)$(if $(RTL_DEFINES), RTL_DEFINES=$(RTL_DEFINES))"; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL) $(1): inputs changed"; fi
endef

$(STAMPS)/synth.md5: FORCE
	$(call stamp,synth,$(LEVEL_FILES) flow/scripts/synth.tcl flow/scripts/abc.script $(RTL_FILES))

$(STAMPS)/floorplan.md5: $(BUILD)/1_synth.v partition_views FORCE
	$(call stamp,floorplan,$(OPENROAD_FILES) $(SDC_FILES) flow/scripts/floorplan.tcl flow/scripts/pins.tcl $(BUILD)/1_synth.v)

$(STAMPS)/pdn.md5: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,pdn,$(OPENROAD_FILES) flow/scripts/pdn.tcl $(BUILD)/2_1_floorplan.odb)

$(STAMPS)/place.md5: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,place,$(OPENROAD_FILES) $(SDC_FILES) flow/scripts/place.tcl flow/scripts/port_registers.tcl flow/scripts/scan_stitch.tcl $(BUILD)/2_2_pdn.odb)

$(STAMPS)/cts.md5: $(BUILD)/3_place.odb FORCE
	$(call stamp,cts,$(OPENROAD_FILES) $(SDC_FILES) $(CLOCK_FILES) flow/scripts/cts.tcl $(BUILD)/3_place.odb)

$(STAMPS)/route.md5: $(BUILD)/4_cts.odb FORCE
	$(call stamp,route,$(OPENROAD_FILES) $(SDC_FILES) flow/scripts/clock.tcl flow/scripts/route.tcl $(BUILD)/4_cts.odb)

$(STAMPS)/eco.md5: $(BUILD)/5_route.odb FORCE
	$(call stamp,eco,$(OPENROAD_FILES) $(SDC_FILES) flow/scripts/clock.tcl flow/scripts/eco.tcl flow/scripts/eco_check.tcl flow/scripts/eco_route.tcl flow/scripts/held_route.tcl $(BUILD)/5_route.odb $(BUILD)/5_route.spef)

$(STAMPS)/finish.md5: $(BUILD)/5_eco.odb FORCE
	$(call stamp,finish,$(OPENROAD_FILES) $(SDC_FILES) flow/scripts/clock.tcl flow/scripts/finish.tcl $(BUILD)/5_eco.odb)

$(STAMPS)/gds.md5: $(BUILD)/6_final.odb FORCE
	$(call stamp,gds,flow/scripts/gds.py $(BUILD)/6_final.def $(PARTITION_LAYOUTS))

$(STAMPS)/views.md5: $(BUILD)/6_final.odb FORCE
	$(call stamp,views,$(OPENROAD_FILES) $(SDC_FILES) flow/scripts/views.tcl $(BUILD)/6_final.odb $(BUILD)/6_final.spef)

# Runs one stage into its log and prints its run time.
define run_stage
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	  $(STAGE_ENV) $(2) > $(BUILD)/logs/$(1).log 2>&1; status=$$?; \
	  echo "$(LEVEL): $(1) took $$(( $$(date +%s) - start )) s" | tee $(BUILD)/logs/$(1).time; \
	  if [ $$status -ne 0 ]; then tail -40 $(BUILD)/logs/$(1).log; fi; \
	  exit $$status
endef

$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	$(call run_stage,1_synth,yosys -c flow/scripts/synth.tcl)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_stage,2_1_floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.md5
	$(call run_stage,2_2_pdn,$(OPENROAD) flow/scripts/pdn.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place.md5
	$(call run_stage,3_place,$(OPENROAD) flow/scripts/place.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.md5
	$(call run_stage,4_cts,$(OPENROAD) flow/scripts/cts.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/route.md5
	$(call run_stage,5_route,$(OPENROAD) flow/scripts/route.tcl)

# Timing and electrical repair on the routed database, only where it misses
$(BUILD)/5_eco.odb: $(STAMPS)/eco.md5
	$(call run_stage,5_eco,$(OPENROAD) flow/scripts/eco.tcl)

$(BUILD)/6_final.odb: $(STAMPS)/finish.md5
	$(call run_stage,6_final,$(OPENROAD) flow/scripts/finish.tcl)

# The cells come from the kit's GDS and the partitions' from their own final
# GDS. The fakerams have no layout in the kit and stay empty.
$(BUILD)/6_final.gds: $(STAMPS)/gds.md5
	$(call run_stage,6_gds,klayout -zz -r flow/scripts/gds.py \
	  -rd design=$(LEVEL) -rd def_file=$(BUILD)/6_final.def -rd out_file=$@ \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd allow_empty='fakeram.*' \
	  -rd lef_files="$(GDS_LEFS)" -rd gds_files="$(GDS_FILES)")

# One session a view, so that each timing view keeps its own corner's delays
$(BUILD)/views/$(LEVEL).lef: $(STAMPS)/views.md5
	$(call run_stage,views_lef,VIEW=lef $(OPENROAD) flow/scripts/views.tcl)

$(BUILD)/views/$(LEVEL)_%.lib: $(STAMPS)/views.md5
	$(call run_stage,views_$*,VIEW=lib CORNER=$* $(OPENROAD) flow/scripts/views.tcl)

partition_views: FORCE
	@$(foreach partition,$(PARTITIONS_$(LEVEL)),$(MAKE) --no-print-directory -f flow/flow.mk \
	  LEVEL=$(partition) BUILD=$(BUILD_ROOT)/$(partition) RTL_FILES="$(RTL_$(partition))" views finish &&) true

FORCE:
