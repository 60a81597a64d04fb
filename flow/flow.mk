# Physical stages

OPENROAD ?= openroad

LANE := build/cabac_lane
TOP := build/afyon_cabac
BASE_ECO := build/afyon_cabac_eco
REFIT_ECO := build/afyon_cabac_refit_eco

LANE_SETTINGS := flow/cabac_lane/settings.tcl
TOP_SETTINGS := flow/afyon_cabac/settings.tcl
PLACE_SCRIPTS := flow/place_global.tcl flow/scan_stitch.tcl flow/place_detail.tcl flow/spares.tcl
FINAL_SCRIPTS := flow/finish.tcl flow/merge_gds.py

# The router's command line and version, which every layout stamp holds
PNR_ID := $(PNR) $(PNR_VERSION)

# Stamps over the inputs of each stage besides the previous stage's database
LANE_FLOORPLAN_STAMP := $(call stamp,cabac_lane.floorplan,\
	constraints/cabac_lane.func.sdc $(LANE_SETTINGS) flow/floorplan.tcl flow/cabac_lane/pdn.tcl \
	flow/scan_swap.tcl,$(PNR_ID))
LANE_PLACE_STAMP := $(call stamp,cabac_lane.place,$(LANE_SETTINGS) $(PLACE_SCRIPTS) \
	flow/scan/cabac_lane.chains,$(PNR_ID))
LANE_CTS_STAMP := $(call stamp,cabac_lane.cts,$(LANE_SETTINGS) flow/cts.tcl $(PNR_HOOKS),$(PNR_ID))
LANE_ROUTE_STAMP := $(call stamp,cabac_lane.route,$(LANE_SETTINGS) flow/route.tcl $(PNR_HOOKS),$(PNR_ID))
LANE_VT_STAMP := $(call stamp,cabac_lane.vt,$(LANE_SETTINGS) flow/vt_swap.tcl $(PNR_HOOKS),$(PNR_ID))
LANE_ECO_STAMP := $(call stamp,cabac_lane.eco,$(LANE_SETTINGS) flow/eco.tcl $(PNR_HOOKS),$(PNR_ID))
LANE_FINAL_STAMP := $(call stamp,cabac_lane.final,$(LANE_SETTINGS) $(FINAL_SCRIPTS),$(PNR_ID))
LANE_ABSTRACT_STAMP := $(call stamp,cabac_lane.abstract,$(LANE_SETTINGS) flow/abstract.tcl $(PNR_HOOKS),$(PNR_ID))
TOP_FLOORPLAN_STAMP := $(call stamp,afyon_cabac.floorplan,\
	constraints/afyon_cabac.func.sdc $(TOP_SETTINGS) flow/floorplan.tcl flow/afyon_cabac/pdn.tcl \
	flow/scan_swap.tcl,$(PNR_ID))
TOP_PLACE_STAMP := $(call stamp,afyon_cabac.place,$(TOP_SETTINGS) $(PLACE_SCRIPTS) \
	flow/scan/afyon_cabac.chains,$(PNR_ID))
TOP_CTS_STAMP := $(call stamp,afyon_cabac.cts,$(TOP_SETTINGS) flow/cts.tcl $(PNR_HOOKS),$(PNR_ID))
TOP_ROUTE_STAMP := $(call stamp,afyon_cabac.route,$(TOP_SETTINGS) flow/route.tcl $(PNR_HOOKS),$(PNR_ID))
TOP_VT_STAMP := $(call stamp,afyon_cabac.vt,$(TOP_SETTINGS) flow/vt_swap.tcl $(PNR_HOOKS),$(PNR_ID))
TOP_ECO_STAMP := $(call stamp,afyon_cabac.eco,$(TOP_SETTINGS) flow/eco.tcl $(PNR_HOOKS),$(PNR_ID))
TOP_FINAL_STAMP := $(call stamp,afyon_cabac.final,$(TOP_SETTINGS) $(FINAL_SCRIPTS),$(PNR_ID))
REFIT_ECO_STAMP := $(call stamp,afyon_cabac_refit.eco,$(TOP_SETTINGS) flow/refit_start.tcl $(PNR_HOOKS),$(PNR_ID))
REFIT_FINAL_STAMP := $(call stamp,afyon_cabac_refit.final,$(TOP_SETTINGS) $(FINAL_SCRIPTS),$(PNR_ID))
HANDOFF_SCRIPTS := flow/handoff_sdc.tcl flow/check_handoff_sdc.tcl flow/handoff_figures.tcl
REFIT_VIEWS_STAMP := $(call stamp,afyon_cabac_refit.views,$(TOP_SETTINGS) flow/views.tcl $(HANDOFF_SCRIPTS) \
	constraints/afyon_cabac.func.sdc constraints/afyon_cabac.shift.sdc,$(PNR_ID))
LANE_VIEWS_STAMP := $(call stamp,cabac_lane.views,$(LANE_SETTINGS) flow/views.tcl $(HANDOFF_SCRIPTS) \
	constraints/cabac_lane.func.sdc constraints/cabac_lane.shift.sdc,$(PNR_ID))
TOP_VIEWS_STAMP := $(call stamp,afyon_cabac.views,$(TOP_SETTINGS) flow/views.tcl $(HANDOFF_SCRIPTS) \
	constraints/afyon_cabac.func.sdc constraints/afyon_cabac.shift.sdc,$(PNR_ID))

# Sign-off folders whose parasitics the ECO may read
# They are empty by default, so that the ECO extracts the layout itself and
# a clean checkout builds the same layout. Give sign-off's folders on the
# command line to repeat sign-off's own figures; the ECO reads them only
# where sign-off's copy of the layout equals the routed DEF.
LANE_SIGNOFF_DIRS ?=
TOP_SIGNOFF_DIRS ?=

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

.PHONY: lane-floorplan lane-place lane-cts lane-route lane-vt lane-eco lane-final lane-abstract \
	top-floorplan top-place top-cts top-route top-vt top-eco top-final refit-final \
	place route eco final \
	check-floorplan check-final check-route flat-timing pictures lane-early top-early views

# Prove the latest netlist of each level against the RTL: the final one once
# the level has been routed, else the placed and stitched one
LANE_EQ_NETLIST := $(firstword $(wildcard $(LANE)/final/cabac_lane.v) $(LANE)/place/detail.v)
TOP_EQ_NETLIST := $(firstword $(wildcard $(TOP)/final/afyon_cabac.v) $(TOP)/place/detail.v)

lane-floorplan: $(LANE)/floorplan/scan_swap.odb
lane-place: $(LANE)/place/detail.odb
lane-cts: $(LANE)/cts/cts.odb
lane-route: $(LANE)/route/route.odb
lane-vt: $(LANE)/vt/vt.odb
lane-eco: $(LANE)/eco/eco.odb
lane-final: $(LANE)/final/cabac_lane.gds
lane-abstract: $(LANE)/abstract/cabac_lane.lef
top-floorplan: $(TOP)/floorplan/scan_swap.odb
top-place: $(TOP)/place/detail.odb
top-cts: $(TOP)/cts/cts.odb
top-route: $(TOP)/route/route.odb
top-vt: $(TOP)/vt/vt.odb
top-eco: $(TOP)/eco/eco.odb
top-final: $(TOP)/final/afyon_cabac.gds
place: lane-place top-place
route: lane-route top-route
eco: lane-eco top-eco
final: lane-final top-final refit-final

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

# Lane clock tree and post-tree repair
$(LANE)/cts/cts.odb: $(LANE_CTS_STAMP) $(LANE)/place/detail.odb
	$(call run_step,cabac_lane,flow/cts.tcl,$(LANE)/logs/cts.log)

# Lane routing and fill
$(LANE)/route/route.odb: $(LANE_ROUTE_STAMP) $(LANE)/cts/cts.odb
	$(call run_step,cabac_lane,flow/route.tcl,$(LANE)/logs/route.log)

# Lane threshold swap on the routed layout
$(LANE)/vt/vt.odb: $(LANE_VT_STAMP) $(LANE)/route/route.odb
	$(call run_step,cabac_lane,flow/vt_swap.tcl,$(LANE)/logs/vt_swap.log)

# Lane hold ECO after the swap
$(LANE)/eco/eco.odb: $(LANE_ECO_STAMP) $(LANE)/vt/vt.odb
	$(call run_step,cabac_lane,flow/eco.tcl,$(LANE)/logs/eco.log,SIGNOFF_DIRS='$(LANE_SIGNOFF_DIRS)')

# Lane database, DEF, netlist and GDS
$(LANE)/final/cabac_lane.gds: $(LANE_FINAL_STAMP) $(LANE)/eco/eco.odb
	$(call run_step,cabac_lane,flow/finish.tcl,$(LANE)/logs/finish.log)

# Lane abstract and one timing view per corner, each in a session of its own,
# from the routed lane
$(LANE)/abstract/cabac_lane.lef: $(LANE_ABSTRACT_STAMP) $(LANE)/final/cabac_lane.gds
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

# Top clock tree, balanced against the lanes' insertion delay
$(TOP)/cts/cts.odb: $(TOP_CTS_STAMP) $(TOP)/place/detail.odb
	$(call run_step,afyon_cabac,flow/cts.tcl,$(TOP)/logs/cts.log)

# Top routing and fill
$(TOP)/route/route.odb: $(TOP_ROUTE_STAMP) $(TOP)/cts/cts.odb
	$(call run_step,afyon_cabac,flow/route.tcl,$(TOP)/logs/route.log)

# Top threshold swap on the routed layout
$(TOP)/vt/vt.odb: $(TOP_VT_STAMP) $(TOP)/route/route.odb
	$(call run_step,afyon_cabac,flow/vt_swap.tcl,$(TOP)/logs/vt_swap.log)

# Top hold ECO after the swap
$(TOP)/eco/eco.odb: $(TOP_ECO_STAMP) $(TOP)/vt/vt.odb
	$(call run_step,afyon_cabac,flow/eco.tcl,$(TOP)/logs/eco.log,SIGNOFF_DIRS='$(TOP_SIGNOFF_DIRS)')

# Top database, DEF, netlist and GDS, with the lane's GDS merged in
$(TOP)/final/afyon_cabac.gds: $(TOP_FINAL_STAMP) $(TOP)/eco/eco.odb $(LANE)/final/cabac_lane.gds
	$(call run_step,afyon_cabac,flow/finish.tcl,$(TOP)/logs/finish.log)

# Refit revision of the top: an ECO on the base's routed layout that cuts the
# strip off the die, moves the south pins up with the edge and routes their
# nets again, in a build folder of its own
REFIT := build/afyon_cabac_refit
REFIT_ENV := BUILD_DIR=$(REFIT) REVISION=refit

$(REFIT)/eco/eco.odb: $(REFIT_ECO_STAMP) $(TOP)/eco/eco.odb
	$(call run_step,afyon_cabac,flow/refit_start.tcl,$(REFIT)/logs/refit_start.log,$(REFIT_ENV))

$(REFIT)/final/afyon_cabac.gds: $(REFIT_FINAL_STAMP) $(REFIT)/eco/eco.odb $(LANE)/final/cabac_lane.gds
	$(call run_step,afyon_cabac,flow/finish.tcl,$(REFIT)/logs/finish.log,$(REFIT_ENV))

$(REFIT)/final/afyon_cabac.odb $(REFIT)/final/afyon_cabac.def $(REFIT)/final/afyon_cabac.v: $(REFIT)/final/afyon_cabac.gds ;

refit-final: $(REFIT)/final/afyon_cabac.gds

# Hand-off views of each level: routed database, GDS, netlist, abstract,
# constraints, and parasitics and a timing model per corner, each corner in a
# session of its own
VIEWS := build/views

define write_views
	@mkdir -p $(VIEWS)/$(1)
	$(call run_step,$(1),flow/views.tcl,build/$(1)/logs/views_SS.log,CORNER=SS VIEWS_DIR=$(VIEWS)/$(1))
	$(call run_step,$(1),flow/views.tcl,build/$(1)/logs/views_FF.log,CORNER=FF VIEWS_DIR=$(VIEWS)/$(1))
	$(call run_step,$(1),flow/views.tcl,build/$(1)/logs/views_TT.log,CORNER=TT VIEWS_DIR=$(VIEWS)/$(1))
	cp build/$(1)/final/$(1).gds build/$(1)/final/$(1).v build/$(1)/final/$(1).def build/$(1)/final/$(1).odb $(VIEWS)/$(1)/
	rm -f $(VIEWS)/$(1)/*.views.sdc
	$(call write_handoff_sdcs,$(1),build/$(1),,$(VIEWS)/$(1))
endef

# Hand-off constraints of one level for every mode and corner
# Each is written with the port budgets as numbers in one session, and read
# back and compared in another that has none of the project's procedures.
define write_handoff_sdcs
	@for mode in func shift; do for corner in SS FF TT; do \
	    for step in handoff_sdc check_handoff_sdc; do \
	        log=$(2)/logs/$${step}_$${mode}_$${corner}.log; \
	        if ! LEVEL=$(1) BUILD_DIR=$(2) $(3) MODE=$$mode CORNER=$$corner VIEWS_DIR=$(4) \
	                $(PNR) flow/$$step.tcl > $$log 2>&1; then \
	            tail -n 20 $$log; echo "$(1): $$step $$mode $$corner failed, see $$log"; exit 1; \
	        fi; \
	    done; \
	    grep -h '^slacks:\|^PASS' $$log; \
	done; done
endef

$(VIEWS)/cabac_lane/cabac_lane.lef: $(LANE_VIEWS_STAMP) $(LANE)/final/cabac_lane.gds
	$(call write_views,cabac_lane)

$(VIEWS)/afyon_cabac/afyon_cabac.lef: $(TOP_VIEWS_STAMP) $(TOP)/final/afyon_cabac.gds
	$(call write_views,afyon_cabac)

$(VIEWS)/afyon_cabac_refit/afyon_cabac.lef: $(REFIT_VIEWS_STAMP) $(REFIT)/final/afyon_cabac.gds
	@mkdir -p $(VIEWS)/afyon_cabac_refit
	$(call run_step,afyon_cabac,flow/views.tcl,$(REFIT)/logs/views_SS.log,$(REFIT_ENV) CORNER=SS VIEWS_DIR=$(VIEWS)/afyon_cabac_refit)
	$(call run_step,afyon_cabac,flow/views.tcl,$(REFIT)/logs/views_FF.log,$(REFIT_ENV) CORNER=FF VIEWS_DIR=$(VIEWS)/afyon_cabac_refit)
	$(call run_step,afyon_cabac,flow/views.tcl,$(REFIT)/logs/views_TT.log,$(REFIT_ENV) CORNER=TT VIEWS_DIR=$(VIEWS)/afyon_cabac_refit)
	cp $(REFIT)/final/afyon_cabac.gds $(REFIT)/final/afyon_cabac.v $(REFIT)/final/afyon_cabac.def \
	    $(REFIT)/final/afyon_cabac.odb $(VIEWS)/afyon_cabac_refit/
	rm -f $(VIEWS)/afyon_cabac_refit/*.views.sdc
	$(call write_handoff_sdcs,afyon_cabac,$(REFIT),REVISION=refit,$(VIEWS)/afyon_cabac_refit)
	python3 flow/compare_pins.py --base $(TOP)/final/afyon_cabac.def --refit $(REFIT)/final/afyon_cabac.def \
	    --report $(VIEWS)/afyon_cabac_refit/pin_comparison.rpt

# Views of the ECO revisions, as of the revisions, and the pin comparison of
# the refit's ECO against the base's
# (build folder, revision, views folder, base DEF for the pin comparison)
define write_eco_views
	@mkdir -p $(3)
	$(call run_step,afyon_cabac,flow/views.tcl,$(1)/logs/views_SS.log,BUILD_DIR=$(1) REVISION=$(2) CORNER=SS VIEWS_DIR=$(3))
	$(call run_step,afyon_cabac,flow/views.tcl,$(1)/logs/views_FF.log,BUILD_DIR=$(1) REVISION=$(2) CORNER=FF VIEWS_DIR=$(3))
	$(call run_step,afyon_cabac,flow/views.tcl,$(1)/logs/views_TT.log,BUILD_DIR=$(1) REVISION=$(2) CORNER=TT VIEWS_DIR=$(3))
	cp $(1)/final/afyon_cabac.gds $(1)/final/afyon_cabac.v $(1)/final/afyon_cabac.def $(1)/final/afyon_cabac.odb $(3)/
	rm -f $(3)/*.views.sdc
	$(call write_handoff_sdcs,afyon_cabac,$(1),REVISION=$(2),$(3))
endef

ECO_VIEWS_STAMP := $(call stamp,afyon_cabac_eco.views,$(TOP_SETTINGS) flow/views.tcl $(HANDOFF_SCRIPTS) \
	constraints/afyon_cabac.func.sdc constraints/afyon_cabac.shift.sdc,$(PNR_ID))

$(VIEWS)/afyon_cabac_eco/afyon_cabac.lef: $(ECO_VIEWS_STAMP) $(BASE_ECO)/final/afyon_cabac.gds
	$(call write_eco_views,$(BASE_ECO),base,$(VIEWS)/afyon_cabac_eco)

$(VIEWS)/afyon_cabac_refit_eco/afyon_cabac.lef: $(ECO_VIEWS_STAMP) $(REFIT_ECO)/final/afyon_cabac.gds \
		$(BASE_ECO)/final/afyon_cabac.gds
	$(call write_eco_views,$(REFIT_ECO),refit,$(VIEWS)/afyon_cabac_refit_eco)
	python3 flow/compare_pins.py --base $(BASE_ECO)/final/afyon_cabac.def --refit $(REFIT_ECO)/final/afyon_cabac.def \
	    --report $(VIEWS)/afyon_cabac_refit_eco/pin_comparison.rpt

views: $(VIEWS)/cabac_lane/cabac_lane.lef $(VIEWS)/afyon_cabac/afyon_cabac.lef \
	$(VIEWS)/afyon_cabac_refit/afyon_cabac.lef

# Views of ECO revisions, when a late change is made as an ECO
eco-views: $(VIEWS)/afyon_cabac_eco/afyon_cabac.lef $(VIEWS)/afyon_cabac_refit_eco/afyon_cabac.lef

# Hold both placed levels to the floorplan and scan targets
check-floorplan: $(LANE)/place/detail.odb $(TOP)/place/detail.odb
	LEVEL=cabac_lane $(PNR) flow/check_floorplan.tcl
	LEVEL=afyon_cabac $(PNR) flow/check_floorplan.tcl

# Flat timing of the top with every lane's netlist and parasitics, at both
# corners and in both modes
# The router runs on 4 threads here whatever THREADS says, and a run that
# takes over 10 minutes fails.
FLAT_PNR := $(subst -threads $(THREADS),-threads 4,$(PNR))
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

flat-timing: $(VIEWS)/cabac_lane/cabac_lane.lef $(VIEWS)/afyon_cabac/afyon_cabac.lef \
		$(VIEWS)/afyon_cabac_refit/afyon_cabac.lef
	@mkdir -p build/flat build/flat_refit
	@status=0; \
	for build in afyon_cabac afyon_cabac_refit; do \
		dir=build/flat$${build#afyon_cabac}; \
		revision=$$(case $$build in *refit*) echo refit ;; *) echo base ;; esac); \
		for run in $(FLAT_RUNS); do \
			echo "flat: $$build $$run"; \
			if REVISION=$$revision TOP_BUILD=$$build FLAT_DIR=$$dir MODE=$${run%_*} CORNER=$${run#*_} \
					timeout 600 $(FLAT_PNR) flow/flat_timing.tcl > $$dir/$$run.log 2>&1; then \
				grep ' listed' $$dir/$$run.rpt 2>/dev/null || true; \
				echo "flat: $$build $$run passed"; \
			else \
				grep ' fail' $$dir/$$run.rpt 2>/dev/null || tail -n 20 $$dir/$$run.log; \
				echo "flat: $$build $$run failed, see $$dir/$$run.log"; \
				status=1; \
			fi; \
		done; \
	done; \
	exit $$status

# Gate each routed level on its constraints, timing, macros, supplies,
# wires and router DRC, and run both levels before failing
check-route: $(LANE)/final/cabac_lane.odb $(TOP)/final/afyon_cabac.odb $(REFIT)/final/afyon_cabac.odb
	@failed=0; \
	for build in cabac_lane afyon_cabac afyon_cabac_refit; do \
		level=$$(case $$build in cabac_lane) echo cabac_lane ;; *) echo afyon_cabac ;; esac); \
		revision=$$(case $$build in *refit*) echo refit ;; *) echo base ;; esac); \
		eco_start=$$(case $$build in *_eco) echo "ECO_START=build/$${build%_eco}/final/afyon_cabac.odb" ;; esac); \
		echo "check-route: $$build"; \
		start=$$(date +%s); \
		if env LEVEL=$$level REVISION=$$revision BUILD_DIR=build/$$build $$eco_start timeout 1800 $(PNR) flow/check_route.tcl; then \
			echo "check-route: $$build passed in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "check-route: $$build failed"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# Hold both routed levels to the same targets, and count their Vt mix
check-final: $(LANE)/final/cabac_lane.gds $(TOP)/final/afyon_cabac.gds $(REFIT)/final/afyon_cabac.gds
	LEVEL=cabac_lane DEF=$(LANE)/final/cabac_lane.def $(PNR) flow/check_floorplan.tcl
	LEVEL=afyon_cabac DEF=$(TOP)/final/afyon_cabac.def $(PNR) flow/check_floorplan.tcl
	LEVEL=afyon_cabac REVISION=refit DEF=$(REFIT)/final/afyon_cabac.def $(PNR) flow/check_floorplan.tcl
	python3 flow/check_vt.py --lane $(LANE)/final/cabac_lane.v --top $(TOP)/final/afyon_cabac.v
	python3 flow/check_vt.py --lane $(LANE)/final/cabac_lane.v --top $(REFIT)/final/afyon_cabac.v
	python3 flow/compare_pins.py --base $(TOP)/final/afyon_cabac.def --refit $(REFIT)/final/afyon_cabac.def

# Pictures of both placed levels
pictures: $(LANE)/place/detail.odb $(TOP)/place/detail.odb
	LEVEL=cabac_lane QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/render.tcl
	LEVEL=afyon_cabac QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/render.tcl

# Early sign-off of each placed level: constraints and taps
lane-early: $(LANE)/place/detail.odb
	signoff run signoff/cabac_lane.toml --early $(LANE)/place/detail.def

top-early: $(TOP)/place/detail.odb
	signoff run signoff/afyon_cabac.toml --early $(TOP)/place/detail.def

# The netlists and databases come with the stage that writes them
$(LANE)/place/detail.v: $(LANE)/place/detail.odb ;
$(TOP)/place/detail.v: $(TOP)/place/detail.odb ;
$(LANE)/final/cabac_lane.odb $(LANE)/final/cabac_lane.def $(LANE)/final/cabac_lane.v: $(LANE)/final/cabac_lane.gds ;
$(TOP)/final/afyon_cabac.odb $(TOP)/final/afyon_cabac.def $(TOP)/final/afyon_cabac.v: $(TOP)/final/afyon_cabac.gds ;

# Metal-only ECO of both revisions
# The patch is written from each revision's own final netlist onto its spare
# cells, the touched nets are routed again on M2 to M4, and the result goes
# through the same final step as the revisions, each in a build folder of
# its own. Release 1.2 made its read-clear change this way, and the stage is
# kept for the next late change, whose patch generator takes the place of
# flow/eco_patch.py. No other target runs it.
ECO_STAGE_STAMP := $(call stamp,afyon_cabac_eco.stage,$(TOP_SETTINGS) flow/eco_spares.tcl flow/eco_patch.py \
	$(PNR_HOOKS),$(PNR_ID))
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(BASE_ECO)/eco/eco.odb: $(ECO_STAGE_STAMP) $(TOP)/final/afyon_cabac.gds
	@mkdir -p $(@D) $(BASE_ECO)/logs
	python3 flow/eco_patch.py --netlist $(TOP)/final/afyon_cabac.v --def $(TOP)/final/afyon_cabac.def --lib-dir $(ECO_LIB_DIR) --out $(@D)/patch.txt
	$(call run_step,afyon_cabac,flow/eco_spares.tcl,$(BASE_ECO)/logs/eco_spares.log,BUILD_DIR=$(BASE_ECO) ECO_START=$(TOP)/final/afyon_cabac.odb ECO_PATCH=$(@D)/patch.txt)
	python3 flow/eco_layers.py --start $(TOP)/final/afyon_cabac.def --final $(@D)/eco.def | tee $(@D)/layers.rpt

$(BASE_ECO)/final/afyon_cabac.gds: $(TOP_FINAL_STAMP) $(BASE_ECO)/eco/eco.odb $(LANE)/final/cabac_lane.gds
	$(call run_step,afyon_cabac,flow/finish.tcl,$(BASE_ECO)/logs/finish.log,BUILD_DIR=$(BASE_ECO))

$(REFIT_ECO)/eco/eco.odb: $(ECO_STAGE_STAMP) $(REFIT)/final/afyon_cabac.gds
	@mkdir -p $(@D) $(REFIT_ECO)/logs
	python3 flow/eco_patch.py --netlist $(REFIT)/final/afyon_cabac.v --def $(REFIT)/final/afyon_cabac.def --lib-dir $(ECO_LIB_DIR) --out $(@D)/patch.txt
	$(call run_step,afyon_cabac,flow/eco_spares.tcl,$(REFIT_ECO)/logs/eco_spares.log,BUILD_DIR=$(REFIT_ECO) REVISION=refit ECO_START=$(REFIT)/final/afyon_cabac.odb ECO_PATCH=$(@D)/patch.txt)
	python3 flow/eco_layers.py --start $(REFIT)/final/afyon_cabac.def --final $(@D)/eco.def | tee $(@D)/layers.rpt

$(REFIT_ECO)/final/afyon_cabac.gds: $(REFIT_FINAL_STAMP) $(REFIT_ECO)/eco/eco.odb $(LANE)/final/cabac_lane.gds
	$(call run_step,afyon_cabac,flow/finish.tcl,$(REFIT_ECO)/logs/finish.log,BUILD_DIR=$(REFIT_ECO) REVISION=refit)

$(BASE_ECO)/final/afyon_cabac.odb $(BASE_ECO)/final/afyon_cabac.def $(BASE_ECO)/final/afyon_cabac.v: \
	$(BASE_ECO)/final/afyon_cabac.gds ;
$(REFIT_ECO)/final/afyon_cabac.odb $(REFIT_ECO)/final/afyon_cabac.def $(REFIT_ECO)/final/afyon_cabac.v: \
	$(REFIT_ECO)/final/afyon_cabac.gds ;

.PHONY: eco-base eco-refit eco-final eco-views
eco-base: $(BASE_ECO)/final/afyon_cabac.gds
eco-refit: $(REFIT_ECO)/final/afyon_cabac.gds
eco-final: eco-base eco-refit

# Pictures of both routed levels with their spare cells marked
# The renderer runs in a Python that has the layout viewer's module.
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SPARE_PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x128.lef)

.PHONY: spare-pictures
spare-pictures: $(LANE)/final/cabac_lane.gds $(TOP)/final/afyon_cabac.gds
	$(LAYOUT_PYTHON) flow/render_spares.py --gds $(LANE)/final/cabac_lane.gds --def $(LANE)/final/cabac_lane.def \
	    --lef $(SPARE_PICTURE_LEFS) --out $(LANE)/final/cabac_lane_spares.png --width 800
	$(LAYOUT_PYTHON) flow/render_spares.py --gds $(TOP)/final/afyon_cabac.gds --def $(TOP)/final/afyon_cabac.def \
	    --lef $(SPARE_PICTURE_LEFS) $(LANE)/abstract/cabac_lane.lef --out $(TOP)/final/afyon_cabac_spares.png \
	    --width 1600 --grow 2.0
