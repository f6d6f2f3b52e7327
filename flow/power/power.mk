# Power-virus activity, power by unit and hot spots

# Any routed database can be the subject, for example POWER_ODB=build/route2/6_final.odb.
POWER_ODB ?= $(or $(FINAL_ODB),build/route/6_final.odb)
POWER_RUN = build/power/$(notdir $(patsubst %/,%,$(dir $(POWER_ODB))))_$(basename $(notdir $(POWER_ODB)))
POWER_THREADS ?= 4
export POWER_THREADS

POWER_OPENROAD = openroad -no_splash -exit -threads $(POWER_THREADS)

.PHONY: power-activity power-units power-summary power-ir hotspots strap-trial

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
power-units: $(POWER_RUN)/units/virus/instances.txt $(POWER_RUN)/units/header/instances.txt

$(POWER_RUN)/units/%/instances.txt: $(POWER_RUN)/activity/windows.txt $(POWER_RUN)/parasitics.spef \
    flow/power/units.tcl flow/power/annotate.tcl flow/power/instances.tcl
	@mkdir -p $(@D)
	POWER_ODB=$(POWER_ODB) POWER_SAIF=$(POWER_RUN)/activity/$*.saif POWER_SCOPE=activity_tb/bench/dut \
	  POWER_SPEF=$(POWER_RUN)/parasitics.spef POWER_OUT=$(@D) \
	  $(POWER_OPENROAD) -log $(@D)/units.log flow/power/units.tcl

# Write the summary into the documents
power-summary: power-units flow/power/summary.py
	python3 flow/power/summary.py $(POWER_RUN) --doc doc/ir/activity.rst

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

strap-trial: flow/pdn_hotspots.tcl flow/power/strap_trial.sh
	TRIAL_DOC=doc/ir TRIAL_LIST=$(HOTSPOT_LIST) flow/power/strap_trial.sh $(POWER_RUN) $(STRAP_PLACED) $(STRAP_FIXES)
