# Release 1.1: THRESHOLD_MIN as an ECO on release 1.0.1's final database

TMIN_SOURCE := build/eco/threshold_min
TMIN_PATCHES := $(sort $(wildcard eco/threshold_min/*.patch))

.PHONY: eco-source

# The frozen sources with the ECO's patches, which must apply exactly
eco-source:
	rm -rf $(TMIN_SOURCE)
	mkdir -p $(TMIN_SOURCE)
	cp -r rtl tb tests design.json $(TMIN_SOURCE)/
	for patch in $(TMIN_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(TMIN_SOURCE) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done

# The patched RTL through the frozen synthesis script: files.synth of the ECO
TMIN_VARIANT ?= threshold_min
TMIN_RESULTS := $(WORK)/results/asap7/prach/$(TMIN_VARIANT)
TMIN_REPORTS := $(WORK)/reports/asap7/prach/$(TMIN_VARIANT)

.PHONY: eco-synth
eco-synth: eco-source
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) DESIGN_JSON=$(abspath eco/threshold_min/design.json) synth

# The ECO's cells and connections on the start database, placed, then every
# net routed again from its guides (flow/scripts/eco_threshold_min.tcl)
TMIN_START := $(ECO_RESULTS)
TMIN_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  asap7sc7p5t_DFFHQNV2X fakeram_256x128 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

.PHONY: eco-cones eco-apply eco-route-held eco-finish eco-repair eco-tmin-vt eco-threshold-min
eco-cones:
	@mkdir -p $(TMIN_REPORTS)
	python3 flow/scripts/eco_cones.py --base $(TMIN_START)/1_2_yosys.v --new $(TMIN_RESULTS)/1_2_yosys.v \
	  --database-netlist $(TMIN_START)/6_final.v --changed eco/threshold_min/changed_registers.txt \
	  --lef $(TMIN_LEFS) --patch $(TMIN_RESULTS)/tmin_patch.txt --report $(TMIN_REPORTS)/tmin_cones.txt

eco-apply:
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold_min.tcl RUN_LOG_NAME_STEM=8_1_tmin_apply \
	  TMIN_INPUT_ODB=$(TMIN_START)/6_final.odb \
	  TMIN_PATCH=$(TMIN_RESULTS)/tmin_patch.txt TMIN_CHAINS_IN=$(TMIN_START)/scan_chains.txt \
	  TMIN_CHAINS_OUT=$(TMIN_RESULTS)/scan_chains.txt TMIN_PLACED_ODB=$(TMIN_RESULTS)/8_1_tmin_place.odb \
	  TMIN_ROUTED_ODB=$(TMIN_RESULTS)/8_2_tmin_route.odb \
	  TMIN_NETS=$(TMIN_RESULTS)/tmin_routed_nets.txt TMIN_REPORTS=$(TMIN_REPORTS)

# The route of the touched nets alone, every other wire held
# (flow/scripts/eco_route_held.tcl), on the placed database: not clean on
# this database (run 14), so the ECO does not use it
eco-route-held:
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route_held.tcl RUN_LOG_NAME_STEM=8_2_tmin_route_held \
	  ECO_ROUTE_INPUT_ODB=$(TMIN_RESULTS)/8_1_tmin_place.odb ECO_ROUTE_NETS=$(TMIN_RESULTS)/tmin_routed_nets.txt \
	  ECO_ROUTE_OUTPUT_ODB=$(TMIN_RESULTS)/8_2_tmin_route_held.odb ECO_ROUTE_WORK_DIR=$(TMIN_RESULTS)/route_held \
	  ECO_ROUTE_LOG=$(TMIN_REPORTS)/tmin_route_held.log

# Fill, then the flow's final report, netlist, SPEF and GDS of the variant
TMIN_FINISH_INPUT ?= $(TMIN_RESULTS)/8_2_tmin_route.odb
eco-finish:
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold_min_finish.tcl RUN_LOG_NAME_STEM=8_4_tmin_finish \
	  TMIN_ROUTED_ODB=$(TMIN_FINISH_INPUT) TMIN_RESULTS_DIR=$(TMIN_RESULTS)
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) do-6_report do-gds

# Second pass, when the first leaves misses: setup and hold repair on the
# extracted layout, and every net routed again from its guides
eco-repair:
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold_min_repair.tcl RUN_LOG_NAME_STEM=8_3_tmin_repair \
	  TMIN_REPAIR_INPUT_ODB=$(TMIN_RESULTS)/6_final.odb TMIN_REPAIR_INPUT_SPEF=$(TMIN_RESULTS)/6_final.spef \
	  TMIN_REPAIR_OUTPUT_ODB=$(TMIN_RESULTS)/8_3_tmin_repair.odb TMIN_START_ODB=$(TMIN_START)/6_final.odb \
	  TMIN_REPORTS=$(TMIN_REPORTS)
	$(MAKE) --no-print-directory eco-finish TMIN_FINISH_INPUT=$(TMIN_RESULTS)/8_3_tmin_repair.odb

# Hold misses left: SLVT cells on their paths swapped for LVT twins
# (flow/scripts/eco_vt.tcl, as make eco-vt does for release 1.0.1)
eco-tmin-vt:
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=8_5_tmin_vt \
	  ECO_VT_INPUT_ODB=$(TMIN_RESULTS)/6_final.odb ECO_VT_INPUT_SPEF=$(TMIN_RESULTS)/6_final.spef \
	  ECO_VT_SDC=$(CURDIR)/constraints/func.sdc ECO_VT_OUTPUT_ODB=$(TMIN_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) do-6_report do-gds

eco-threshold-min: eco-synth
	$(MAKE) --no-print-directory eco-cones
	$(MAKE) --no-print-directory eco-apply
	$(MAKE) --no-print-directory eco-finish
	$(MAKE) --no-print-directory eco-tmin-vt

# Sign-off of the ECO and our own checks on its database, which is the one
# handed off
TMIN_SIGNOFF_STEPS ?= signoff-run views clock-final views-check spine-window cell-report scan-sim xsim
TMIN_CHECK_VARS = ECO_VARIANT=$(TMIN_VARIANT) SIGNOFF_CONFIG=signoff/prach_eco.toml \
  SIGNOFF_OUT=build/signoff/prach_eco SIGNOFF_LOG=$(WORK)/signoff-run-eco.log \
  VIEWS_DIR=build/views_1_1 REPORT_DIR=build/reports_1_1 SIM_BUILD=build/sim_1_1 \
  SCAN_CHAIN_LIST=$(TMIN_RESULTS)/scan_chains.txt XSIM_ROOT=$(TMIN_SOURCE)

# The sign-off's [frozen] table from the ECO's list of removed gates
.PHONY: eco-frozen-list
eco-frozen-list:
	python3 flow/scripts/eco_frozen_list.py $(TMIN_REPORTS)/tmin_changes.txt signoff/prach_eco_frozen.toml
