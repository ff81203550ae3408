# prach: implementation flow on OpenROAD-flow-scripts (asap7)

FLOW_HOME   ?= /opt/orfs/flow
BUILD       ?= build/flow-run
NUM_CORES   ?= 8
DESIGN_JSON ?= design.json
SDC         ?= constraints/flow.sdc

export TMPDIR = /tmp

WORK    := $(abspath $(BUILD))
RESULTS := $(WORK)/results/asap7/prach/base
REPORTS := $(WORK)/reports/asap7/prach/base
OUTLINE := $(WORK)/outline.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) \
	NUM_CORES=$(NUM_CORES) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	SDC_FILE=$(abspath $(SDC)) \
	OUTLINE_MK=$(OUTLINE)

.PHONY: synth floorplan gpl grt place cts route final check-floorplan clean-flow

# In a kept build folder, stages whose inputs' content is unchanged are not redone
# (flow/scripts/stage_stamps.py), and each stage records its inputs when done.
STAMPS = python3 flow/scripts/stage_stamps.py --work $(WORK)

# Synthesis, then the starting utilization of the fixed outline (outline.mk)

synth:
	@mkdir -p $(WORK)
	$(STAMPS)
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/outline.tcl RUN_LOG_NAME_STEM=1_3_outline
	$(STAMPS) --record synth

floorplan: synth
	$(ORFS) floorplan
	$(STAMPS) --record floorplan

gpl: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

# Global route alone, to judge a change before detailed routing
grt: cts
	$(ORFS) $(RESULTS)/5_1_grt.odb

place: floorplan
	$(ORFS) place
	$(STAMPS) --record place

cts: place
	$(ORFS) cts
	$(STAMPS) --record cts

route: cts
	$(ORFS) route
	$(STAMPS) --record route

# fill, the final database, GDS and the flow's own reports
final: route
	$(ORFS) finish
	$(STAMPS) --record final

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

clean-flow:
	rm -rf $(WORK)

include flow/signoff.mk
include flow/reports.mk
include flow/sim.mk
include ci.mk

# Layout picture for runs/, cells of each unit colored by their registers' names
PICTURE_STAGE ?= 3_place
PICTURE_PNG   ?= runs/img/trial_place.png
.PHONY: picture
picture:
	PICTURE_ODB=$(RESULTS)/$(PICTURE_STAGE).odb PICTURE_DUMP=$(WORK)/$(PICTURE_STAGE).layout.txt \
	  openroad -no_splash -exit flow/scripts/layout_dump.tcl
	python3 flow/scripts/layout_picture.py $(WORK)/$(PICTURE_STAGE).layout.txt $(PICTURE_PNG) 3

# The ECO variant's final layout, drawn without fill, decap and taps
FINAL_PICTURE_PNG  ?= runs/img/final.png
FINAL_PICTURE_DUMP ?= $(WORK)/6_final.layout.txt
.PHONY: picture-final
picture-final:
	@mkdir -p $(dir $(FINAL_PICTURE_DUMP)) $(dir $(FINAL_PICTURE_PNG))
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_DUMP=$(FINAL_PICTURE_DUMP) \
	  openroad -no_splash -exit flow/scripts/layout_dump.tcl
	python3 flow/scripts/layout_picture.py $(FINAL_PICTURE_DUMP) $(FINAL_PICTURE_PNG) 3
