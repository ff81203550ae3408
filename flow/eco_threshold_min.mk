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

# The ECO's cells and connections, placed on the start database
TMIN_START := $(ECO_RESULTS)
TMIN_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  asap7sc7p5t_DFFHQNV2X fakeram_256x128 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

.PHONY: eco-cones eco-place
eco-cones:
	@mkdir -p $(TMIN_REPORTS)
	python3 flow/scripts/eco_cones.py --base $(TMIN_START)/1_2_yosys.v --new $(TMIN_RESULTS)/1_2_yosys.v \
	  --database-netlist $(TMIN_START)/6_final.v --changed eco/threshold_min/changed_registers.txt \
	  --lef $(TMIN_LEFS) --patch $(TMIN_RESULTS)/tmin_patch.txt --report $(TMIN_REPORTS)/tmin_cones.txt

eco-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold_min.tcl RUN_LOG_NAME_STEM=8_1_tmin_place \
	  TMIN_INPUT_ODB=$(TMIN_START)/6_final.odb TMIN_INPUT_SPEF=$(TMIN_START)/6_final.spef \
	  TMIN_PATCH=$(TMIN_RESULTS)/tmin_patch.txt TMIN_CHAINS_IN=$(TMIN_START)/scan_chains.txt \
	  TMIN_CHAINS_OUT=$(TMIN_RESULTS)/scan_chains.txt TMIN_PLACED_ODB=$(TMIN_RESULTS)/8_1_tmin_place.odb \
	  TMIN_NETS=$(TMIN_RESULTS)/tmin_routed_nets.txt TMIN_REPORTS=$(TMIN_REPORTS)

# Only the nets that the ECO touched are routed, every other wire held
# (flow/scripts/eco_route_held.tcl)
.PHONY: eco-route eco-finish eco-threshold-min
eco-route:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_route_held.tcl RUN_LOG_NAME_STEM=8_2_tmin_route \
	  ECO_ROUTE_INPUT_ODB=$(TMIN_RESULTS)/8_1_tmin_place.odb ECO_ROUTE_NETS=$(TMIN_RESULTS)/tmin_routed_nets.txt \
	  ECO_ROUTE_OUTPUT_ODB=$(TMIN_RESULTS)/8_2_tmin_route.odb ECO_ROUTE_WORK_DIR=$(TMIN_RESULTS)/route_held \
	  ECO_ROUTE_LOG=$(TMIN_REPORTS)/tmin_route_held.log

# Fill, then the flow's final report, netlist, SPEF and GDS of the variant
eco-finish:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_threshold_min_finish.tcl RUN_LOG_NAME_STEM=8_3_tmin_finish \
	  TMIN_ROUTED_ODB=$(TMIN_RESULTS)/8_2_tmin_route.odb TMIN_RESULTS_DIR=$(TMIN_RESULTS)
	$(ORFS) FLOW_VARIANT=$(TMIN_VARIANT) do-6_report do-gds

eco-threshold-min: eco-synth
	$(MAKE) --no-print-directory eco-cones
	$(MAKE) --no-print-directory eco-place
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-finish

# Sign-off of the ECO and our own checks on its database, which is the one
# handed off
TMIN_SIGNOFF_STEPS ?= signoff-run views clock-final views-check spine-window cell-report scan-sim xsim
TMIN_CHECK_VARS = ECO_VARIANT=$(TMIN_VARIANT) SIGNOFF_CONFIG=signoff/prach_eco.toml \
  SIGNOFF_OUT=build/signoff/prach_eco SIGNOFF_LOG=$(WORK)/signoff-run-eco.log \
  VIEWS_DIR=build/views_1_1 REPORT_DIR=build/reports_1_1 SIM_BUILD=build/sim_1_1 \
  SCAN_CHAIN_LIST=$(TMIN_RESULTS)/scan_chains.txt XSIM_ROOT=$(TMIN_SOURCE)
