SHELL := /bin/bash
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
export FLOW_HOME

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

.PHONY: all model ci synth floorplan place abstract cts route final check ci-flow clean FORCE
.DELETE_ON_ERROR:

all: top-place

model:
	$(MAKE) -C model/murphi

ci:
	scripts/ci.sh

# SOURCES PER LEVEL
COMMON_RTL := rtl/hfu_pkg.sv rtl/hfu_clock_gate.sv rtl/hfu_sync.sv rtl/hfu_reset_sync.sv
hfu_bank_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/hfu_bank*.sv))
hfu_fold_RTL := $(COMMON_RTL) rtl/hfu_shell_index.sv rtl/hfu_stage_sram.sv $(sort $(wildcard rtl/hfu_fold*.sv))
roslyn_hfu_RTL := $(sort $(wildcard rtl/*.sv))

hfu_bank_SHORT := bank
hfu_fold_SHORT := fold
roslyn_hfu_SHORT := top

# The top links the placed partitions' abstracts from its scan stage on, and
# the fold strip takes its width from the bank's.
roslyn_hfu_PARTITIONS := hfu_bank hfu_fold
roslyn_hfu_FLOORPLAN_FROM := hfu_bank hfu_fold
hfu_fold_FLOORPLAN_FROM := hfu_bank

# A level that sets NAME_ECO := 1 takes its final stage from the ECO stage.
routed_stage = $(if $($(1)_ECO),eco,route)
hfu_fold_ECO := 1
roslyn_hfu_ECO := 1

# RUN-TIME LIBRARIES
# Unzipped copies of the platform's Liberty, for Yosys and OpenROAD alike.
LIB_SOURCES := $(filter-out %250407.lib.gz,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*))

$(BUILD)/lib/inputs.sha: FORCE
	@flow/hash.sh $@ $(LIB_SOURCES)

$(BUILD)/lib/done: $(BUILD)/lib/inputs.sha
	@for f in $(LIB_SOURCES); do \
	  name=$$(basename $$f .gz); \
	  case $$f in *.gz) gunzip -c $$f > $(BUILD)/lib/$$name ;; *) cp $$f $(BUILD)/lib/$$name ;; esac; \
	done
	touch $@

# PARTITION VIEWS
# The top reads a partition's final views once its final stage is done, and
# the abstract of its placed database before that.
view_stage = $(if $(wildcard $(BUILD)/$(1)/final/done),final,abstract)

# STAGES
# Each stage reruns when the content of its inputs changes: the stamp
# inputs.sha is rewritten only then, and it includes the previous stage's.
FLOW_COMMON = flow/common.tcl flow/$(1).tcl $($(1)_FLOW_EXTRA)
hfu_fold_FLOW_EXTRA := flow/clock_clusters.tcl flow/delay_chains.tcl
roslyn_hfu_FLOW_EXTRA := flow/clock_clusters.tcl flow/delay_chains.tcl

define run_openroad
cd $(BUILD)/$(1)/$(2) && LEVEL=$(1) STAGE_DIR=$$$$PWD BUILD_DIR=$(abspath $(BUILD)) ROUTED_STAGE=$(call routed_stage,$(1)) \
  $(OPENROAD) -threads $(NUM_CORES) -no_splash -no_init -exit -log run.log $(abspath flow/$(2).tcl) > run.out 2>&1 \
  || { tail -20 run.log; tail -5 run.out; exit 1; }
endef

define level_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE $(BUILD)/lib/done
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/synth.tcl $($(1)_RTL) $(BUILD)/lib/inputs.sha

$(BUILD)/$(1)/synth/done: $(BUILD)/$(1)/synth/inputs.sha
	cd $(BUILD)/$(1)/synth && LEVEL=$(1) STAGE_DIR=$$$$PWD TMPDIR=/tmp \
	  RTL_FILES="$(abspath $($(1)_RTL))" \
	  $(YOSYS) -q -l run.log -c $(abspath flow/synth.tcl) > /dev/null || { tail -20 run.log; exit 1; }
	grep -m1 -i "cells" $(BUILD)/$(1)/synth/stat.txt
	touch $$@

$(BUILD)/$(1)/scan/inputs.sha: FORCE $(BUILD)/$(1)/synth/done $(foreach p,$($(1)_PARTITIONS),$(BUILD)/$(p)/$(call view_stage,$(p))/done)
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/scan.tcl $(BUILD)/$(1)/synth/inputs.sha \
	  $(foreach p,$($(1)_PARTITIONS),$(BUILD)/$(p)/$(call view_stage,$(p))/inputs.sha)

$(BUILD)/$(1)/scan/done: $(BUILD)/$(1)/scan/inputs.sha
	$(call run_openroad,$(1),scan)
	cat $(BUILD)/$(1)/scan/cells.txt
	touch $$@

$(BUILD)/$(1)/floorplan/inputs.sha: FORCE $(BUILD)/$(1)/scan/done $(foreach p,$($(1)_FLOORPLAN_FROM),$(BUILD)/$(p)/abstract/done)
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/floorplan.tcl flow/pins.tcl $(if $($(1)_PARTITIONS),flow/top_plan.tcl flow/top_macros.tcl) \
	  $(BUILD)/$(1)/scan/inputs.sha $(foreach p,$($(1)_FLOORPLAN_FROM),$(BUILD)/$(p)/abstract/inputs.sha)

$(BUILD)/$(1)/floorplan/done: $(BUILD)/$(1)/floorplan/inputs.sha
	$(call run_openroad,$(1),floorplan)
	touch $$@

$(BUILD)/$(1)/pdn/inputs.sha: FORCE $(BUILD)/$(1)/floorplan/done
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/pdn.tcl $(BUILD)/$(1)/floorplan/inputs.sha

$(BUILD)/$(1)/pdn/done: $(BUILD)/$(1)/pdn/inputs.sha
	$(call run_openroad,$(1),pdn)
	touch $$@

$(BUILD)/$(1)/place/inputs.sha: FORCE $(BUILD)/$(1)/pdn/done
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/place.tcl flow/pins.tcl flow/stitch.tcl flow/image.py \
	  constraints/$(1).sdc $(BUILD)/$(1)/pdn/inputs.sha

$(BUILD)/$(1)/place/done: $(BUILD)/$(1)/place/inputs.sha
	$(call run_openroad,$(1),place)
	cd $(BUILD)/$(1)/place && $(KLAYOUT) -zz -rd layout=placed.def -rd image=placed.png \
	  -rd extra_lefs="$(foreach p,$($(1)_PARTITIONS),$(abspath $(BUILD)/$(p)/$(call view_stage,$(p))/$(p).lef))" \
	  -r $(abspath flow/image.py) > image.log 2>&1 || { tail image.log; exit 1; }
	cat $(BUILD)/$(1)/place/timing.txt
	touch $$@

$(BUILD)/$(1)/abstract/inputs.sha: FORCE $(BUILD)/$(1)/cts/done
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/abstract.tcl flow/lef.tcl \
	  constraints/$(1).sdc $(BUILD)/$(1)/cts/inputs.sha

$(BUILD)/$(1)/abstract/done: $(BUILD)/$(1)/abstract/inputs.sha
	cd $(BUILD)/$(1)/abstract && for corner in SS TT FF; do \
	  LEVEL=$(1) STAGE_DIR=$$$$PWD BUILD_DIR=$(abspath $(BUILD)) CORNER=$$$$corner \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -no_init -exit -log run_$$$$corner.log \
	    $(abspath flow/abstract.tcl) > /dev/null || { tail -20 run_$$$$corner.log; exit 1; }; \
	done
	touch $$@

$(BUILD)/$(1)/cts/inputs.sha: FORCE $(BUILD)/$(1)/place/done
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/timing.tcl flow/cts.tcl \
	  constraints/$(1).sdc $(BUILD)/$(1)/place/inputs.sha

$(BUILD)/$(1)/cts/done: $(BUILD)/$(1)/cts/inputs.sha
	$(call run_openroad,$(1),cts)
	cat $(BUILD)/$(1)/cts/timing.txt
	touch $$@

$(BUILD)/$(1)/route/inputs.sha: FORCE $(BUILD)/$(1)/cts/done
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/timing.tcl flow/route.tcl \
	  constraints/$(1).sdc $(BUILD)/$(1)/cts/inputs.sha

$(BUILD)/$(1)/route/done: $(BUILD)/$(1)/route/inputs.sha
	$(call run_openroad,$(1),route)
	cat $(BUILD)/$(1)/route/timing.txt
	touch $$@

# ECO ON THE ROUTED DATABASE
# Slew, setup and hold repair on the route stage's extracted wires, read
# before the SDC so that its port references are chosen on them, then a
# route of the nets that the repair touched (flow/eco.tcl).
$(BUILD)/$(1)/eco/inputs.sha: FORCE $(BUILD)/$(1)/route/done
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/timing.tcl flow/eco.tcl flow/port_skew.tcl flow/vt_swaps.tcl $(wildcard flow/$(1)_eco.tcl) \
	  constraints/$(1).sdc $(BUILD)/$(1)/route/inputs.sha

# A stage that stops on DRT-1231 runs again and restarts from its repaired
# database, at most three times; the Vt swaps then go into the routed
# database in a session of their own.
$(BUILD)/$(1)/eco/done: $(BUILD)/$(1)/eco/inputs.sha
	cd $(BUILD)/$(1)/eco && for attempt in 1 2 3 4; do \
	  LEVEL=$(1) STAGE_DIR=$$$$PWD BUILD_DIR=$(abspath $(BUILD)) ROUTED_STAGE=eco \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -no_init -exit -log run_$$$$attempt.log $(abspath flow/eco.tcl) > run_$$$$attempt.out 2>&1 && break; \
	  grep -qs "restart from repaired.odb" run_$$$$attempt.log run_$$$$attempt.out && [ $$$$attempt -lt 4 ] || { tail -20 run_$$$$attempt.log; exit 1; }; \
	done
	cd $(BUILD)/$(1)/eco && if [ -s vt_swaps.txt ]; then \
	  STAGE_DIR=$$$$PWD $(OPENROAD) -threads $(NUM_CORES) -no_splash -no_init -exit -log vt_swaps.log $(abspath flow/vt_swaps.tcl) > vt_swaps.out 2>&1 \
	  || { tail -20 vt_swaps.out; exit 1; }; fi
	cat $(BUILD)/$(1)/eco/timing.txt
	touch $$@

# The GDS takes the partitions' own streams at the top. A fakeregfile has no
# layout, so its cells may stay empty. The views are written one corner a
# session, so that no corner's arcs leak into another's.
$(BUILD)/$(1)/final/inputs.sha: FORCE $(BUILD)/$(1)/$(call routed_stage,$(1))/done $(foreach p,$($(1)_PARTITIONS),$(BUILD)/$(p)/final/done)
	@flow/hash.sh $$@ $(FLOW_COMMON) flow/open.tcl flow/timing.tcl flow/final.tcl flow/gds.py flow/views.tcl flow/lef.tcl flow/sdc.tcl \
	  constraints/$(1).sdc $(BUILD)/$(1)/$(call routed_stage,$(1))/inputs.sha $(foreach p,$($(1)_PARTITIONS),$(BUILD)/$(p)/final/inputs.sha)

$(BUILD)/$(1)/final/done: $(BUILD)/$(1)/final/inputs.sha
	$(call run_openroad,$(1),final)
	cd $(BUILD)/$(1)/final && $(KLAYOUT) -zz -rd design=$(1) -rd layout=final.def -rd stream=final.gds \
	  -rd partition_lefs="$(foreach p,$($(1)_PARTITIONS),$(abspath $(BUILD)/$(p)/final/$(p).lef))" \
	  -rd partition_streams="$(foreach p,$($(1)_PARTITIONS),$(abspath $(BUILD)/$(p)/final/final.gds))" \
	  -rd allow_empty="fakeregfile_.*" -r $(abspath flow/gds.py) > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	cd $(BUILD)/$(1)/final && $(KLAYOUT) -zz -rd gds=final.gds -rd image=final.png -rd width=900 -rd height=640 \
	  -r $(abspath flow/layout_image.py) > image.log 2>&1 || { tail image.log; exit 1; }
	cd $(BUILD)/$(1)/final && for corner in SS TT FF; do \
	  LEVEL=$(1) STAGE_DIR=$$$$PWD BUILD_DIR=$(abspath $(BUILD)) CORNER=$$$$corner \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -no_init -exit -log views_$$$$corner.log \
	    $(abspath flow/views.tcl) > /dev/null || { tail -20 views_$$$$corner.log; exit 1; }; \
	done
	cd $(BUILD)/$(1)/final && for mode in func shift; do \
	  LEVEL=$(1) STAGE_DIR=$$$$PWD BUILD_DIR=$(abspath $(BUILD)) MODE=$$$$mode \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -no_init -exit -log sdc_$$$$mode.log \
	    $(abspath flow/sdc.tcl) > /dev/null || { tail -20 sdc_$$$$mode.log; exit 1; }; \
	done
	cat $(BUILD)/$(1)/final/timing.txt
	touch $$@

$($(1)_SHORT)-check: $(BUILD)/$(1)/place/done
	LEVEL=$(1) DB=$(BUILD)/$(1)/place/placed.odb \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -no_init -exit scripts/check_floorplan.tcl

.PHONY: $($(1)_SHORT)-check $($(1)_SHORT)-synth $($(1)_SHORT)-scan $($(1)_SHORT)-floorplan $($(1)_SHORT)-pdn $($(1)_SHORT)-place $($(1)_SHORT)-abstract
.PHONY: $($(1)_SHORT)-cts $($(1)_SHORT)-route $($(1)_SHORT)-eco $($(1)_SHORT)-final
$($(1)_SHORT)-synth: $(BUILD)/$(1)/synth/done
$($(1)_SHORT)-scan: $(BUILD)/$(1)/scan/done
$($(1)_SHORT)-floorplan: $(BUILD)/$(1)/floorplan/done
$($(1)_SHORT)-pdn: $(BUILD)/$(1)/pdn/done
$($(1)_SHORT)-place: $(BUILD)/$(1)/place/done
$($(1)_SHORT)-abstract: $(BUILD)/$(1)/abstract/done
$($(1)_SHORT)-cts: $(BUILD)/$(1)/cts/done
$($(1)_SHORT)-route: $(BUILD)/$(1)/route/done
$($(1)_SHORT)-eco: $(BUILD)/$(1)/eco/done
$($(1)_SHORT)-final: $(BUILD)/$(1)/final/done
endef

$(foreach level,hfu_bank hfu_fold roslyn_hfu,$(eval $(call level_rules,$(level))))

synth: bank-synth fold-synth top-synth
floorplan: bank-floorplan fold-floorplan top-floorplan
place: bank-place fold-place top-place
abstract: bank-abstract fold-abstract
cts: bank-cts fold-cts top-cts
route: bank-route fold-route top-route
# The top reads a partition's final views only when they exist as make
# starts, so a make from an empty build folder would build the top on the
# partitions' placed abstracts. The partitions therefore finish in a make of
# their own first.
final:
	$(MAKE) bank-final fold-final
	$(MAKE) top-final
check: bank-check fold-check top-check

# HAND-OFF VIEWS
# Taken from a signed-off build as it stands, so run make signoff first:
# the top's GDS, each level's netlist, SPEF and SDC for each corner, the
# partitions' LEF and Liberty, and the unit's flattened netlist. Nothing is
# rebuilt here, and a missing or changed input stops the hand-off.
# HANDOFF_FROM names another build folder, such as a kept copy of one.
HANDOFF := build/handoff
HANDOFF_FROM := build

.PHONY: handoff picture signoff flat-timing idle-power
handoff:
	BUILD_ROOT=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF) scripts/handoff_views.sh
	BUILD_ROOT=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF) scripts/handoff_check.sh | tee $(HANDOFF)/check.txt; exit $${PIPESTATUS[0]}
	$(MAKE) picture HANDOFF=$(HANDOFF) HANDOFF_FROM=$(HANDOFF_FROM)
	cd $(HANDOFF) && find . -type f -not -path "./check/*" | sort | xargs ls -l

picture:
	mkdir -p $(HANDOFF)
	cd $(HANDOFF_FROM)/flow/roslyn_hfu/final && "$${PYTHON_EXE:?set PYTHON_EXE to a Python with the klayout module}" $(abspath scripts/unit_picture.py) \
	  --gds final.gds --def final.def \
	  --sram-lefs $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  --output $(abspath $(HANDOFF))/roslyn_hfu.png

# SIGN-OFF
# Every level to GDS, then signoff on each level and the project's own
# checks. It takes hours and runs outside CI.
signoff: final
	scripts/signoff_all.sh

flat-timing:
	scripts/flat_timing.sh

idle-power:
	scripts/idle_power.sh

# CI
# The bank partition through placement, then the checks on its placed database.
ci-flow: bank-check
	mkdir -p $(BUILD)/hfu_bank/checks
	cd $(BUILD)/hfu_bank/checks && LEVEL=hfu_bank STAGE_DIR=$$PWD BUILD_DIR=$(abspath $(BUILD)) \
	  $(OPENROAD) -threads $(NUM_CORES) -no_splash -no_init -exit -log run.log $(abspath flow/checks.tcl) > /dev/null \
	  || { tail -30 run.log; exit 1; }
	! grep -E "WARNING STA-[0-9]+\].* not found" $(BUILD)/hfu_bank/checks/run.log
	grep "CHECKS PASSED" $(BUILD)/hfu_bank/checks/run.log

clean:
	rm -rf $(BUILD)

FORCE:
