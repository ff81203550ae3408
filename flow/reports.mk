# Clock, cell mix and utilization reports, and the hand-off views

REPORT_DIR     ?= build/reports
REPORT_THREADS ?= 4
ODB            ?= $(ECO_RESULTS)/6_final.odb
SPEF           ?=
CORNER         ?= slow

CLOCK_LATENCY_MAX_PS ?= 350
CLOCK_SKEW_MAX_PS    ?= 80
CLOCK_SDC            ?= constraints/func.sdc
# The hand-off SDC of the same mode, whose reference pins the report compares
CLOCK_VIEW_SDC       ?=

SLVT_SHARE_MAX_PCT ?= 25
FLOORPLAN_ODB      ?= $(RESULTS)/2_floorplan.odb

VIEWS_DIR ?= build/views
GDS       ?= $(ECO_RESULTS)/6_final.gds
VIEW_SDCS ?= func:constraints/func.sdc shift:constraints/shift.sdc

# The makefile that includes this one, for the targets that call their own steps
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# ORFS only supplies the platform's variables (Liberty lists, rules, cell names) here.
# MAKEFLAGS is cleared because CORNER on our command line would replace the flow's own.
REPORT_ORFS = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(REPORT_DIR)) \
	NUM_CORES=$(REPORT_THREADS) \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	SDC_FILE=$(abspath $(SDC)) \
	OUTLINE_MK=$(abspath $(OUTLINE)) \
	REPORT_ODB=$(abspath $(ODB)) \
	REPORT_SPEF=$(if $(SPEF),$(abspath $(SPEF)),none) \
	run

.PHONY: clock-report clock-reports cell-report

# Clock insertion delay and skew, one corner
clock-report:
	$(REPORT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_$(CORNER) \
	  CLOCK_CORNER=$(CORNER) \
	  CLOCK_SDC=$(abspath $(CLOCK_SDC)) \
	  CLOCK_VIEW_SDC=$(if $(CLOCK_VIEW_SDC),$(abspath $(CLOCK_VIEW_SDC)),none) \
	  CLOCK_LATENCY_MAX_PS=$(CLOCK_LATENCY_MAX_PS) \
	  CLOCK_SKEW_MAX_PS=$(CLOCK_SKEW_MAX_PS) \
	  CLOCK_REPORT=$(abspath $(REPORT_DIR))/clock_$(CORNER).txt

# Both corners; the second still runs when the first fails
clock-reports:
	@failed=""; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) clock-report CORNER=$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-reports: FAIL at$$failed"; exit 1; fi; \
	echo "clock-reports: PASS at slow and fast"

# Latency window of the spine clock over the ports timed against it, one corner
# a session, on the ECO variant's own SPEF unless SPEF is given
SPINE_SDC ?= constraints/func.sdc
SPINE_LATENCY_PS ?= 350
SPINE_REQUIRED_LOW_PS ?= 345
SPINE_REQUIRED_HIGH_PS ?= 355

.PHONY: spine-window spine-window-slow spine-window-fast

spine-window-slow spine-window-fast: SPEF := $(or $(SPEF),$(ECO_RESULTS)/6_final.spef)
spine-window-slow spine-window-fast: spine-window-%:
	$(REPORT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/spine_window.tcl RUN_LOG_NAME_STEM=spine_window_$* \
	  SPINE_CORNER=$* \
	  SPINE_SDC=$(abspath $(SPINE_SDC)) \
	  SPINE_LATENCY_PS=$(SPINE_LATENCY_PS) \
	  SPINE_REQUIRED_LOW_PS=$(SPINE_REQUIRED_LOW_PS) SPINE_REQUIRED_HIGH_PS=$(SPINE_REQUIRED_HIGH_PS) \
	  SPINE_REPORT=$(abspath $(REPORT_DIR))/spine_window_$*.txt

# Both corners; the second still runs when the first fails
spine-window:
	@failed=""; \
	for corner in slow fast; do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spine-window-$$corner || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "spine-window: FAIL at$$failed"; exit 1; fi; \
	echo "spine-window: PASS at slow and fast"

# SLVT share and utilization
cell-report:
	$(REPORT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/cell_report.tcl RUN_LOG_NAME_STEM=cells \
	  FLOORPLAN_ODB=$(abspath $(FLOORPLAN_ODB)) \
	  SLVT_SHARE_MAX_PCT=$(SLVT_SHARE_MAX_PCT) \
	  CELL_REPORT=$(abspath $(REPORT_DIR))/cells.txt

# Spare cell groups: ties, clock and scan links, reach of the control units
SCAN_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt

.PHONY: spare-report
spare-report:
	$(REPORT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spares \
	  SPARE_CHAIN_FILE=$(abspath $(SCAN_CHAIN_LIST)) \
	  SPARE_REPORT=$(abspath $(REPORT_DIR))/spares.txt

# Output pins of the ingest, report and ring interfaces, each driven by one flop
# through buffers only (interface, section Ports); on the synthesized netlist
# with ODB=$(RESULTS)/1_synth.odb
.PHONY: port-registers
port-registers:
	$(REPORT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/port_registers.tcl RUN_LOG_NAME_STEM=port_registers \
	  PORT_REGISTER_REPORT=$(abspath $(REPORT_DIR))/port_registers.txt

# Hand-off views: GDS, LEF abstract, netlists, and Liberty (setup and hold views)
# and SPEF per corner, each corner in a session of its own, then the mode SDCs as read
VIEW_ORFS = $(REPORT_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_WORK=$(abspath $(REPORT_DIR))/views

VIEW_FILES = prach.gds prach.lef prach.v prach_pg.v \
	prach_slow.lib prach_fast.lib prach_slow_min.lib prach_fast_min.lib \
	prach_slow.spef prach_fast.spef \
	$(foreach mode,$(VIEW_SDCS),prach_$(firstword $(subst :, ,$(mode))).sdc)

.PHONY: views views-gds views-abstract views-slow views-fast views-corners views-sdc

views-gds:
	@test -s $(GDS) || { echo "views-gds: $(GDS) is missing"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	cp $(GDS) $(VIEWS_DIR)/prach.gds

views-abstract:
	$(VIEW_ORFS) RUN_LOG_NAME_STEM=views_abstract VIEW_STEP=abstract

views-slow views-fast: views-%:
	$(VIEW_ORFS) RUN_LOG_NAME_STEM=views_$* VIEW_STEP=corner VIEW_CORNER=$* VIEW_SDC=$(abspath $(CLOCK_SDC))

# The two corners are characterized side by side, each in its own session
views-corners:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) -j2 -k --output-sync=target views-slow views-fast

views-sdc:
	@for entry in $(VIEW_SDCS); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  case $$sdc in /*) ;; *) sdc=$(CURDIR)/$$sdc ;; esac; \
	  $(VIEW_ORFS) RUN_LOG_NAME_STEM=views_sdc_$$mode VIEW_STEP=sdc VIEW_MODE=$$mode VIEW_MODE_SDC=$$sdc || exit 1; \
	done

# Every step runs, and the target fails on any missing view.  Old views are
# removed first, so that none from an earlier database passes the check.
views:
	@rm -f $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@failed=""; \
	for step in views-gds views-abstract views-corners views-sdc; do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$step || failed="$$failed $$step"; \
	done; \
	for file in $(VIEW_FILES); do \
	  test -s $(VIEWS_DIR)/$$file || failed="$$failed $$file"; \
	done; \
	if [ -n "$$failed" ]; then echo "views: FAIL, missing or failed:$$failed"; exit 1; fi; \
	echo "views: PASS, $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"
