# Functional ECO on the signed-off database

ECO := build/eco
ECO_ROUTE := $(ECO)/route

# The GDS step runs route.mk itself on the ECO's folder, without these rules
ifneq ($(ROUTE),$(ECO_ROUTE))

ECO_STAMPS := $(ECO)/stamps
ECO_SCRIPTS := flow/functional_eco
ECO_START ?= $(ROUTE)/6_final.odb
ECO_START_NETLIST ?= $(RESULTS)/1_synth.v
# Runs repeat exactly only at a fixed thread count
ECO_THREADS ?= 8
ECO_OPENROAD := openroad -no_splash -exit -threads $(ECO_THREADS)

.PHONY: eco-rtl eco-synth eco-apply eco-route eco-close eco-finish eco-gds eco-timing-report

# Stamp each stage's inputs by content
$(ECO_STAMPS)/%.md5: FORCE
	@mkdir -p $(ECO_STAMPS)
	@md5sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched sources
# The Makefile's eco-sources writes the patched copy under build/eco.
eco-rtl: $(ECO)/design.json

# Synthesis of the patched sources, with the settings of the release
# INPUTS_eco_synth is expanded when the stamp is written, after the patch.
eco-synth: $(ECO)/1_synth.v

INPUTS_eco_synth = $(sort $(wildcard $(ECO)/rtl/*.sv)) flow/config.mk flow/synth.sdc
$(ECO_STAMPS)/eco_synth.md5: $(ECO)/design.json

$(ECO)/1_synth.v: $(ECO_STAMPS)/eco_synth.md5
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO)/orfs VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO)/rtl/*.sv)))" clean_synth
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO)/orfs VERILOG_FILES="$(abspath $(sort $(wildcard $(ECO)/rtl/*.sv)))" synth
	cp $(ECO)/orfs/results/ihp-sg13g2/channel_estimator/base/1_2_yosys.v $@
	@grep -E '^ +[0-9]+ +[-0-9.E+]+ +cells$$' $(ECO)/orfs/reports/ihp-sg13g2/channel_estimator/base/synth_stat.txt | \
	  awk '{print "eco-synth: " $$1 " cells, ABC buffers included"}'

# Patch, sweep, spares and placement on the released database
ECO_SPARE_GRID ?= 8
export ECO_SPARE_GRID

eco-apply: $(ECO_ROUTE)/5_1_eco_apply.odb

# The release's database and netlist are stamped by content and never named
# as prerequisites: make would otherwise rebuild the release's stages, whose
# extraction rule goes by file dates.
# The timing estimate after it reads the release's func constraints and the
# release 1.1 additions.
INPUTS_eco_apply = $(ECO_SCRIPTS)/apply.tcl $(ECO_SCRIPTS)/patch.py $(ECO_SCRIPTS)/apply_timing.tcl $(ECO_START) \
  $(ECO_START_NETLIST)
$(ECO_ROUTE)/5_1_eco_apply.odb: $(ECO)/1_synth.v $(ECO_STAMPS)/eco_apply.md5
	@mkdir -p $(ECO_ROUTE)/logs
	ROUTE_DIR=$(ECO_ROUTE) ECO_START=$(ECO_START) ECO_START_NETLIST=$(ECO_START_NETLIST) ECO_NETLIST=$(ECO)/1_synth.v \
	  ECO_SCRIPTS=$(ECO_SCRIPTS) $(ECO_OPENROAD) -log $(ECO_ROUTE)/logs/5_1_eco_apply.log $(ECO_SCRIPTS)/apply.tcl
	ROUTE_DIR=$(ECO_ROUTE) ECO_APPLY_SDC="$(abspath constraints/func.sdc $(ECO_SDC))" \
	  $(ECO_OPENROAD) -log $(ECO_ROUTE)/logs/5_1_eco_apply_timing.log $(ECO_SCRIPTS)/apply_timing.tcl
	@cat $(ECO_ROUTE)/reports/5_1_verify.rpt

# Incremental global and detailed route of the patched nets, with antenna repair
eco-route: $(ECO_ROUTE)/5_2_route.odb

INPUTS_eco_route := $(ECO_SCRIPTS)/route.tcl $(ECO_SCRIPTS)/route_antennas.tcl $(ECO_SCRIPTS)/diodes.tcl $(ECO_SCRIPTS)/hold.tcl $(ECO_SCRIPTS)/covered_wires.py
ECO_DROUTE_END_ITER ?= 20
$(ECO_ROUTE)/5_2_route.odb: $(ECO_ROUTE)/5_1_eco_apply.odb $(ECO_STAMPS)/eco_route.md5
	ROUTE_DIR=$(ECO_ROUTE) ECO_SCRIPTS=$(ECO_SCRIPTS) ECO_DROUTE_END_ITER=$(ECO_DROUTE_END_ITER) \
	  $(ECO_OPENROAD) -log $(ECO_ROUTE)/logs/5_2_route.log $(ECO_SCRIPTS)/route.tcl
	ROUTE_DIR=$(ECO_ROUTE) ECO_SCRIPTS=$(ECO_SCRIPTS) ECO_DROUTE_END_ITER=$(ECO_DROUTE_END_ITER) \
	  $(ECO_OPENROAD) -log $(ECO_ROUTE)/logs/5_2_route_antennas.log $(ECO_SCRIPTS)/route_antennas.tcl
	@cat $(ECO_ROUTE)/reports/5_2_route.rpt

# Constraints of the patched design
# Files in ECO_SDC are read after func.sdc and bist.sdc in those modes.
ECO_SDC ?= $(wildcard constraints/release_1_1.sdc)
ECO_CONSTRAINTS := $(ECO)/constraints
INPUTS_eco_constraints := constraints/func.sdc constraints/bist.sdc constraints/shift.sdc $(ECO_SDC)

$(ECO_CONSTRAINTS)/func.sdc: $(ECO_STAMPS)/eco_constraints.md5
	@mkdir -p $(ECO_CONSTRAINTS)
	for mode in func bist; do \
	  printf 'source %s\n' $(abspath constraints/$$mode.sdc $(ECO_SDC)) > $(ECO_CONSTRAINTS)/$$mode.sdc; done
	ln -sf $(abspath constraints/shift.sdc) $(ECO_CONSTRAINTS)/shift.sdc

# Timing closure by the release's own closure script
# The script runs from a tree of links, so that its relative paths reach the
# patched constraints, and flow/libraries.tcl there holds the start cells in
# place through every legalization and antenna repair.
ECO_CLOSURE := $(ECO)/closure
# Its detailed routes stop after the ECO's pass count, as the route stage's do.
ECO_ENV := ROUTE_DIR=$(CURDIR)/$(ECO_ROUTE) ECO_PROJECT=$(CURDIR) FLOW_DIR=flow FLOW_SDC=constraints/func.sdc \
  ROUTE_THREADS=$(ECO_THREADS) DROUTE_END_ITER=$(ECO_DROUTE_END_ITER)

# route.mk's own eco-closure target closes the release's database, hence
# the other name.
eco-close: $(ECO_ROUTE)/5_7_eco_closed.odb

INPUTS_eco_closure := $(ECO_SCRIPTS)/held_libraries.tcl $(ECO_SCRIPTS)/diodes.tcl $(ECO_SCRIPTS)/hold.tcl flow/eco_closure.sh flow/eco.tcl \
  flow/timing_report.tcl flow/extract.tcl flow/repair.tcl flow/rc.tcl
$(ECO_ROUTE)/5_7_eco_closed.odb: $(ECO_ROUTE)/5_2_route.odb $(ECO_CONSTRAINTS)/func.sdc $(ECO_STAMPS)/eco_closure.md5
	rm -rf $(ECO_CLOSURE)
	mkdir -p $(ECO_CLOSURE)/flow
	ln -s $(abspath flow/eco_closure.sh flow/eco.tcl flow/extract.tcl flow/timing_report.tcl flow/rc.tcl \
	  flow/repair.tcl) $(ECO_CLOSURE)/flow/
	ln -s $(abspath $(ECO_SCRIPTS)/held_libraries.tcl) $(ECO_CLOSURE)/flow/libraries.tcl
	ln -s $(abspath $(ECO_CONSTRAINTS)) $(ECO_CLOSURE)/constraints
	cd $(ECO_CLOSURE) && $(ECO_ENV) flow/eco_closure.sh 5_2_route 5_7_eco_closed

# Timing of every mode at every corner on the closed database
eco-timing-report: $(ECO_ROUTE)/5_7_eco_closed.odb
	@: > $(ECO_ROUTE)/reports/timing.rpt
	cd $(ECO_CLOSURE) && for mode in func shift bist; do for corner in slow typ fast; do \
	  $(ECO_ENV) TIMING_ODB=$(CURDIR)/$(ECO_ROUTE)/5_7_eco_closed.odb TIMING_SPEF=$(CURDIR)/$(ECO_ROUTE)/5_7_eco_closed \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner $(ECO_OPENROAD) -log $(CURDIR)/$(ECO_ROUTE)/logs/timing_$${mode}_$$corner.log \
	  flow/timing_report.tcl || exit 1; done; done
	@cat $(ECO_ROUTE)/reports/timing.rpt

# Fill cells and the final database, DEF and netlist
eco-finish: $(ECO_ROUTE)/6_final.odb

INPUTS_eco_finish := flow/finish.tcl $(ECO_SCRIPTS)/hold.tcl $(ECO_SCRIPTS)/wire_order.py
$(ECO_ROUTE)/6_final.odb: $(ECO_ROUTE)/5_7_eco_closed.odb $(ECO_STAMPS)/eco_finish.md5
	ROUTE_DIR=$(ECO_ROUTE) FLOW_SDC=$(ECO_CONSTRAINTS)/func.sdc \
	  $(ECO_OPENROAD) -log $(ECO_ROUTE)/logs/6_final.log flow/finish.tcl
	$(ECO_OPENROAD) -python $(ECO_SCRIPTS)/wire_order.py $(ECO_ROUTE)/6_final.odb \
	  $(PLATFORM_DIR)/IHP_rcx_patterns.rules $(ECO_ROUTE)/6_final.def $(ECO_ROUTE)/reports/6_wire_order.rpt \
	  > $(ECO_ROUTE)/logs/6_wire_order.log 2>&1 || { tail $(ECO_ROUTE)/logs/6_wire_order.log; exit 1; }
	@grep '^wire_order:' $(ECO_ROUTE)/logs/6_wire_order.log
	ROUTE_DIR=$(ECO_ROUTE) ECO_START=$(ECO_START) ECO_SCRIPTS=$(ECO_SCRIPTS) \
	  $(ECO_OPENROAD) -log $(ECO_ROUTE)/logs/6_frozen.log $(ECO_SCRIPTS)/compare.tcl
	@cat $(ECO_ROUTE)/reports/6_frozen.rpt

$(ECO_ROUTE)/6_final.def $(ECO_ROUTE)/6_final.v: $(ECO_ROUTE)/6_final.odb

# Picture of the ECO's routed chip, new cells red and spares blue
.PHONY: eco-picture
eco-picture: $(ECO_ROUTE)/6_final.def
	klayout -zz -rd layout_file=$< -rd lefs="$(LEFS)" -rd start=$(ECO_ROUTE)/start_cells.txt \
	  -rd png=doc/eco_routed_chip.png -r $(ECO_SCRIPTS)/picture.py

# GDS with seal ring and fill, by the release's own rule
# A second make runs route.mk's rules with ROUTE pointing here. The final
# database counts as old there, so that it builds only the GDS.
eco-gds: $(ECO_ROUTE)/6_final.odb
	$(MAKE) --no-print-directory ROUTE=$(ECO_ROUTE) -o $(ECO_ROUTE)/6_final.odb \
	  $(ECO_ROUTE)/sealring.gds $(ECO_ROUTE)/6_final.gds

endif
