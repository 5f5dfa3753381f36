# Celaeno-LPM build, flow and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SUFFIXES:
.DELETE_ON_ERROR:

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
export FLOW_HOME ?= /opt/orfs/flow
# Each level pins its thread count, so that its runs repeat exactly; a level's settings
# file may set its own.
THREADS := 6
BUILD := build
LEVELS := lpm_pipe celaeno_lpm
STAGES := synth floorplan pdn place cts route
TARGETS := $(STAGES) views

include flow/asap7.mk

.PHONY: all ci ci-check x-check saturation spine-test model formal bench early kit FORCE $(LEVELS) \
  $(foreach level,$(LEVELS),$(addprefix $(level)-,$(TARGETS)))

all: $(LEVELS)

# Level targets
# Each level runs in a make of its own, with its settings file, so that both levels can
# use the same variable names.
$(LEVELS): %: %-place

$(foreach level,$(LEVELS),$(addprefix $(level)-,$(TARGETS))): kit
	@$(MAKE) --no-print-directory LEVEL=$(firstword $(subst -, ,$@)) stage-$(lastword $(subst -, ,$@))

# The top is built on an abstract of the partition, from its routed database unless
# PIPE_ABSTRACT_SOURCE names an earlier stage. The abstract is made in a make of its own
# first, so that the top's stage hashes can read its content.
export PIPE_ABSTRACT_SOURCE ?= 6_final
PIPE_STAGE := $(if $(filter 6_final,$(PIPE_ABSTRACT_SOURCE)),route,place)
$(addprefix celaeno_lpm-,$(TARGETS)): celaeno_lpm-abstract
.PHONY: celaeno_lpm-abstract
celaeno_lpm-abstract: kit
	@$(MAKE) --no-print-directory lpm_pipe-$(PIPE_STAGE)
	@$(MAKE) --no-print-directory LEVEL=celaeno_lpm stage-abstract

# Run-time copies of the kit
# ABC reads no compressed Liberty, the partition's typical timing model needs the typical
# corner, and sign-off's power runs need the macros without their
# own power, which the specification's per-macro figures replace.
KIT_FILES := $(sort $(SLOW_LIBS) $(FAST_LIBS) $(call liberty,TT)) \
  $(KIT_COPY)/fakeram_256x64_nopower.lib $(KIT_COPY)/fakeram7_256x256_nopower.lib

kit: $(KIT_FILES)

$(KIT_COPY)/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then zcat $(KIT_LIB_DIR)/$*.lib.gz > $@; else cp $(KIT_LIB_DIR)/$*.lib $@; fi

$(KIT_COPY)/%_nopower.lib: flow/scripts/zero_power.py
	@mkdir -p $(@D)
	$(PYTHON) flow/scripts/zero_power.py $(KIT_LIB_DIR)/$*.lib $@

FORCE:

# Model checks and the reference model's own tests, outside CI
model:
	bash model/run_murphi.sh
	python3 model/lpm_model.py
	python3 model/queue_model.py

# Equivalence proof of a surviving BIST mutant, outside CI
formal:
	tests/formal/bist_done_proof.sh

# Testbench on the RTL
bench: kit
	signoff run signoff/celaeno_lpm.toml --only lock,design,bench,mutants,coverage -j 6
	signoff run signoff/lpm_pipe.toml --only design

# Early sign-off: constraints and taps of the placed partition, constraints of the top
early: lpm_pipe-place
	@$(MAKE) --no-print-directory celaeno_lpm-synth PIPE_ABSTRACT_SOURCE=4_place
	signoff run signoff/lpm_pipe.toml --early $(BUILD)/lpm_pipe/4_place.odb --out $(BUILD)/signoff_early_pipe
	signoff run signoff/celaeno_lpm.toml --early $(BUILD)/celaeno_lpm/1_synth.v --out $(BUILD)/signoff_early_top

# Floorplan and scan targets of the placed partition
ci-check: lpm_pipe-place
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py $(BUILD)/lpm_pipe/4_place.odb flow/lpm_pipe.mk

# Four-state reset check in Icarus, both release orders
x-check:
	bash tests/x_check.sh

# Both error counters driven to saturation in Verilator, too long for sign-off's bench
saturation:
	bash tests/saturation.sh

# Directed test of the spine's request pools alone, in Verilator
spine-test:
	bash tests/spine_pool.sh

ci: bench early ci-check x-check saturation spine-test

# Whole sign-off of both levels, the supply sensitivity of the signed-off netlists, then
# the project's own checks. This takes hours and stays outside CI. RECORD=--record writes
# both verdicts to runs/signoff.csv. The top's levels check reads the partition's recorded
# run, so the partition goes first.
.PHONY: signoff checks script-tests
RECORD ?=
signoff: celaeno_lpm-route
	signoff run signoff/lpm_pipe.toml -j 8 $(RECORD)
	signoff run signoff/celaeno_lpm.toml -j 8 $(RECORD)
	@$(MAKE) --no-print-directory sensitivity
	scripts/checks.sh

checks:
	scripts/checks.sh

# Each of the project's checks must fail on a bad input.
script-tests:
	status=0; for test in tests/scripts/*.sh; do \
	  if bash $$test > build/$$(basename $$test .sh)_test.log 2>&1; then echo "PASS $$test"; \
	  else echo "FAIL $$test"; status=1; fi; \
	done; exit $$status

# Virus vector set
# The committed tables in tests/cases must match their generator. The bench's virus run
# then prints the port values of every core_clk edge in the power window, and
# build/vectors/virus_ports.txt keeps them, 3,000 lines.
.PHONY: vectors
VECTORS := $(BUILD)/vectors
VECTOR_SOURCES = $(shell $(PYTHON) -c 'import glob, json; d = json.load(open("design.json")); \
  s = [p for pattern in d["files"] for p in sorted(glob.glob(pattern))]; \
  print(" ".join(dict.fromkeys(s + sorted(glob.glob("tb/models/*.sv")) + d["bench"]["files"])))')
VECTOR_COLUMNS := cycle ns core_rst_n ring_rst_n scan_en \
  $(foreach k,0 1 2 3,p$(k)_req_valid p$(k)_req_addr p$(k)_req_tag p$(k)_req_ready \
    p$(k)_rsp_valid p$(k)_rsp_hop p$(k)_rsp_tag p$(k)_rsp_miss) \
  ring_in_valid ring_in_data ring_out_valid ring_out_data
vectors:
	$(PYTHON) tests/virus_vectors.py --check
	@mkdir -p $(VECTORS)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module celaeno_lpm_tb \
	  -Irtl -Itb --Mdir $(VECTORS)/obj -o bench $(VECTOR_SOURCES) > $(VECTORS)/build.log 2>&1
	$(VECTORS)/obj/bench +test=virus +period_ns=0.833 +vectors > $(VECTORS)/virus.log
	grep -q "^BENCH PASS" $(VECTORS)/virus.log
	{ echo "# Written by make vectors from the bench's +test=virus run, one line per core_clk edge"; \
	  echo "# $(VECTOR_COLUMNS)"; sed -n 's/^VECTOR //p' $(VECTORS)/virus.log; } > $(VECTORS)/virus_ports.txt
	test "$$(grep -vc '^#' $(VECTORS)/virus_ports.txt)" -eq 3000
	grep "^FIGURE virus" $(VECTORS)/virus.log

# Supply sensitivity
# The delay ratio of each cell class at 1, 2 and 3% less supply, from ngspice on the kit's
# transistor models at the median slew and load of the signed-off netlists and parasitics.
# The committed table in flow/ must match the regenerated one.
.PHONY: sensitivity
SENSITIVITY := $(BUILD)/sensitivity
sensitivity: kit
	FLAT_LIB_DIR=$(KIT_COPY) FLAT_TOP_DIR=$${FLAT_TOP_DIR:-$(BUILD)/signoff/celaeno_lpm} \
	  FLAT_PIPE_DIR=$${FLAT_PIPE_DIR:-$(BUILD)/signoff/lpm_pipe} \
	  $(PYTHON) scripts/supply_sensitivity.py --build $(SENSITIVITY) --liberty $(KIT_LIB_DIR)
	$(PYTHON) scripts/supply_sensitivity.py --check --build $(SENSITIVITY)

ifdef LEVEL
include flow/$(LEVEL).mk

# Settings that a level may leave out
export SYNTH_BLACKBOXES ?=
export PDN_PIN_LAYERS ?=
export PDN_PINS_TCL ?=
export SCAN_CHAINS ?= 0
export SCAN_STITCH_TCL ?= flow/scripts/scan_stitch.tcl
export SYNTH_KEEP ?=
IMAGE_PLACE_WIDTH ?= 900
export FANOUT_TREE_NETS ?=
export FANOUT_TREE_GROUP ?= 24
export FANOUT_TREE_BUFFER ?= BUFx4f_ASAP7_75t_L
export MIN_CLOCK_ROUTING_LAYER ?= $(MIN_ROUTING_LAYER)
export CLOCK_GATE_SINKS ?= 16
export CLOCK_MACRO_GROUP_UM ?= 0
export CLOCK_MACRO_LEVELS ?= 1
export SETUP_MARGIN_PS ?= 0
export HOLD_MARGIN_PS ?= 0
export ROUTE_HOLD_MARGIN_PS ?= $(HOLD_MARGIN_PS)
export DETAILED_ROUTE_ITERATIONS ?= 64
# The timing ECO on the extracted routes keeps 8 ps of hold, because flat timing reads
# hold inside a partition 4 to 6 ps worse than the partition's own run.
export ECO_HOLD_MARGIN_PS ?= 8
export REPAIR_MAX_WIRE_UM ?=
export MACRO_GDS ?=
export BLACK_BOX_CELLS ?=
CTS_TCL ?= flow/scripts/cts.tcl
# A level may wrap the timing ECO in a script of its own, flow/LEVEL/eco.tcl.
ECO_TCL := $(firstword $(wildcard flow/$(LEVEL)/eco.tcl) flow/scripts/eco.tcl)
# A level may wrap the final stage too, flow/LEVEL/final.tcl, with scripts of its own
# (FINAL_INPUTS).
FINAL_TCL := $(firstword $(wildcard flow/$(LEVEL)/final.tcl) flow/scripts/final.tcl)
FINAL_INPUTS := $(if $(wildcard flow/$(LEVEL)/final.tcl),$(wildcard flow/$(LEVEL)/hold_swap.tcl))
CTS_INPUTS ?=
LEVEL_INPUTS ?=

OUT := $(BUILD)/$(LEVEL)
export OUT_DIR := $(OUT)
export LOG_DIR := $(OUT)/logs
export REPORTS_DIR := $(OUT)/reports
STAMPS := $(OUT)/stamps
export VERILOG_FILES := $(shell $(PYTHON) flow/scripts/design_files.py $(DESIGN_JSON))

# Stage hashes
# A stage's hash covers the previous stage's hash and the content of its own inputs, so a
# stage reruns exactly when something upstream of it changed, whatever the file dates.
digest = $(shell { echo $(1); cat $(2); } | sha256sum | cut -c1-16)
OPENROAD_COMMON := flow/scripts/open.tcl flow/scripts/supplies.tcl flow/asap7.mk flow/$(LEVEL).mk $(SDC_FLOW)
HASH_synth := $(call digest,synth,$(VERILOG_FILES) flow/scripts/synth.tcl flow/asap7.mk flow/$(LEVEL).mk)
HASH_floorplan := $(call digest,$(HASH_synth) $(THREADS),$(OPENROAD_COMMON) \
  flow/scripts/floorplan.tcl flow/scripts/scan_replace.tcl flow/scripts/tapcell.tcl $(FLOORPLAN_PY) $(LEVEL_INPUTS))
HASH_pdn := $(call digest,$(HASH_floorplan),$(OPENROAD_COMMON) flow/scripts/pdn.tcl $(PDN_TCL) $(PDN_PINS_TCL))
HASH_place := $(call digest,$(HASH_pdn),$(OPENROAD_COMMON) flow/scripts/place.tcl $(SCAN_STITCH_TCL) \
  flow/scripts/fanout_tree.tcl flow/scripts/report.tcl flow/scripts/image.tcl)
HASH_cts := $(call digest,$(HASH_place),$(OPENROAD_COMMON) $(CTS_TCL) flow/scripts/clock_tree.tcl \
  flow/scripts/report.tcl $(CTS_INPUTS))
HASH_wires := $(call digest,$(HASH_cts),$(OPENROAD_COMMON) flow/scripts/route.tcl flow/scripts/report.tcl)
HASH_eco := $(call digest,$(HASH_wires),$(OPENROAD_COMMON) flow/scripts/extract.tcl $(sort flow/scripts/eco.tcl $(ECO_TCL)) \
  flow/scripts/report.tcl $(wildcard flow/$(LEVEL)/eco_reroute.tcl))
HASH_route := $(call digest,$(HASH_eco),$(OPENROAD_COMMON) $(sort flow/scripts/final.tcl $(FINAL_TCL)) $(FINAL_INPUTS) flow/scripts/supplies.tcl \
  flow/scripts/clock_tree.tcl flow/scripts/report.tcl flow/scripts/stream.py flow/scripts/image.tcl)

# A stage is stale when its stamp holds another hash or its result is missing.
stale = $(if $(and $(wildcard $(2)),$(filter $(HASH_$(1)),$(file <$(STAMPS)/$(1)))),,FORCE)

# Run a tool into its log, give its time, and show the log's end if it fails.
run = @start=$$SECONDS; $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -n 40 $(LOG_DIR)/$(2).log; exit 1; }; \
  echo "  $(2): $$((SECONDS - start)) s"
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: $(addprefix stage-,$(TARGETS))
stage-synth: $(STAMPS)/synth
	@true
stage-floorplan: $(STAMPS)/floorplan
	@true
stage-pdn: $(STAMPS)/pdn
	@true
stage-place: $(STAMPS)/place
	@true
stage-cts: $(STAMPS)/cts
	@true
stage-route: $(STAMPS)/route
	@true

$(STAMPS)/synth: $(call stale,synth,$(OUT)/1_synth.v)
	@mkdir -p $(OUT) $(LOG_DIR) $(REPORTS_DIR) $(STAMPS)
	@echo "$(LEVEL): synthesis"
	$(call run,yosys -c flow/scripts/synth.tcl,1_synth)
	@awk '/cells$$/ {print "  " $$1 " cells, " $$2 " um2 with macros"; exit}' $(REPORTS_DIR)/synth_stat.txt
	@echo $(HASH_synth) > $@

$(STAMPS)/floorplan: $(call stale,floorplan,$(OUT)/2_floorplan.odb) | $(STAMPS)/synth
	@echo "$(LEVEL): floorplan"
	$(call run,$(OPENROAD) flow/scripts/floorplan.tcl,2_1_floorplan)
	$(call run,$(OPENROAD) -python $(FLOORPLAN_PY) $(OUT)/2_1_floorplan.odb $(OUT)/2_2_macros.odb,2_2_macros)
	$(call run,$(OPENROAD) flow/scripts/tapcell.tcl,2_3_tapcell)
	@echo $(HASH_floorplan) > $@

$(STAMPS)/pdn: $(call stale,pdn,$(OUT)/3_pdn.odb) | $(STAMPS)/floorplan
	@echo "$(LEVEL): power grid"
	$(call run,$(OPENROAD) flow/scripts/pdn.tcl,3_pdn)
	@echo $(HASH_pdn) > $@

$(STAMPS)/place: $(call stale,place,$(OUT)/4_place.odb) | $(STAMPS)/pdn
	@echo "$(LEVEL): placement"
	$(call run,$(OPENROAD) flow/scripts/place.tcl,4_place)
	$(call run,IMAGE_DB=4_place.odb IMAGE_NAME=4_place.png IMAGE_WIDTH=$(IMAGE_PLACE_WIDTH) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/image.tcl,4_place_image)
	@sed 's/^/  /' $(REPORTS_DIR)/4_place.txt
	@echo $(HASH_place) > $@

$(STAMPS)/cts: $(call stale,cts,$(OUT)/5_cts.odb) | $(STAMPS)/place
	@echo "$(LEVEL): clock tree"
	$(call run,$(OPENROAD) $(CTS_TCL),5_cts)
	@sed 's/^/  /' $(REPORTS_DIR)/5_cts_clock.txt $(REPORTS_DIR)/5_cts.txt
	@echo $(HASH_cts) > $@

# The route stage keeps its routed database, so a change to fill, extraction or the
# views does not route again.
$(STAMPS)/wires: $(call stale,wires,$(OUT)/6_2_route.odb) | $(STAMPS)/cts
	@echo "$(LEVEL): routing"
	$(call run,$(OPENROAD) flow/scripts/route.tcl,6_route)
	@sed 's/^/  /' $(REPORTS_DIR)/6_1_global.txt
	@echo "  routing violations $$(grep -c 'violation type' $(REPORTS_DIR)/6_2_route_drc.rpt || true)"
	@echo $(HASH_wires) > $@

$(STAMPS)/eco: $(call stale,eco,$(OUT)/6_3_eco.odb) | $(STAMPS)/wires
	@echo "$(LEVEL): timing ECO"
	$(call run,$(OPENROAD) flow/scripts/extract.tcl,6_3_extract)
	$(call run,$(OPENROAD) $(ECO_TCL),6_3_eco)
	@grep -h 'FLW-0030' $(LOG_DIR)/6_3_eco.log | sed 's/^/  /'
	@echo "  routing violations $$(grep -c 'violation type' $(REPORTS_DIR)/6_3_eco_drc.rpt || true)"
	@echo $(HASH_eco) > $@

$(STAMPS)/route: $(call stale,route,$(OUT)/6_final.gds) | $(STAMPS)/eco
	@echo "$(LEVEL): fill, final views and GDS"
	$(call run,$(OPENROAD) $(FINAL_TCL),6_final)
	$(call run,$(PYTHON) flow/scripts/stream.py $(OUT)/6_final.def $(OUT)/6_final.gds,6_stream)
	$(call run,IMAGE_DB=6_final.odb IMAGE_NAME=6_final.png IMAGE_ROUTED=1 IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/image.tcl,6_final_image)
	@sed 's/^/  /' $(REPORTS_DIR)/6_final_clock.txt $(REPORTS_DIR)/6_final.txt
	@echo $(HASH_route) > $@

ifdef LEVEL_RULES
include $(LEVEL_RULES)
endif

# Views for the level above
# The netlists, abstract and parasitics come from the final database first, because the
# timing models and the constraints of each mode are read on those parasitics. Each
# corner's model and each mode's constraints take a session of their own. Every view is
# then read back by a tool that uses it.
VIEWS_DIR := $(OUT)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift bist
VIEW_SDC_DIR ?= constraints
VIEW_NAME := $(VIEWS_DIR)/$(DESIGN_NAME)
VIEW_FINAL := $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_pg.v $(VIEW_CORNERS:%=$(VIEW_NAME)_%.spef)
VIEW_FILES := $(VIEW_NAME).gds $(VIEW_FINAL) $(VIEW_CORNERS:%=$(VIEW_NAME)_%.lib) $(VIEW_MODES:%=$(VIEW_NAME)_%.sdc)
VIEW_READS := $(VIEW_MODES:%=$(REPORTS_DIR)/7_views_%.txt) \
  $(addprefix $(REPORTS_DIR)/7_views_,macro.txt supplies.txt gds.txt)

# The top reads each partition's own views in place of the abstract it was built on.
ifdef PIPE_ABSTRACT
PARTITION_VIEWS := $(BUILD)/lpm_pipe/views
export VIEW_PARTITIONS := lpm_pipe
else
export VIEW_PARTITIONS :=
endif
view_of = $(if $(PARTITION_VIEWS),$(subst $(PIPE_ABSTRACT)/,$(PARTITION_VIEWS)/,$(1)),$(1))
export VIEW_MACRO_LEFS := $(call view_of,$(MACRO_LEFS))
export VIEW_MACRO_SLOW_LIBS := $(call view_of,$(MACRO_SLOW_LIBS))
export VIEW_MACRO_FAST_LIBS := $(call view_of,$(MACRO_FAST_LIBS))
VIEW_PARTITION_FILES := $(if $(PARTITION_VIEWS),$(filter $(PARTITION_VIEWS)/%,$(VIEW_MACRO_LEFS) $(VIEW_MACRO_SLOW_LIBS) $(VIEW_MACRO_FAST_LIBS)))

stage-views: $(VIEW_FILES) $(VIEW_READS)
	@sed 's/^/  /' $(VIEW_READS)
	$(view_check)

$(VIEW_NAME).gds: $(STAMPS)/route
	@mkdir -p $(@D)
	cp $(OUT)/6_final.gds $@

$(VIEW_FINAL) &: $(STAMPS)/route flow/scripts/views_final.tcl
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	@echo "$(LEVEL): abstract, netlists and parasitics"
	$(call run,$(OPENROAD) flow/scripts/views_final.tcl,7_views_final)

$(VIEW_NAME)_%.lib: $(VIEW_NAME)_%.spef flow/scripts/views.tcl flow/scripts/model_ocv.tcl $(SDC_FLOW)
	@echo "$(LEVEL): $* timing model"
	$(call run,VIEW_CORNER=$* $(OPENROAD) flow/scripts/views.tcl,7_views_$*)

$(VIEW_NAME)_%.sdc: $(VIEW_SDC_DIR)/$(DESIGN_NAME)_%.sdc $(SDC_FLOW) $(VIEW_CORNERS:%=$(VIEW_NAME)_%.spef) \
    flow/scripts/views_sdc.tcl
	@echo "$(LEVEL): $* constraints"
	$(call run,VIEW_MODE=$* VIEW_SDC=$< $(OPENROAD) flow/scripts/views_sdc.tcl,7_views_$*)

# Read-back
$(REPORTS_DIR)/7_views_%.txt: $(VIEW_NAME).v $(VIEW_NAME)_%.sdc $(VIEW_CORNERS:%=$(VIEW_NAME)_%.spef) \
    $(VIEW_PARTITION_FILES) $(OUT)/6_final.def flow/scripts/views_read.tcl
	@echo "$(LEVEL): $* views read back"
	$(call run,VIEW_MODE=$* $(OPENROAD) flow/scripts/views_read.tcl,7_views_read_$*)

$(REPORTS_DIR)/7_views_macro.txt: $(VIEW_NAME).lef $(VIEW_CORNERS:%=$(VIEW_NAME)_%.lib) $(VIEW_NAME)_func.sdc \
    flow/scripts/views_read_macro.tcl
	@echo "$(LEVEL): abstract and timing models read back"
	$(call run,$(OPENROAD) flow/scripts/views_read_macro.tcl,7_views_read_macro)

$(REPORTS_DIR)/7_views_supplies.txt: $(VIEW_NAME)_pg.v $(VIEW_PARTITION_FILES) flow/scripts/views_read_supplies.tcl
	@echo "$(LEVEL): netlist with supplies read back"
	$(call run,$(OPENROAD) flow/scripts/views_read_supplies.tcl,7_views_read_supplies)

$(REPORTS_DIR)/7_views_gds.txt: $(VIEW_NAME).gds $(VIEW_NAME).lef scripts/views_read_gds.py
	@echo "$(LEVEL): GDS read back"
	$(call run,$(PYTHON) scripts/views_read_gds.py $< $(VIEW_NAME).lef $@ $(DESIGN_NAME) '$(BLACK_BOX_CELLS)',7_views_read_gds)

# Views against sign-off
# Each level compares its read-backs with its own sign-off report. The top also compares
# the partition's models with the abstract that it was built and signed off on, because
# that abstract is made at the top's level and the top's read-back times the partition by
# those models. A missing model, abstract, read-back or sign-off report stops the check
# with exit 2, so views made before sign-off fail here. The check takes a second and runs
# every time, since a later sign-off rewrites the report that it reads.
.PHONY: stage-views-check
VIEW_CHECK_ARGS := --slack $(BUILD)/signoff/$(DESIGN_NAME)/report.json $(VIEW_MODES:%=$(REPORTS_DIR)/7_views_%.txt) \
  $(foreach partition,$(VIEW_PARTITIONS),$(foreach corner,$(VIEW_CORNERS),--model $(partition)_$(corner) \
    $(PARTITION_VIEWS)/$(partition)_$(corner).lib $(PIPE_ABSTRACT)/$(partition)_$(corner).lib))
view_check = @echo "$(LEVEL): views against sign-off"; status=0; \
  $(PYTHON) scripts/views_check.py $(VIEW_CHECK_ARGS) > $(REPORTS_DIR)/7_views_check.txt || status=$$?; \
  sed 's/^/  /' $(REPORTS_DIR)/7_views_check.txt; exit $$status

stage-views-check:
	@mkdir -p $(REPORTS_DIR)
	$(view_check)
endif

# Hand-off views of both levels, each read back. The top's read-back needs the
# partition's views.
.PHONY: views views-check
views:
	@$(MAKE) --no-print-directory lpm_pipe-views
	@$(MAKE) --no-print-directory celaeno_lpm-views

# The views check alone, on the views and sign-off reports in place, at both levels
views-check:
	status=0; for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level stage-views-check || status=1; \
	done; exit $$status
