# Channel estimator build

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
export FLOW_HOME PDK_ROOT

BUILD := build/flow
RESULTS := $(BUILD)/channel_estimator
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/channel_estimator/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/channel_estimator/base

# Flow settings
# The flow SDC leaves scan enable free, so shift paths get repaired too. Until
# it exists the functional SDC stands in.
FLOW_SDC ?= $(firstword $(wildcard constraints/flow.sdc) constraints/func.sdc)
DIE_UM ?= 2342
PLACE_DENSITY ?= 0.60

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
        $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
        $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
GDS := $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds

export SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export FLOW_DIR := flow
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(RESULTS)
export SYNTH_ODB := $(RESULTS)/1_synth.odb
export FLOW_SDC DIE_UM PLACE_DENSITY

OPENROAD := openroad -no_splash -exit -threads $(NUM_CORES)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

# Fail a stage whose SDC names an object that does not exist
define check_log
	@if grep -E 'WARNING STA-[0-9]+.*not found' $(1); then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi
endef

.PHONY: FORCE all synth floorplan scan pdn place check-floorplan ring-drc early signoff-ci signoff-ci-eco ci picture routed-picture clean
.DELETE_ON_ERROR:

all: place check-floorplan

# Stamp each stage's inputs by content
# A stamp is rewritten only when the content of its inputs changes, so a new
# checkout, whose files all carry new dates, reruns only the stages whose
# inputs really differ from the last build.
STAMPS := build/stamps

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(STAMPS)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Synthesis
synth: $(RESULTS)/1_synth.odb

INPUTS_synth := $(wildcard rtl/*.sv) flow/config.mk flow/synth.sdc
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.md5
	@mkdir -p $(RESULTS)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	@grep -E '^ +[0-9]+ +[-0-9.E+]+ +cells$$' $(ORFS_REPORTS)/synth_stat.txt | \
	  awk '{print "synth: " $$1 " cells, ABC buffers included"}'

# Floorplan, scan replacement and power grid
floorplan: $(RESULTS)/2_1_floorplan.odb

INPUTS_floorplan := flow/floorplan.tcl flow/pad_ring.tcl flow/libraries.tcl $(FLOW_SDC)
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.md5
	$(OPENROAD) -log $(RESULTS)/2_1_floorplan.log flow/floorplan.tcl
	$(call check_log,$(RESULTS)/2_1_floorplan.log)

scan: $(RESULTS)/2_2_scan.odb

INPUTS_scan := flow/scan.tcl
$(RESULTS)/2_2_scan.odb: $(RESULTS)/2_1_floorplan.odb $(STAMPS)/scan.md5
	$(OPENROAD) -log $(RESULTS)/2_2_scan.log flow/scan.tcl
	$(call check_log,$(RESULTS)/2_2_scan.log)

pdn: $(RESULTS)/2_3_pdn.odb

INPUTS_pdn := flow/pdn.tcl
$(RESULTS)/2_3_pdn.odb: $(RESULTS)/2_2_scan.odb $(STAMPS)/pdn.md5
	$(OPENROAD) -log $(RESULTS)/2_3_pdn.log flow/pdn.tcl

# Global placement
place: $(RESULTS)/3_place.odb

INPUTS_place := flow/place.tcl flow/scan_chains.tcl flow/rc.tcl
$(RESULTS)/3_place.odb: $(RESULTS)/2_3_pdn.odb $(STAMPS)/place.md5
	$(OPENROAD) -log $(RESULTS)/3_place.log flow/place.tcl
	$(call check_log,$(RESULTS)/3_place.log)
	@cat $(RESULTS)/3_place_slack.rpt

# Checks
check-floorplan: $(RESULTS)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

early: $(RESULTS)/3_place.odb
	signoff run signoff/channel_estimator.toml --early $(RESULTS)/3_place.odb

signoff-ci:
	signoff run signoff/channel_estimator.toml --only lock,design,bench,mutants,coverage

# The release 1.1 sources, with their own folder for the results
signoff-ci-eco: eco-sources
	signoff run signoff/channel_estimator_eco.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/channel_estimator_eco_ci

ci: signoff-ci signoff-ci-eco place early check-floorplan

# Pad ring alone, streamed and run through the kit's DRC deck
RING := $(BUILD)/ring
RING_DRC_CORES ?= $(NUM_CORES)

ring-drc: $(RESULTS)/1_synth.odb flow/ring.tcl flow/pad_ring.tcl
	@mkdir -p $(RING)
	RING_DEF=$(RING)/ring.def $(OPENROAD) -log $(RING)/ring.log flow/ring.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(RING)/ring.lyt --lef-files $(LEFS) --reference-dir $(CURDIR)/$(RING) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	klayout -zz -rd design_name=channel_estimator -rd in_def=$(RING)/ring.def \
	  -rd in_files="$(GDS)" -rd seal_file="" -rd out_file=$(RING)/ring.gds \
	  -rd tech_file=$(RING)/ring.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py
	rm -rf $(RING)/drc
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(RING)/ring.gds \
	  --topcell=channel_estimator --mp=$(RING_DRC_CORES) --run_dir=$(RING)/drc --no_density || true
	python3 scripts/drc_summary.py $(RING)/drc/ring_channel_estimator_full.lyrdb

# Picture of the placed floorplan
picture: $(RESULTS)/3_place.odb
	echo "read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def" | $(OPENROAD)
	klayout -zz -rd layout_file=$(RESULTS)/3_place.def -rd lefs="$(LEFS)" \
	  -rd png=doc/placed_floorplan.png -r flow/picture.py

# Picture of the routed chip
routed-picture: build/route/6_final.def
	klayout -zz -rd layout_file=$< -rd lefs="$(LEFS)" -rd mode=routed \
	  -rd png=doc/routed_chip.png -r flow/picture.py

clean:
	rm -rf $(BUILD)

# Release 1.1 sources
# Release 1.0's RTL, bench and tests stay as they are, so that make still
# rebuilds its database. Release 1.1 changes them by a patch, applied to a
# copy under build/eco, with a design description that points there.
ECO := build/eco
ECO_PATCH := eco/release_1_1.patch

.PHONY: eco-sources
eco-sources: $(ECO)/design.json

INPUTS_eco_sources := $(ECO_PATCH) design.json scripts/eco_design.py $(shell find rtl tb tests -type f | sort)
$(ECO)/design.json: $(STAMPS)/eco_sources.md5
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/tests
	@mkdir -p $(ECO)
	cp -r rtl tb tests $(ECO)/
	patch -p1 -s -d $(ECO) < $(ECO_PATCH)
	python3 scripts/eco_design.py design.json $(ECO) > $@

# Clock tree, routing and hand-off views
include flow/route.mk

# Ring chaining figures
# Clock-to-output at ring_out and the arrival window at ring_in and
# ring_en, from the extracted final database, at the slow and fast corners.
RING_ODB ?= $(ROUTE)/6_final.odb
RING_SPEF ?= $(ROUTE)/5_7_eco_closed

.PHONY: ring-budget
ring-budget:
	@mkdir -p $(dir $(RING_ODB))logs
	for corner in slow fast; do \
	  RING_CORNER=$$corner RING_ODB=$(RING_ODB) RING_SPEF=$(RING_SPEF) \
	    $(ROUTE_OPENROAD) -log $(dir $(RING_ODB))logs/ring_budget_$$corner.log scripts/ring_budget.tcl > /dev/null || exit 1; \
	  grep '^ring_budget' $(dir $(RING_ODB))logs/ring_budget_$$corner.log | sort -u; \
	done

# Functional ECO of release 1.1
include flow/functional_eco.mk

# Full sign-off of release 1.1
# Builds release 1.0's database, applies the ECO, then runs signoff in
# full on the ECO's configuration and the project's own checks on the ECO's
# final database. Those checks run through the release 1.0 targets with
# ROUTE pointed at the ECO's folder, and -o keeps make from rebuilding the
# ECO's databases through the release 1.0 stages there. The hand-off SDC of
# func and bist mode carries the release 1.1 constraints after release 1.0's,
# and the timing models are written from it.
# Every step runs, and the target fails at the end if any of them failed.
# SKIP_RELEASE_BUILD=1 takes release 1.0's database as the build folder
# holds it. Its extraction rules go by file dates, so in a new checkout over
# a kept build folder make would otherwise redo release 1.0's later stages.
ECO_FINAL_ODB := $(ECO_ROUTE)/6_final.odb
ECO_POWER := build/power/eco_6_final
ECO_STEPS := $(MAKE) --no-print-directory ROUTE=$(ECO_ROUTE) -o $(ECO_ROUTE)/5_7_eco_closed.odb \
  -o $(ECO_FINAL_ODB) -o $(ECO_ROUTE)/6_final.def -o $(ECO_ROUTE)/6_final.gds

.PHONY: signoff
signoff:
	$(if $(SKIP_RELEASE_BUILD),,$(MAKE) --no-print-directory $(ROUTE)/6_final.odb)
	$(MAKE) --no-print-directory eco-sources eco-gds
	@mkdir -p $(ECO_ROUTE)/logs; : > $(ECO_ROUTE)/logs/signoff_steps.txt
	@step() { name=$$1; shift; echo "== $$name: $$*"; \
	  if "$$@"; then echo "$$name passed" >> $(ECO_ROUTE)/logs/signoff_steps.txt; \
	  else echo "$$name FAILED" >> $(ECO_ROUTE)/logs/signoff_steps.txt; fi; }; \
	step signoff signoff run signoff/channel_estimator_eco.toml --record; \
	step timing-report $(MAKE) --no-print-directory eco-timing-report; \
	step clock-report $(ECO_STEPS) clock-report CLOCK_ODB=$(ECO_FINAL_ODB); \
	step floorplan env CHECK_ODB=$(ECO_FINAL_ODB) $(ROUTE_OPENROAD) scripts/check_floorplan.tcl; \
	step pinout env PINOUT_ODB=$(ECO_FINAL_ODB) PINOUT_CSV=$(ECO_ROUTE)/pinout.csv \
	  sh -c '$(ROUTE_OPENROAD) flow/pinout.tcl && cmp $(ECO_ROUTE)/pinout.csv doc/pinout.csv'; \
	step scan tests/netlist/run_scan.sh $(ECO_FINAL_ODB); \
	step four-state tests/netlist/run_four_state.sh $(ECO_FINAL_ODB); \
	step bist tests/netlist/run_bist.sh $(ECO_FINAL_ODB); \
	step activity flow/power/activity.sh $(ECO_FINAL_ODB) $(ECO_POWER)/activity; \
	step ir env POWER_SPEF=$(ECO_ROUTE)/5_7_eco_closed.spef POWER_CONFIG=signoff/channel_estimator_eco.toml \
	  flow/power/ir.sh $(ECO_FINAL_ODB) $(ECO_POWER); \
	step hotspots sh -c 'mkdir -p doc/ir/eco && python3 flow/power/hotspots.py $(ECO_POWER) --doc doc/ir/eco/hotspots_final.rst'; \
	step publish python3 flow/power/publish.py $(ECO_POWER) --doc doc/ir/eco; \
	step view-sdc sh -c 'mkdir -p $(ECO_ROUTE)/views && for mode in func bist; do \
	  cat constraints/$$mode.sdc constraints/release_1_1.sdc > $(ECO_ROUTE)/views/$$mode.sdc; done'; \
	step views $(ECO_STEPS) views VIEW_SDC=$(ECO_ROUTE)/views/func.sdc
	@cat $(ECO_ROUTE)/logs/signoff_steps.txt
	@! grep -q FAILED $(ECO_ROUTE)/logs/signoff_steps.txt
