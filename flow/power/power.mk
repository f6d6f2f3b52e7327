# Power-virus activity, power by unit and hot spots

# Any routed database can be the subject, for example POWER_ODB=build/route2/6_final.odb.
POWER_ODB ?= $(or $(FINAL_ODB),build/route/6_final.odb)
POWER_RUN = build/power/$(notdir $(patsubst %/,%,$(dir $(POWER_ODB))))_$(basename $(notdir $(POWER_ODB)))
POWER_THREADS ?= 4
export POWER_THREADS

POWER_OPENROAD = openroad -no_splash -exit -threads $(POWER_THREADS)

.PHONY: power-activity power-units power-summary power-estimate tree-trial power-ir hotspots strap-trial spread-list release-spot-list

# Extract the database
# extract.tcl adds .spef to the name and writes the two corners beside it.
$(POWER_RUN)/parasitics.spef: $(POWER_ODB) flow/extract.tcl
	@mkdir -p $(POWER_RUN)
	EXTRACT_ODB=$(POWER_ODB) EXTRACT_SPEF=$(POWER_RUN)/parasitics \
	  $(POWER_OPENROAD) -log $(POWER_RUN)/extract.log flow/extract.tcl

# Simulate the workload on the netlist and dump both windows
power-activity: $(POWER_RUN)/activity/windows.txt

$(POWER_RUN)/activity/windows.txt: $(POWER_ODB) flow/power/activity.sh flow/power/activity_tb.sv \
    flow/power/saif_window.py
	flow/power/activity.sh $(POWER_ODB)

# Report every instance in each window
# POWER_SPEF can name an extraction made elsewhere, such as the closure
# stage's, in place of a new one.
POWER_SPEF ?= $(POWER_RUN)/parasitics.spef
power-units: $(POWER_RUN)/units/virus/instances.txt $(POWER_RUN)/units/header/instances.txt

$(POWER_RUN)/units/%/instances.txt: $(POWER_RUN)/activity/windows.txt $(POWER_SPEF) \
    flow/power/units.tcl flow/power/annotate.tcl flow/power/instances.tcl
	@mkdir -p $(@D)
	POWER_ODB=$(POWER_ODB) POWER_SAIF=$(POWER_RUN)/activity/$*.saif POWER_SCOPE=activity_tb/bench/dut \
	  POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(@D) \
	  $(POWER_OPENROAD) -log $(@D)/units.log flow/power/units.tcl

# Write the summary into the documents
POWER_DOC ?= doc/ir/activity.rst
power-summary: power-units flow/power/summary.py
	python3 flow/power/summary.py $(POWER_RUN) --doc $(POWER_DOC) \
	  --command "make power-summary POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_DOC=$(POWER_DOC)"

# Estimate both windows from placement parasitics
# This is for placed and clock-tree databases, which have no extraction, and
# writes its summary beside the run unless POWER_ESTIMATE_DOC names a
# document. POWER_SPEF is taken out of the environment, since annotate.tcl
# would read it in place of the estimate.
POWER_ESTIMATE_DOC ?= $(POWER_RUN)/estimate.rst
power-estimate: $(POWER_RUN)/estimate/virus/instances.txt $(POWER_RUN)/estimate/header/instances.txt \
    flow/power/summary.py
	python3 flow/power/summary.py $(POWER_RUN) --units estimate --doc $(POWER_ESTIMATE_DOC) \
	  --command "make power-estimate POWER_ODB=$(POWER_ODB) POWER_ESTIMATE_DOC=$(POWER_ESTIMATE_DOC)"

$(POWER_RUN)/estimate/%/instances.txt: $(POWER_RUN)/activity/windows.txt \
    flow/power/units.tcl flow/power/annotate.tcl flow/power/instances.tcl
	@mkdir -p $(@D)
	env -u POWER_SPEF POWER_ODB=$(POWER_ODB) POWER_SAIF=$(POWER_RUN)/activity/$*.saif \
	  POWER_SCOPE=activity_tb/bench/dut POWER_OUT=$(@D) \
	  $(POWER_OPENROAD) -log $(@D)/units.log flow/power/units.tcl

# Resize the clock trees of a copy of a clock-tree database and estimate it
# with the activity of the original, for example
# make tree-trial POWER_ODB=build/route/4_cts.odb TRIAL_UPPER=sg13g2_buf_16 TRIAL_LOADS=keep
TRIAL_LEAF ?= sg13g2_buf_4
TRIAL_UPPER ?= sg13g2_buf_8
TRIAL_LOADS ?= drop
TRIAL_RUN = $(POWER_RUN)_trial_$(TRIAL_LEAF)_$(TRIAL_UPPER)_$(TRIAL_LOADS)
tree-trial: $(POWER_RUN)/activity/windows.txt flow/power/tree_trial.tcl flow/power/units.tcl \
    flow/power/annotate.tcl flow/power/instances.tcl flow/power/summary.py
	@mkdir -p $(TRIAL_RUN)/estimate/virus $(TRIAL_RUN)/estimate/header
	ln -sfn $(abspath $(POWER_RUN)/activity) $(TRIAL_RUN)/activity
	TRIAL_IN=$(POWER_ODB) TRIAL_OUT=$(TRIAL_RUN)/trial.odb TRIAL_LEAF=$(TRIAL_LEAF) TRIAL_UPPER=$(TRIAL_UPPER) \
	  TRIAL_LOADS=$(TRIAL_LOADS) $(POWER_OPENROAD) -log $(TRIAL_RUN)/trial.log flow/power/tree_trial.tcl
	for window in virus header; do \
	  env -u POWER_SPEF POWER_ODB=$(TRIAL_RUN)/trial.odb POWER_SAIF=$(POWER_RUN)/activity/$$window.saif \
	    POWER_SCOPE=activity_tb/bench/dut POWER_OUT=$(TRIAL_RUN)/estimate/$$window \
	    $(POWER_OPENROAD) -log $(TRIAL_RUN)/estimate/$$window/units.log flow/power/units.tcl || exit 1; \
	done
	python3 flow/power/summary.py $(TRIAL_RUN) --units estimate --doc $(TRIAL_RUN)/estimate.rst \
	  --command "make tree-trial POWER_ODB=$(POWER_ODB) TRIAL_LEAF=$(TRIAL_LEAF) TRIAL_UPPER=$(TRIAL_UPPER) TRIAL_LOADS=$(TRIAL_LOADS)"

# Drop maps of both windows
power-ir: $(POWER_RUN)/summary.json

$(POWER_RUN)/summary.json: $(POWER_RUN)/activity/windows.txt $(POWER_RUN)/parasitics.spef \
    flow/power/ir.sh flow/power/ir.tcl flow/power/annotate.tcl flow/power/instances.tcl flow/power/drop_map.py
	POWER_SPEF=$(POWER_RUN)/parasitics.spef flow/power/ir.sh $(POWER_ODB)

# Hot spots of both rails
# The finder needs the maps whatever their verdict, so a drop over the limit
# does not stop it, but a run of ir.sh that leaves no fresh maps does.
hotspots: $(POWER_RUN)/activity/windows.txt $(POWER_RUN)/parasitics.spef flow/power/hotspots.py
	[ $(POWER_RUN)/summary.json -nt $(POWER_RUN)/activity/windows.txt ] \
	  || POWER_SPEF=$(POWER_RUN)/parasitics.spef flow/power/ir.sh $(POWER_ODB) \
	  || [ $(POWER_RUN)/summary.json -nt $(POWER_RUN)/activity/windows.txt ]
	python3 flow/power/hotspots.py $(POWER_RUN) --doc doc/ir/hotspots.rst

# Straps over the hot spots, one fix at a time on copies of the placed and
# final databases, for example STRAP_FIXES='"VSS1 VSS3" "VDD1"'
# The spots of all its fixes become the list of the flow's strap stage.
STRAP_PLACED ?= $(dir $(POWER_ODB))3_place.odb
STRAP_FIXES ?=

# The spots left in the maps of a final database built with the straps of
# flow/hotspots.txt and the clock spread, for the strap stage's second pass,
# for example POWER_ODB=build/route/6_final.odb
spread-list: $(POWER_RUN)/hotspots.txt
	{ echo "# Generated by make spread-list from $(POWER_RUN)/hotspots.txt (flow/power/hotspots.py), names prefixed s1. Do not edit."; \
	  echo "# Database $$(awk '$$1 == "database" {print $$2}' $(POWER_RUN)/activity/windows.txt), commit $$(git describe --always --dirty)"; \
	  grep '^# name' $<; grep -v '^#' $< | sed 's/^/s1./'; } > $(HOTSPOT_SPREAD_LIST)

# The spots of a release build, for the third and later strap passes
# SPOT_RUN names the run that built POWER_ODB, SPOT_LIST the pass's list and
# SPOT_PREFIX the prefix of its names, for example SPOT_LIST=flow/hotspots_1_2_1.txt
# SPOT_PREFIX=r2.
SPOT_RUN ?= unnamed
SPOT_LIST ?= $(HOTSPOT_RELEASE_LIST)
SPOT_PREFIX ?= r1
release-spot-list: $(POWER_RUN)/hotspots.txt
	{ echo "# Generated by make release-spot-list from $(POWER_RUN)/hotspots.txt (flow/power/hotspots.py), names prefixed $(SPOT_PREFIX). Do not edit."; \
	  echo "# Database $$(awk '$$1 == "database" {print $$2}' $(POWER_RUN)/activity/windows.txt) of run $(SPOT_RUN)"; \
	  grep '^# name' $<; grep -v '^#' $< | sed 's/^/$(SPOT_PREFIX)./'; } > $(SPOT_LIST)
