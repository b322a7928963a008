# ----------------------------------------------------------------------------
# Makefile
# Build, check and hand-off targets for orchid_pcl
# ----------------------------------------------------------------------------

SHELL := /bin/bash

# ----------------------------------------------------------------------------
# Flow through placement
# ----------------------------------------------------------------------------

NUM_CORES  ?= 8
FLOW_BUILD ?= build/flow
PYTHON_EXE ?= python3

ORFS_WORK    := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/asap7/orchid_pcl/base/1_2_yosys.v
OPENROAD     := FLOW_BUILD=$(FLOW_BUILD) PYTHON_EXE=$(PYTHON_EXE) openroad -no_init -threads $(NUM_CORES) -exit

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_FILES   = $(sort $(wildcard rtl/*.sv))
FLOW_COMMON = flow/kit.tcl flow/settings.tcl
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# A stage runs again only when the content of its inputs changes. Its stamp
# holds the md5 of the inputs and of the settings given as the fourth
# argument. $(call stage,name,inputs,output,settings,command)
define stage
	@mkdir -p $(FLOW_BUILD)/stamps $(FLOW_BUILD)/logs
	@hash=$$( { md5sum $(2); echo '$(4)'; } | md5sum | cut -c1-32 ); \
	if [ -f $(3) ] && [ "$$(cat $(FLOW_BUILD)/stamps/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running, log in $(FLOW_BUILD)/logs/$(1).log"; \
	  rm -f $(FLOW_BUILD)/stamps/$(1); \
	  if ( $(5) ) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	    echo $$hash > $(FLOW_BUILD)/stamps/$(1); \
	  else \
	    tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "$(1): failed"; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth outline floorplan place place-check check-floorplan-selftest

synth:
	$(call stage,synth,$(RTL_FILES) flow/config.mk flow/synth.tcl flow/collar_map.v,$(FLOW_BUILD)/1_synth.v,$(SYNTH_DONT_USE), \
	  rm -rf $(ORFS_WORK) && \
	  $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(ORFS_NETLIST) && \
	  cp $(ORFS_NETLIST) $(FLOW_BUILD)/1_synth.v)

# The outline is fixed from the first synthesis and kept in flow/outline.tcl,
# so this target is run by hand when the outline is set again.
outline: synth
	$(OPENROAD) flow/size_outline.tcl

floorplan: synth
	$(call stage,floorplan_init,$(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/outline.tcl $(FLOW_COMMON), \
	  $(FLOW_BUILD)/2_1_floorplan.odb,,$(OPENROAD) flow/floorplan.tcl)
	$(call stage,floorplan_macros,$(FLOW_BUILD)/2_1_floorplan.odb flow/macros.tcl $(FLOW_COMMON), \
	  $(FLOW_BUILD)/2_2_macros.odb,,$(OPENROAD) flow/macros.tcl)
	$(call stage,floorplan_pins,$(FLOW_BUILD)/2_2_macros.odb flow/pins.tcl $(FLOW_COMMON), \
	  $(FLOW_BUILD)/2_3_pins.odb,,$(OPENROAD) flow/pins.tcl)
	$(call stage,floorplan_tapcell,$(FLOW_BUILD)/2_3_pins.odb flow/tapcell.tcl $(FLOW_COMMON), \
	  $(FLOW_BUILD)/2_4_tapcell.odb,,$(OPENROAD) flow/tapcell.tcl)
	$(call stage,floorplan_pdn,$(FLOW_BUILD)/2_4_tapcell.odb flow/pdn.tcl $(FLOW_COMMON), \
	  $(FLOW_BUILD)/2_floorplan.odb,,$(OPENROAD) flow/pdn.tcl)

place: floorplan
	$(call stage,place,$(FLOW_BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(CONSTRAINTS), \
	  $(FLOW_BUILD)/3_place.odb,$(NUM_CORES),$(OPENROAD) flow/place.tcl)

# Constraints are checked in every mode. Timing, legality, supply and the
# picture come from the functional mode.
place-check: place
	$(call stage,place_check,$(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/2_floorplan.odb flow/report_place.tcl \
	  flow/picture.py flow/check_floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS), \
	  $(FLOW_BUILD)/reports/place.png,, \
	  for mode in func mbist shift; do MODE=$$mode $(OPENROAD) flow/report_place.tcl || exit 1; done && \
	  $(OPENROAD) flow/check_floorplan.tcl)
	@cat $(FLOW_BUILD)/reports/place_timing_func.txt
	@grep -h "^PASS\|^FAIL\|^check_floorplan" $(FLOW_BUILD)/logs/place_check.log

# The check must fail on a placed database with one macro rotated and on
# settings with a wrong utilization.
check-floorplan-selftest: place
	@mkdir -p $(FLOW_BUILD)/selftest
	@printf '%s\n' 'read_db $(FLOW_BUILD)/3_place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] isBlock]} {' \
	  '    $$inst setPlacementStatus PLACED' '    $$inst setOrient R180' '    $$inst setPlacementStatus FIRM' \
	  '    break' '  }' \
	  '}' 'write_db $(FLOW_BUILD)/selftest/rotated.odb' > $(FLOW_BUILD)/selftest/rotate.tcl
	@openroad -no_init -exit $(FLOW_BUILD)/selftest/rotate.tcl > $(FLOW_BUILD)/selftest/rotate.log 2>&1
	@sed 's/^set utilization .*/set utilization    0.60/' flow/settings.tcl > $(FLOW_BUILD)/selftest/settings.tcl
	@if PLACED_DB=$(FLOW_BUILD)/selftest/rotated.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > $(FLOW_BUILD)/selftest/rotated.log 2>&1; then \
	  echo "selftest: rotated macro passed the check"; exit 1; fi
	@grep "^FAIL macro:orientation" $(FLOW_BUILD)/selftest/rotated.log
	@if SETTINGS=$(FLOW_BUILD)/selftest/settings.tcl $(OPENROAD) flow/check_floorplan.tcl \
	    > $(FLOW_BUILD)/selftest/settings.log 2>&1; then \
	  echo "selftest: wrong utilization passed the check"; exit 1; fi
	@grep "^FAIL settings:utilization" $(FLOW_BUILD)/selftest/settings.log
	@echo "selftest: both bad inputs failed the check"

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off
# ----------------------------------------------------------------------------

FINAL_BUILD ?= build/final
SIGNOFF_OUT ?= build/signoff

# Make targets of the project's own checks, run after the sign-off command.
OWN_CHECKS ?=

REPORT_MODES   := func mbist shift
REPORT_CORNERS := SS FF
STAGE_COMMON    = $(FLOW_COMMON) flow/stage.tcl flow/cts.sdc flow/repair.sdc $(CONSTRAINTS)

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
MACRO_LEFS    = $(foreach m,fakeram7_256x32 fakeram_256x64 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(m).lef)
KIT_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
KIT_GDS       = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# GDS and layout picture of a final folder. $(call stream_gds,folder)
define stream_gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(1)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(1) && \
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=orchid_pcl -rd in_def=$(1)/6_final.def \
  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(1)/6_final.gds \
  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
$(PYTHON_EXE) flow/layout_picture.py $(1)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp \
  $(1)/6_final.png $(1)/6_final.def $(MACRO_LEFS)
endef

# One session for each mode and corner. $(call timing_reports,db,spef)
define timing_reports
for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
  DB=$(1) MODE=$$mode CORNER=$$corner $(if $(2),SPEF=$(2)) $(OPENROAD) flow/report_timing.tcl || exit 1; \
done; done
endef

.PHONY: cts cts-report route final final-report signoff

# Repair runs one corner to a session: setup and hold at SS, then hold at FF.
cts: place
	$(call stage,cts,$(FLOW_BUILD)/3_place.odb flow/cts.tcl $(STAGE_COMMON), \
	  $(FLOW_BUILD)/4_1_cts.odb,$(NUM_CORES),$(OPENROAD) flow/cts.tcl)
	$(call stage,cts_hold,$(FLOW_BUILD)/4_1_cts.odb flow/hold.tcl $(STAGE_COMMON), \
	  $(FLOW_BUILD)/4_cts.odb,$(NUM_CORES),STAGE=cts INPUT=4_1_cts.odb OUTPUT=4_cts.odb $(OPENROAD) flow/hold.tcl)

cts-report: cts
	$(call stage,cts_report,$(FLOW_BUILD)/4_cts.odb flow/report_timing.tcl $(STAGE_COMMON), \
	  $(FLOW_BUILD)/reports/4_cts_func_SS_timing.txt,, \
	  $(call timing_reports,$(FLOW_BUILD)/4_cts.odb))

route: cts
	$(call stage,grt,$(FLOW_BUILD)/4_cts.odb flow/grt.tcl $(STAGE_COMMON), \
	  $(FLOW_BUILD)/5_1_grt_slow.odb,$(NUM_CORES),$(OPENROAD) flow/grt.tcl)
	$(call stage,grt_hold,$(FLOW_BUILD)/5_1_grt_slow.odb flow/hold.tcl $(STAGE_COMMON), \
	  $(FLOW_BUILD)/5_1_grt.odb,$(NUM_CORES),STAGE=grt INPUT=5_1_grt_slow.odb OUTPUT=5_1_grt.odb $(OPENROAD) flow/hold.tcl)
	$(call stage,route,$(FLOW_BUILD)/5_1_grt.odb flow/route.tcl $(STAGE_COMMON), \
	  $(FLOW_BUILD)/5_2_route.odb,$(NUM_CORES),$(OPENROAD) flow/route.tcl)
	$(call stage,eco,$(FLOW_BUILD)/5_2_route.odb flow/eco_lib.tcl flow/eco_fast.tcl flow/eco.tcl flow/eco_swaps.tcl \
	  flow/eco_apply.tcl $(STAGE_COMMON),$(FLOW_BUILD)/5_3_eco.odb,, \
	  rm -f $(FLOW_BUILD)/eco_swaps.txt $(FLOW_BUILD)/eco_setup_*.txt && \
	  for mode in func mbist shift; do MODE=$$mode $(OPENROAD) flow/eco_fast.tcl || exit 1; done && \
	  for mode in func mbist shift; do MODE=$$mode $(OPENROAD) flow/eco.tcl || exit 1; done && \
	  $(OPENROAD) flow/eco_apply.tcl)

# The DEF is streamed with a run-time copy of the platform's layer file, made
# in the DEF's own folder, because KLayout reads its LEF paths from there.
final: route
	$(call stage,final,$(FLOW_BUILD)/5_3_eco.odb flow/final.tcl $(STAGE_COMMON), \
	  $(FINAL_BUILD)/6_final.def,,FINAL_BUILD=$(FINAL_BUILD) $(OPENROAD) flow/final.tcl)
	$(call stage,gds,$(FINAL_BUILD)/6_final.def flow/layout_picture.py, \
	  $(FINAL_BUILD)/6_final.gds,,$(call stream_gds,$(FINAL_BUILD)))

final-report: final
	$(call stage,final_report,$(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/6_final.spef flow/report_timing.tcl \
	  $(STAGE_COMMON),$(FLOW_BUILD)/reports/6_final_func_SS_timing.txt,, \
	  $(call timing_reports,$(FINAL_BUILD)/6_final.odb,$(FINAL_BUILD)/6_final.spef))

# ----------------------------------------------------------------------------
# Margin ECO of release 1.1
# ----------------------------------------------------------------------------

# The ECO works on a copy of the base routed database, whose RTL and
# scripts stay as they are. Its routed database is named as the flow's last
# routed stage, so that flow/final.tcl writes its final views unchanged.
ECO_BUILD  ?= build/eco
ECO_FINAL  ?= $(ECO_BUILD)/final
ECO_COMMON  = $(FLOW_COMMON) flow/stage.tcl $(CONSTRAINTS)
ECO_RUN     = ECO_BUILD=$(ECO_BUILD) FLOW_BUILD=$(ECO_BUILD) openroad -no_init -exit

# The plan sessions run one after another, each on the changes so far:
# setup swaps at SS, hold buffers at FF, then setup again at SS.
# ECO_PORTS=yes first puts buffers at the input ports with long wires (func
# at SS), the change planned against the boundary harness's miss. It has not
# been run yet, so it is off by default.
ECO_PORTS ?= no
define margin_plan
rm -f $(ECO_BUILD)/changes.txt $(ECO_BUILD)/setup_*.txt && \
$(if $(filter yes,$(ECO_PORTS)),STEP=ports MODE=func CORNER=SS DB=$(ECO_BUILD)/start.odb SPEF=$(FINAL_BUILD)/6_final.spef \
  $(ECO_RUN) -threads $(NUM_CORES) eco/plan.tcl > $(ECO_BUILD)/logs/plan_ports_func.log 2>&1 && )\
for step in setup hold recover; do \
  corner=SS; [ $$step = hold ] && corner=FF; \
  for mode in $(REPORT_MODES); do \
    STEP=$$step MODE=$$mode CORNER=$$corner DB=$(ECO_BUILD)/start.odb SPEF=$(FINAL_BUILD)/6_final.spef \
      $(ECO_RUN) -threads $(NUM_CORES) eco/plan.tcl > $(ECO_BUILD)/logs/plan_$${step}_$$mode.log 2>&1 || exit 1; \
  done; \
done
endef

# Before and after, one session for each mode and corner, three at a time.
# $(call margin_reports,label,db,spef)
define margin_reports
for corner in $(REPORT_CORNERS); do \
  $(call side_by_side, \
    LABEL=$(1) MODE=func CORNER=$$corner DB=$(2) SPEF=$(3) $(ECO_RUN) -threads 2 eco/report.tcl \
      > $(ECO_BUILD)/logs/report_$(1)_func_$$corner.log 2>&1, \
    $(call side_by_side, \
      LABEL=$(1) MODE=mbist CORNER=$$corner DB=$(2) SPEF=$(3) $(ECO_RUN) -threads 2 eco/report.tcl \
        > $(ECO_BUILD)/logs/report_$(1)_mbist_$$corner.log 2>&1, \
      LABEL=$(1) MODE=shift CORNER=$$corner DB=$(2) SPEF=$(3) $(ECO_RUN) -threads 2 eco/report.tcl \
        > $(ECO_BUILD)/logs/report_$(1)_shift_$$corner.log 2>&1)) || exit 1; \
done
endef

.PHONY: margin-eco margin-report

margin-eco: final
	@mkdir -p $(ECO_BUILD)/logs
	$(call stage,margin_copy,$(FINAL_BUILD)/6_final.odb,$(ECO_BUILD)/start.odb,, \
	  cp $(FINAL_BUILD)/6_final.odb $(ECO_BUILD)/start.odb)
	$(call stage,margin_plan,$(ECO_BUILD)/start.odb $(FINAL_BUILD)/6_final.spef eco/session.tcl eco/plan.tcl flow/eco_lib.tcl \
	  $(ECO_COMMON),$(ECO_BUILD)/changes.txt,$(NUM_CORES) ports=$(ECO_PORTS),$(margin_plan))
	$(call stage,margin_apply,$(ECO_BUILD)/start.odb $(ECO_BUILD)/changes.txt eco/apply.tcl $(ECO_COMMON), \
	  $(ECO_BUILD)/5_3_eco.odb,$(NUM_CORES),$(ECO_RUN) -threads $(NUM_CORES) eco/apply.tcl)
	$(call stage,margin_final,$(ECO_BUILD)/5_3_eco.odb flow/final.tcl $(ECO_COMMON),$(ECO_FINAL)/6_final.spef,, \
	  FINAL_BUILD=$(ECO_FINAL) $(ECO_RUN) -threads $(NUM_CORES) flow/final.tcl)
	$(call stage,margin_gds,$(ECO_FINAL)/6_final.def flow/layout_picture.py,$(ECO_FINAL)/6_final.gds,, \
	  $(call stream_gds,$(ECO_FINAL)))

margin-report: margin-eco
	$(call stage,margin_report,$(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/6_final.spef $(ECO_FINAL)/6_final.odb \
	  $(ECO_FINAL)/6_final.spef eco/report.tcl $(ECO_COMMON),$(ECO_BUILD)/reports/eco_shift_FF_endpoints.txt,, \
	  $(call margin_reports,release_1_0,$(FINAL_BUILD)/6_final.odb,$(FINAL_BUILD)/6_final.spef) && \
	  $(call margin_reports,eco,$(ECO_FINAL)/6_final.odb,$(ECO_FINAL)/6_final.spef))
	@cat $(ECO_BUILD)/reports/*_endpoints.txt | grep endpoints

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_BUILD ?= build/handoff
HANDOFF_FROM  ?= $(ECO_FINAL)
HANDOFF_CORES ?= 4
HANDOFF_MODES := func mbist shift
MODEL_VIEWS   := func_SS func_FF mbist_SS mbist_FF shift_SS shift_FF
FINAL_FILES    = $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef $(HANDOFF_FROM)/6_final.v \
                 $(HANDOFF_FROM)/6_final.gds $(HANDOFF_FROM)/scan_chains.txt
FINAL_TIMING   = $(HANDOFF_FROM)/6_final.odb $(HANDOFF_FROM)/6_final.spef
HANDOFF_ENV    = FINAL_BUILD=$(HANDOFF_FROM) HANDOFF_BUILD=$(HANDOFF_BUILD) FLOW_BUILD=$(FLOW_BUILD)
HANDOFF_RUN    = $(HANDOFF_ENV) openroad -no_init -threads $(HANDOFF_CORES) -exit
MODEL_RUN      = $(HANDOFF_ENV) openroad -no_init -threads 1 -exit flow/handoff_model.tcl
SDC_VIEWS      = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/orchid_pcl_$(mode).sdc)
LIB_VIEWS      = $(foreach view,$(MODEL_VIEWS),$(foreach timing,early late,$(HANDOFF_BUILD)/orchid_pcl_$(view)_$(timing).lib))
BOUNDARY_WORK  = $(HANDOFF_BUILD)/boundary

# Two or three sessions side by side, all of which must pass.
# $(call side_by_side,a,b[,c])
define side_by_side
( sessions=""; ( $(1) ) & sessions="$$sessions $$!"; ( $(2) ) & sessions="$$sessions $$!"; \
  $(if $(3),( $(3) ) & sessions="$$sessions $$!";) \
  status=0; for session in $$sessions; do wait $$session || status=1; done; [ $$status -eq 0 ] )
endef

# One flat session and one model session of the boundary figures.
# $(call boundary_view,mode,corner)
define boundary_view
VIEW=flat MODE=$(1) CORNER=$(2) WORK=$(BOUNDARY_WORK) ODB=$(HANDOFF_FROM)/6_final.odb SPEF=$(HANDOFF_FROM)/6_final.spef \
  FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -threads $(HANDOFF_CORES) -exit checks/boundary.tcl > $(BOUNDARY_WORK)/flat_$(1)_$(2).log 2>&1 && \
VIEW=model MODE=$(1) CORNER=$(2) WORK=$(BOUNDARY_WORK) MODEL_EARLY=$(HANDOFF_BUILD)/orchid_pcl_$(1)_$(2)_early.lib \
  MODEL_LATE=$(HANDOFF_BUILD)/orchid_pcl_$(1)_$(2)_late.lib \
  sta -no_init -exit checks/boundary.tcl > $(BOUNDARY_WORK)/model_$(1)_$(2).log 2>&1
endef

.PHONY: handoff handoff-selftest views

# Every view comes from the ECO's routed database as it stands; the flow is not
# run again. When make signoff builds the database, the views wait for it.
handoff: | $(if $(filter signoff,$(MAKECMDGOALS)),margin-eco)
	@for file in $(FINAL_FILES); do \
	  [ -f $$file ] || { echo "handoff: no $$file, make margin-eco builds it"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_BUILD)
	$(call stage,handoff_copy,$(HANDOFF_FROM)/6_final.gds $(HANDOFF_FROM)/6_final.v $(HANDOFF_FROM)/6_final.spef, \
	  $(HANDOFF_BUILD)/orchid_pcl_fast.spef,, \
	  cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF_BUILD)/orchid_pcl.gds && \
	  cp $(HANDOFF_FROM)/6_final.v $(HANDOFF_BUILD)/orchid_pcl.v && \
	  cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF_BUILD)/orchid_pcl_slow.spef && \
	  cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF_BUILD)/orchid_pcl_fast.spef)
	$(call stage,handoff_chains,$(HANDOFF_FROM)/scan_chains.txt flow/handoff_chains.tcl, \
	  $(HANDOFF_BUILD)/orchid_pcl_scan_chains.txt,,$(HANDOFF_ENV) tclsh flow/handoff_chains.tcl)
	$(call stage,handoff_lef,$(HANDOFF_FROM)/6_final.odb flow/handoff_lef.tcl, \
	  $(HANDOFF_BUILD)/orchid_pcl.lef,,$(HANDOFF_RUN) flow/handoff_lef.tcl)
	$(call stage,handoff_sdc,$(FINAL_TIMING) flow/handoff_sdc.tcl $(FLOW_COMMON) $(CONSTRAINTS), \
	  $(HANDOFF_BUILD)/orchid_pcl_shift.sdc,, \
	  $(call side_by_side,MODE=func $(HANDOFF_RUN) flow/handoff_sdc.tcl,MODE=mbist $(HANDOFF_RUN) flow/handoff_sdc.tcl) && \
	  MODE=shift $(HANDOFF_RUN) flow/handoff_sdc.tcl)
	$(call stage,handoff_models,$(FINAL_TIMING) $(SDC_VIEWS) flow/handoff_model.tcl $(FLOW_COMMON), \
	  $(HANDOFF_BUILD)/orchid_pcl_shift_FF_late.lib,, \
	  $(call side_by_side,MODE=func CORNER=SS $(MODEL_RUN),MODE=mbist CORNER=SS $(MODEL_RUN),MODE=shift CORNER=SS $(MODEL_RUN)) && \
	  $(call side_by_side,MODE=func CORNER=FF $(MODEL_RUN),MODE=mbist CORNER=FF $(MODEL_RUN),MODE=shift CORNER=FF $(MODEL_RUN)))
	$(call stage,handoff_boundary,$(FINAL_TIMING) $(LIB_VIEWS) checks/boundary.tcl checks/boundary.py $(FLOW_COMMON) \
	  constraints/clocks.tcl,$(HANDOFF_BUILD)/boundary.rst,, \
	  rm -rf $(BOUNDARY_WORK) && mkdir -p $(BOUNDARY_WORK) && \
	  $(call side_by_side,$(call boundary_view,func,SS),$(call boundary_view,func,FF)) && \
	  $(call side_by_side,$(call boundary_view,mbist,SS),$(call boundary_view,mbist,FF)) && \
	  $(call side_by_side,$(call boundary_view,shift,SS),$(call boundary_view,shift,FF)); \
	  $(PYTHON_EXE) checks/boundary.py --bound 5 --table $(HANDOFF_BUILD)/boundary.rst \
	    $(foreach view,$(MODEL_VIEWS),$(view):$(BOUNDARY_WORK)/flat_$(view).txt:$(BOUNDARY_WORK)/model_$(view).txt))
	@grep -h "^PASS\|^FAIL" $(FLOW_BUILD)/logs/handoff_boundary.log

# The committed LEF and Liberty views, renewed from the hand-off build.
# signoff/orchid_pcl_eco.toml holds them equal to it under [[rebuilt]], so
# models of an older naming are removed first.
views: handoff
	rm -f views/orchid_pcl_*.lib
	cp $(HANDOFF_BUILD)/orchid_pcl.lef $(LIB_VIEWS) views/

# The boundary comparison must fail on a model with one setup arc 20 ps off
# and on one whose clock-to-output arc of res_valid is gone.
handoff-selftest: handoff
	@HANDOFF_BUILD=$(HANDOFF_BUILD) PYTHON_EXE=$(PYTHON_EXE) checks/boundary_selftest.sh

# Everything from a clean checkout: the base database to GDS, the
# margin ECO on a copy of it, and the hand-off views of the ECO's database.
# The sign-off command then judges both databases side by side, each with
# its own configuration, and the project's own checks run on the ECO's
# build. Every part runs, and any failure fails the target.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures. SIGNOFF_FLAGS=--release judges the release bars: nothing
# may be open, and the record check compares each run with the committed
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

# Both configurations record into runs/signoff.csv, so with --record they
# run one after the other. The own checks run beside them.
SIGNOFF_JOBS ?= 6
SIGNOFF_1_0   = signoff run signoff/orchid_pcl.toml --out $(SIGNOFF_OUT)/orchid_pcl -j $(SIGNOFF_JOBS) \
                  -D final=$(FINAL_BUILD) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)_orchid_pcl.log 2>&1
SIGNOFF_ECO   = signoff run signoff/orchid_pcl_eco.toml --out $(SIGNOFF_OUT)/orchid_pcl_eco -j $(SIGNOFF_JOBS) \
                  -D final=$(ECO_FINAL) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)_orchid_pcl_eco.log 2>&1
OWN_CHECK_RUN = status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
                exit $$status

signoff: place-check cts-report final-report margin-report handoff
	@status=0; \
	$(if $(filter --record,$(SIGNOFF_FLAGS)), \
	  $(call side_by_side,$(SIGNOFF_1_0); first=$$?; $(SIGNOFF_ECO) && [ $$first -eq 0 ],$(OWN_CHECK_RUN)), \
	  $(call side_by_side,$(SIGNOFF_1_0),$(SIGNOFF_ECO),$(OWN_CHECK_RUN))) || status=1; \
	tail -2 $(SIGNOFF_OUT)_orchid_pcl.log $(SIGNOFF_OUT)_orchid_pcl_eco.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The targets that the sign-off command does not measure. Each script prints
# PASS or FAIL lines and exits non-zero on a miss or when it cannot run.
NETLIST ?= $(ECO_FINAL)/6_final.v
ODB     ?= $(ECO_FINAL)/6_final.odb
SPEF    ?= $(ECO_FINAL)/6_final.spef
CHAINS  ?= $(ECO_FINAL)/scan_chains.txt

CHECKS_BUILD   := build/checks
CHECK_OPENROAD := openroad -no_init -threads 3 -exit
SIM_CELLS      := $(CHECKS_BUILD)/cells/files.f
SIM_SRAMS      := $(addprefix $(CHECKS_BUILD)/sram/,$(notdir $(wildcard tb/models/fakeram*.sv)))
POWER_CELLS    := $(CHECKS_BUILD)/power/liberty_cells.v
TT_LIBERTY      = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                    $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*))))

OWN_CHECKS := check-skew check-vt-share check-macro-pins check-scan-chains check-scan-shift \
              check-xprop check-idle-power harness-check harness-route

.PHONY: checks checks-selftest $(OWN_CHECKS)

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed$$failed"; exit 1; fi; \
	echo "checks: all passed"

# Simulation views: kit cell models for Icarus, Liberty cells for Verilator
# and the SRAM models in a form that Icarus reads.
$(SIM_CELLS): checks/cell_models.sh
	checks/cell_models.sh $(CHECKS_BUILD)/cells

$(CHECKS_BUILD)/sram/%.sv: tb/models/%.sv
	@mkdir -p $(@D)
	sed -e 's/^\(\s*always @(posedge clk) begin\)\s*$$/\1 : port/' -e '/pcl_sram_fault_pkg::note_\(write\|edge\)/d' $< > $@

$(POWER_CELLS):
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(TT_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

check-skew:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(ODB) SPEF=$(SPEF) $(CHECK_OPENROAD) checks/skew.tcl \
	    > $(CHECKS_BUILD)/skew_$$corner.log 2>&1 || status=1; \
	  grep -h "^PASS\|^FAIL\|^skew:" $(CHECKS_BUILD)/skew_$$corner.log; \
	done; \
	exit $$status

check-vt-share:
	@mkdir -p $(CHECKS_BUILD)
	@ODB=$(ODB) $(CHECK_OPENROAD) checks/vt_share.tcl > $(CHECKS_BUILD)/vt_share.log 2>&1; \
	status=$$?; grep -h "^PASS\|^FAIL" $(CHECKS_BUILD)/vt_share.log; exit $$status

check-macro-pins:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON_EXE) checks/macro_pins.py $(NETLIST) --report $(CHECKS_BUILD)/macro_pins.txt

check-scan-chains:
	@$(PYTHON_EXE) checks/scan_chains.py $(CHAINS) $(NETLIST)

check-scan-shift: $(SIM_CELLS) $(SIM_SRAMS)
	@$(PYTHON_EXE) checks/scan_shift.py $(CHAINS) $(NETLIST) --work $(CHECKS_BUILD)/scan_shift

check-xprop: $(SIM_CELLS) $(SIM_SRAMS)
	@checks/xprop.sh $(NETLIST) $(CHECKS_BUILD)/xprop

# The gate-level workload gives one dump for each window, read with the
# final parasitics.
check-idle-power: $(SIM_CELLS) $(POWER_CELLS)
	@checks/workload_vcd.sh $(NETLIST) $(CHECKS_BUILD)/power
	@ODB=$(ODB) SPEF=$(SPEF) LOAD_VCD=$(CHECKS_BUILD)/power/load.vcd IDLE_VCD=$(CHECKS_BUILD)/power/idle.vcd \
	  REPORTS=$(CHECKS_BUILD)/power $(CHECK_OPENROAD) checks/idle_power.tcl > $(CHECKS_BUILD)/idle_power.log 2>&1; \
	status=$$?; grep -h "^PASS\|^FAIL\|^idle_power:" $(CHECKS_BUILD)/idle_power.log; exit $$status

# Each check on a bad input of its own, made from the inputs above: a gate
# after a collar, a chain of 801 flops, a chain file one flop short, a
# floating key_ready, RVT swapped to SLVT, an SRAM clocked from the port and
# the workload windows swapped. Every one of them must fail.
checks-selftest: $(SIM_CELLS) $(SIM_SRAMS)
	@NETLIST=$(NETLIST) ODB=$(ODB) CHAINS=$(CHAINS) SPEF=$(SPEF) PYTHON_EXE=$(PYTHON_EXE) \
	  WORK=$(CHECKS_BUILD)/selftest POWER_DIR=$(CHECKS_BUILD)/power checks/selftest.sh

# ----------------------------------------------------------------------------
# Model, testbench and CI
# ----------------------------------------------------------------------------

SIGNOFF_CORES ?= 8
SIGNOFF_RUN    = signoff run signoff/orchid_pcl.toml -j $(SIGNOFF_CORES)

.PHONY: model cases bench mutants coverage early ci

model:
	python3 model/selfcheck.py --cases tests/cases --scratch build/model

cases:
	python3 model/gen_cases.py --out tests/cases

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff_bench

mutants:
	$(SIGNOFF_RUN) --only mutants --out build/signoff_mutants

coverage:
	$(SIGNOFF_RUN) --only coverage --out build/signoff_coverage

early: place
	signoff run signoff/orchid_pcl.toml -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/3_place.odb --out build/signoff_early

# Each step runs even when an earlier one fails, and the closing line counts
# them, so one CI log shows every miss.
CI_STEPS = model bench coverage mutants place-check check-floorplan-selftest early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Boundary harness
# ----------------------------------------------------------------------------

# The routed block and its Liberty models are timed inside one harness of
# port registers. MODE_CORNER in a model name stands for each view, such as
# func_SS. A model given as both early and late is read once.
HARNESS_BUILD     ?= build/harness
HARNESS_MODES     ?= func mbist shift
HARNESS_MODELS    ?= $(HANDOFF_BUILD)
HARNESS_LATE      ?= $(HARNESS_MODELS)/orchid_pcl_MODE_CORNER_late.lib
HARNESS_EARLY     ?= $(HARNESS_MODELS)/orchid_pcl_MODE_CORNER_early.lib
HARNESS_CHECKS_SS ?= setup hold
HARNESS_CHECKS_FF ?= setup hold
HARNESS_BOUND     ?= 3
HARNESS_NETLIST   := $(HARNESS_BUILD)/orchid_pcl_harness.v
HARNESS_ENV        = FLOW_HOME=$(FLOW_HOME) HARNESS_BUILD=$(HARNESS_BUILD) HARNESS_NETLIST=$(HARNESS_NETLIST) \
                     BLOCK_NETLIST=$(HANDOFF_FROM)/6_final.v BLOCK_SPEF=$(HANDOFF_FROM)/6_final.spef
HARNESS_STA        = $(HARNESS_ENV) sta -no_init -exit

# Comparison arguments of every view. $(call harness_views,slack folder)
harness_views = $(foreach mode,$(HARNESS_MODES),$(foreach corner,SS FF, \
  "$(mode)_$(corner) $(1)/slack_flat_$(mode)_$(corner).txt $(1)/slack_model_$(mode)_$(corner).txt {$(HARNESS_CHECKS_$(corner))}"))

.PHONY: harness harness-check harness-selftest harness-route

$(HARNESS_NETLIST): tests/cases/harness/orchid_pcl_harness.sv checks/harness_synth.tcl
	@mkdir -p $(HARNESS_BUILD)
	@[ -f $(HANDOFF_FROM)/6_final.v ] || { echo "harness: no $(HANDOFF_FROM)/6_final.v"; exit 1; }
	HARNESS_BUILD=$(HARNESS_BUILD) BLOCK_NETLIST=$(HANDOFF_FROM)/6_final.v \
	  yosys -c checks/harness_synth.tcl > $(HARNESS_BUILD)/synth.log 2>&1 || { tail -20 $(HARNESS_BUILD)/synth.log; exit 1; }

# Two sessions at a time, the flat views of both corners together, then
# their models. Every session must finish.
harness: $(HARNESS_NETLIST)
	@status=0; \
	for mode in $(HARNESS_MODES); do \
	  pids=""; \
	  for corner in SS FF; do \
	    VIEW=flat MODE=$$mode CORNER=$$corner $(HARNESS_STA) checks/harness_sta.tcl \
	      > $(HARNESS_BUILD)/flat_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  pids=""; \
	  for corner in SS FF; do \
	    late=$$(echo '$(HARNESS_LATE)' | sed "s/MODE_CORNER/$${mode}_$$corner/g"); \
	    early=$$(echo '$(HARNESS_EARLY)' | sed "s/MODE_CORNER/$${mode}_$$corner/g"); \
	    VIEW=model MODE=$$mode CORNER=$$corner MODEL_LATE=$$late MODEL_EARLY=$$early $(HARNESS_STA) checks/harness_sta.tcl \
	      > $(HARNESS_BUILD)/model_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	grep -h "^FAIL\|^harness:" $(HARNESS_BUILD)/flat_*.log $(HARNESS_BUILD)/model_*.log; \
	exit $$status

harness-check: harness
	@HARNESS_MISSES=$(HARNESS_BUILD)/misses.txt tclsh checks/harness_compare.tcl $(HARNESS_BOUND) \
	  $(call harness_views,$(HARNESS_BUILD))

# The check must fail on a copy of a model whose constraint arc on one input
# is 20 ps off, an input whose register passes in the last harness run, and
# on a copy of the flat slacks with one constant register left untimed.
HARNESS_SELFTEST_VIEW  ?= func_FF
HARNESS_SELFTEST_CHECK ?= hold

harness-selftest: $(HARNESS_NETLIST)
	@mode_corner=$(HARNESS_SELFTEST_VIEW); \
	late=$$(echo '$(HARNESS_LATE)' | sed "s/MODE_CORNER/$$mode_corner/g"); \
	early=$$(echo '$(HARNESS_EARLY)' | sed "s/MODE_CORNER/$$mode_corner/g"); \
	if [ $(HARNESS_SELFTEST_CHECK) = setup ]; then model=$$late; other=$$early; else model=$$early; other=$$late; fi; \
	SELFTEST_VIEW=$$mode_corner SELFTEST_CHECK=$(HARNESS_SELFTEST_CHECK) SELFTEST_MODEL=$$model SELFTEST_OTHER=$$other \
	  HARNESS_BOUND=$(HARNESS_BOUND) $(HARNESS_ENV) checks/harness_selftest.sh

# Pin access of the LEF abstract. The route takes about 25 minutes on two
# threads.
HARNESS_LEF ?= $(HANDOFF_BUILD)/orchid_pcl.lef

harness-route: $(HARNESS_NETLIST)
	@FLOW_HOME=$(FLOW_HOME) HARNESS_BUILD=$(HARNESS_BUILD) HARNESS_NETLIST=$(HARNESS_NETLIST) BLOCK_LEF=$(HARNESS_LEF) \
	  openroad -no_init -threads 2 -exit checks/harness_route.tcl > $(HARNESS_BUILD)/route.log 2>&1; \
	status=$$?; grep -h "#macroNoAp\|#stdCellPinNoAp" $(HARNESS_BUILD)/route.log; \
	grep -h "^Total wire length =\|^Total number of vias" $(HARNESS_BUILD)/route.log | tail -2; \
	grep -h "^PASS\|^FAIL\|DRT-0073" $(HARNESS_BUILD)/route.log; \
	exit $$status
