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

.PHONY: FORCE all synth floorplan scan pdn place check-floorplan ring-drc early signoff-ci ci picture routed-picture clean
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

# SRAM LEFs for the flow
# The flow reads each SRAM through a copy whose input pins' gate areas count
# the macro's own wire, so that antenna check and repair see the ratio that
# the GDS has (flow/sram_antenna_lef.py). The limit is the technology LEF's
# ANTENNACUMAREARATIO on the metals. Views, GDS and read-back keep the kit's.
SRAM_LEFS := $(foreach m,$(SRAMS),$(BUILD)/lef/$(m).lef)

$(BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef flow/sram_antenna_lef.py
	@mkdir -p $(@D)
	python3 flow/sram_antenna_lef.py $< $@ --limit 200

# Synthesis
synth: $(RESULTS)/1_synth.odb

INPUTS_synth := $(wildcard rtl/*.sv) flow/config.mk flow/synth.sdc flow/sram_antenna_lef.py
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.md5 | $(SRAM_LEFS)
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

INPUTS_place := flow/place.tcl flow/spares.tcl flow/scan_chains.tcl flow/rc.tcl
$(RESULTS)/3_place.odb: $(RESULTS)/2_3_pdn.odb $(STAMPS)/place.md5
	$(OPENROAD) -log $(RESULTS)/3_place.log flow/place.tcl
	$(call check_log,$(RESULTS)/3_place.log)
	@cat $(RESULTS)/3_place_slack.rpt

# Checks
check-floorplan: $(RESULTS)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

SIGNOFF_CONFIG := signoff/channel_estimator_lp.toml

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci: signoff-ci place early check-floorplan

# Unit benches, lint, the gate cell model, the late-gate copies and the
# mutant survivors, outside CI (about 25 minutes)
# Every step runs, and the target fails at the end if any of them failed.
.PHONY: unit-tests
unit-tests:
	@mkdir -p build/unit; : > build/unit/steps.txt
	@step() { name=$$1; shift; echo "== $$name: $$*"; \
	  if "$$@"; then echo "$$name passed" >> build/unit/steps.txt; \
	  else echo "$$name FAILED" >> build/unit/steps.txt; fi; }; \
	step lint tests/unit/lint.sh; \
	step gate-cell tests/unit/check_gate_cell.sh; \
	step benches tests/unit/run.sh; \
	step core-units python3 tests/unit/run_core_units.py; \
	step transform-engine python3 tests/unit/run_transform_engine.py; \
	step late-gates python3 tests/unit/run_late_gates.py; \
	step survivors python3 tests/unit/run_survivors.py; \
	step feed-check python3 flow/power/feed_check.py --self-test
	@cat build/unit/steps.txt
	@! grep -q FAILED build/unit/steps.txt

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

# Board reset window
# Where a fall of brd_rst_n at its pad meets the brd_clk edge that the board
# reset's second synchronizer first samples it at, from the same database.
.PHONY: reset-window
reset-window:
	@mkdir -p $(dir $(RING_ODB))logs
	for corner in slow fast; do \
	  WINDOW_CORNER=$$corner WINDOW_ODB=$(RING_ODB) WINDOW_SPEF=$(RING_SPEF) \
	    $(ROUTE_OPENROAD) -log $(dir $(RING_ODB))logs/reset_window_$$corner.log scripts/reset_window.tcl > /dev/null || exit 1; \
	  grep '^reset_window' $(dir $(RING_ODB))logs/reset_window_$$corner.log | sort -u; \
	done

# Earlier releases
# Each release is rebuilt and signed off by its own commit's make signoff, in
# an export of that commit under build/, so that its flow, RTL and bench are
# exactly those of the release.
RELEASE_1.0 := ab5c123
RELEASE_1.1 := 6308378

.PHONY: signoff-1.0 signoff-1.1
signoff-1.0 signoff-1.1: signoff-%:
	rm -rf build/release-$*
	@mkdir -p build/release-$*
	git archive $(RELEASE_$*) | tar -x -C build/release-$*
	$(MAKE) -C build/release-$* signoff NUM_CORES=$(NUM_CORES)
