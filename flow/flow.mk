# Physical stages

OPENROAD ?= openroad

LANE := build/cabac_lane
TOP := build/afyon_cabac

LANE_SETTINGS := flow/cabac_lane/settings.tcl
TOP_SETTINGS := flow/afyon_cabac/settings.tcl
PLACE_SCRIPTS := flow/place_global.tcl flow/scan_stitch.tcl flow/place_detail.tcl

# Stamps over the inputs of each stage besides the previous stage's database
LANE_FLOORPLAN_STAMP := $(call stamp,cabac_lane.floorplan,$(LANE)/synth/cabac_lane.v \
	constraints/cabac_lane.func.sdc $(LANE_SETTINGS) flow/floorplan.tcl flow/cabac_lane/pdn.tcl \
	flow/scan_swap.tcl tools/tools.mk,$(PNR))
LANE_PLACE_STAMP := $(call stamp,cabac_lane.place,$(LANE_SETTINGS) $(PLACE_SCRIPTS),$(PNR))
LANE_ABSTRACT_STAMP := $(call stamp,cabac_lane.abstract,$(LANE_SETTINGS) flow/abstract.tcl,$(PNR))
TOP_FLOORPLAN_STAMP := $(call stamp,afyon_cabac.floorplan,$(TOP)/synth/afyon_cabac.v \
	constraints/afyon_cabac.func.sdc $(TOP_SETTINGS) flow/floorplan.tcl flow/afyon_cabac/pdn.tcl \
	flow/scan_swap.tcl tools/tools.mk,$(PNR))
TOP_PLACE_STAMP := $(call stamp,afyon_cabac.place,$(TOP_SETTINGS) $(PLACE_SCRIPTS),$(PNR))

# Run one step of the router in its own session, with a log and its runtime
# (level, script, log, environment)
define run_step
	@mkdir -p $(dir $(3))
	@echo "$(1): $(2) $(4)"
	@start=$$(date +%s); \
	if LEVEL=$(1) BUILD_DIR=build/$(1) $(4) $(PNR) $(2) > $(3) 2>&1; then \
		echo "$(1): $(notdir $(2)) done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -n 30 $(3); echo "$(1): $(notdir $(2)) failed, see $(3)"; exit 1; \
	fi
endef

.PHONY: lane-floorplan lane-place lane-abstract top-floorplan top-place place \
	check-floorplan pictures lane-early top-early

# Prove the placed and stitched netlists against the RTL
LANE_EQ_NETLIST := $(LANE)/place/detail.v
TOP_EQ_NETLIST := $(TOP)/place/detail.v

lane-floorplan: $(LANE)/floorplan/scan_swap.odb
lane-place: $(LANE)/place/detail.odb
lane-abstract: $(LANE)/abstract/cabac_lane.lef
top-floorplan: $(TOP)/floorplan/scan_swap.odb
top-place: $(TOP)/place/detail.odb
place: lane-place top-place

# Lane floorplan, power grid and scan swap
$(LANE)/floorplan/scan_swap.odb: $(LANE_FLOORPLAN_STAMP) $(LANE)/synth/cabac_lane.v
	$(call run_step,cabac_lane,flow/floorplan.tcl,$(LANE)/logs/floorplan.log)
	$(call run_step,cabac_lane,flow/cabac_lane/pdn.tcl,$(LANE)/logs/pdn.log)
	$(call run_step,cabac_lane,flow/scan_swap.tcl,$(LANE)/logs/scan_swap.log)

# Lane placement and scan stitching
$(LANE)/place/detail.odb: $(LANE_PLACE_STAMP) $(LANE)/floorplan/scan_swap.odb
	$(call run_step,cabac_lane,flow/place_global.tcl,$(LANE)/logs/place_global.log)
	$(call run_step,cabac_lane,flow/scan_stitch.tcl,$(LANE)/logs/scan_stitch.log)
	$(call run_step,cabac_lane,flow/place_detail.tcl,$(LANE)/logs/place_detail.log)

# Lane abstract and one timing view per corner, each in a session of its own
$(LANE)/abstract/cabac_lane.lef: $(LANE_ABSTRACT_STAMP) $(LANE)/place/detail.odb
	$(call run_step,cabac_lane,flow/abstract.tcl,$(LANE)/logs/abstract_SS.log,CORNER=SS)
	$(call run_step,cabac_lane,flow/abstract.tcl,$(LANE)/logs/abstract_FF.log,CORNER=FF)
	$(call run_step,cabac_lane,flow/abstract.tcl,$(LANE)/logs/abstract_TT.log,CORNER=TT)

# Top floorplan on the lane abstract
$(TOP)/floorplan/scan_swap.odb: $(TOP_FLOORPLAN_STAMP) $(TOP)/synth/afyon_cabac.v \
		$(LANE)/abstract/cabac_lane.lef
	$(call run_step,afyon_cabac,flow/floorplan.tcl,$(TOP)/logs/floorplan.log)
	$(call run_step,afyon_cabac,flow/afyon_cabac/pdn.tcl,$(TOP)/logs/pdn.log)
	$(call run_step,afyon_cabac,flow/scan_swap.tcl,$(TOP)/logs/scan_swap.log)

# Top placement and scan stitching
$(TOP)/place/detail.odb: $(TOP_PLACE_STAMP) $(TOP)/floorplan/scan_swap.odb
	$(call run_step,afyon_cabac,flow/place_global.tcl,$(TOP)/logs/place_global.log)
	$(call run_step,afyon_cabac,flow/scan_stitch.tcl,$(TOP)/logs/scan_stitch.log)
	$(call run_step,afyon_cabac,flow/place_detail.tcl,$(TOP)/logs/place_detail.log)

# Hold both placed levels to the floorplan and scan targets
check-floorplan: $(LANE)/place/detail.odb $(TOP)/place/detail.odb
	LEVEL=cabac_lane $(OPENROAD) -exit -no_init flow/check_floorplan.tcl
	LEVEL=afyon_cabac $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# Pictures of both placed levels
pictures: $(LANE)/place/detail.odb $(TOP)/place/detail.odb
	LEVEL=cabac_lane QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/render.tcl
	LEVEL=afyon_cabac QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/render.tcl

# Early sign-off of each placed level: constraints and taps
lane-early: $(LANE)/place/detail.odb
	signoff run signoff/cabac_lane.toml --early $(LANE)/place/detail.def

top-early: $(TOP)/place/detail.odb
	signoff run signoff/afyon_cabac.toml --early $(TOP)/place/detail.def

# The placed netlist comes with the placed database
$(LANE)/place/detail.v: $(LANE)/place/detail.odb ;
$(TOP)/place/detail.v: $(TOP)/place/detail.odb ;
