# Sign-off targets, included by the root Makefile

SIGNOFF_CONFIG ?= signoff/prach.toml
DIE_SIZE := $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk)
SIGNOFF_JOBS ?= 4
PLACED_ODB ?= build/flow-run/results/asap7/prach/base/3_3_place_gp.odb

# The ECO variant: the routed database after flow/scripts/eco.tcl, with the
# flow's final report, netlist, SPEF and GDS written again.  Sign-off, the views
# and our own checks read this folder.
ECO_VARIANT ?= eco
ECO_RESULTS := $(WORK)/results/asap7/prach/$(ECO_VARIANT)
ECO_REPORTS := $(WORK)/reports/asap7/prach/$(ECO_VARIANT)

.PHONY: signoff signoff-run signoff-early check eco

# ECO on the final database: clock sink slew and the last hold misses.
# Its own thread count, since its route repeats exactly only at a fixed one.
# Its routed database and SPEF are kept as 7_eco.odb and 7_eco.spef, and a
# kept build folder keeps them while the key of the ECO's inputs is unchanged:
# the base's final database, the ECO's scripts (comment lines aside), the
# constraints, the flow's settings, ECO_CORES and any ECO_* setting given on
# make's command line or in the environment (flow/scripts/stage_stamps.py).
ECO_CORES ?= $(NUM_CORES)
ECO_SETTINGS = ECO_CORES=$(ECO_CORES) $(foreach v,$(sort $(filter ECO_%,$(.VARIABLES))),\
  $(if $(filter command line environment,$(origin $(v))),$(v)=$($(v))))
ECO_KEY_ITEMS = $(RESULTS)/6_final.odb flow/scripts/eco.tcl flow/scripts/report_util.tcl \
  $(sort $(wildcard constraints/*.sdc)) flow/config.mk $(ECO_SETTINGS)
.PHONY: eco-key
eco-key:
	@$(STAMPS) --eco-key $(ECO_KEY_ITEMS)
eco: final
	@mkdir -p $(ECO_RESULTS)
	@key=$$($(STAMPS) --eco-key $(ECO_KEY_ITEMS)) || exit 1; \
	if [ -f $(ECO_RESULTS)/7_eco.odb ] && [ -f $(ECO_RESULTS)/7_eco.spef ] && \
	   [ "$$(cat $(ECO_RESULTS)/7_eco.key 2>/dev/null)" = "$$key" ]; then \
	  echo "eco: inputs unchanged (key $$key), 7_eco.odb kept"; \
	else \
	  rm -f $(ECO_RESULTS)/7_eco.key && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=7_eco NUM_CORES=$(ECO_CORES) \
	    ECO_INPUT_ODB=$(RESULTS)/6_final.odb ECO_INPUT_SPEF=$(RESULTS)/6_final.spef \
	    ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_REPORTS_DIR=$(ECO_REPORTS) && \
	  cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/ && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report && \
	  cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/7_eco.odb && \
	  cp $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/7_eco.spef && \
	  echo "$$key" > $(ECO_RESULTS)/7_eco.key || exit 1; \
	fi
	$(MAKE) --no-print-directory eco-vt

# The misses left after the ECO's routing, mended by threshold-voltage swaps of
# the same shape (flow/scripts/eco_vt.tcl), no new wire: in mode func at the
# slow, fast and typical corners, then a check of mode shift.
ECO_VT_ORFS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl CORNERS="slow fast typ" \
  'TYP_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ECO_VT_INPUT_SPEF=$(ECO_RESULTS)/7_eco.spef
.PHONY: eco-vt
eco-vt:
	$(ECO_VT_ORFS) RUN_LOG_NAME_STEM=7_eco_vt ECO_VT_ACTION=fix ECO_VT_INPUT_ODB=$(ECO_RESULTS)/7_eco.odb \
	  ECO_VT_SDC=$(CURDIR)/constraints/func.sdc ECO_VT_OUTPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb
	$(ECO_VT_ORFS) RUN_LOG_NAME_STEM=7_eco_vt_shift ECO_VT_ACTION=check ECO_VT_INPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb \
	  ECO_VT_SDC=$(CURDIR)/constraints/shift.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Constraints and taps on the placed database
signoff-early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_ODB)

# What CI runs on every landing
check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench

# The whole sign-off on the final layout
# The command's status is 0 for an open item as well: only SIGNOFF PASS passes.
SIGNOFF_LOG ?= $(WORK)/signoff-run.log
signoff-run:
	@mkdir -p $(WORK)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record >$(SIGNOFF_LOG) 2>&1; \
	  status=$$?; cat $(SIGNOFF_LOG); \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_LOG) || { echo "signoff-run: not SIGNOFF PASS"; exit 1; }; \
	  exit $$status

# From a clean checkout: the flow to GDS, the command, our own checks and the
# hand-off views.  Every step runs even when an earlier one fails, and make
# fails at the end if any did.
SIGNOFF_STEPS ?= signoff-run views clock-final views-check lef-pins spine-window cell-report spare-report \
  port-registers short-edges drc-full scan-sim xsim

# Gaps at short edges on M1 to M3 over the whole die (flow/scripts/short_edge_gaps.py):
# the sign-off run also runs them on M2 and M3 (flow/drc/short_edges.drc, decks.own).
FINAL_GDS ?= $(ECO_RESULTS)/6_final.gds
.PHONY: short-edges
short-edges:
	@mkdir -p $(REPORT_DIR)
	python3 flow/scripts/short_edge_gaps.py --gds $(FINAL_GDS) --top prach --report $(REPORT_DIR)/short_edges.txt

# The flow's deck on every part of the die (flow/scripts/drc_full.py): the
# sign-off run reads it on a sample of windows. A rule fails where the flow's
# example block for the kit, built here (flow/scripts/drc_stock.sh), does not
# break it too.
DRC_DECK  ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_WORK  ?= $(WORK)/drc_full
DRC_JOBS  ?= $(SIGNOFF_JOBS)
.PHONY: drc-stock drc-full
drc-stock:
	bash flow/scripts/drc_stock.sh $(DRC_WORK)/stock $(NUM_CORES)
drc-full: drc-stock
	@mkdir -p $(REPORT_DIR)
	python3 flow/scripts/drc_full.py --gds $(FINAL_GDS) --top prach --deck $(DRC_DECK) \
	  --stock $(DRC_WORK)/stock/gcd.lyrdb --work $(DRC_WORK)/tiles --report $(REPORT_DIR)/drc_full.txt --jobs $(DRC_JOBS)

# Views against the interface table and against sign-off's port slacks at each
# corner (flow/scripts/check_views.py)
SIGNOFF_OUT ?= build/signoff/prach
.PHONY: views-check
views-check:
	python3 flow/scripts/check_views.py --views $(VIEWS_DIR) --interface doc/interface.rst \
	  --signoff $(SIGNOFF_OUT) --config $(SIGNOFF_CONFIG) --sdc constraints/func.sdc \
	  --clock-reports $(REPORT_DIR) --arrivals $(REPORT_DIR)/views --work $(REPORT_DIR)/views_check

# LEF abstract against the committed pin placement and the fixed outline
.PHONY: lef-pins
lef-pins:
	python3 flow/scripts/check_lef_pins.py --lef $(VIEWS_DIR)/prach.lef --pins flow/pins/release_1_1.txt \
	  --size $(word 3,$(DIE_SIZE)) $(word 4,$(DIE_SIZE))

# Clock table on the extracted layout (the kit has one set of extraction rules,
# so both corners read the same SPEF)
.PHONY: clock-final
clock-final:
	$(MAKE) --no-print-directory clock-reports SPEF=$(VIEWS_DIR)/prach_slow.spef CLOCK_VIEW_SDC=$(VIEWS_DIR)/prach_func.sdc
signoff: eco
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: all steps passed"
