# Scan shift and four-state simulations (Icarus), included by the root Makefile

FLOW_HOME       ?= /opt/orfs/flow
RESULTS         ?= $(abspath build/flow-run)/results/asap7/prach/base
SIM_BUILD       ?= build/sim
ECO_RESULTS     ?= $(abspath build/flow-run)/results/asap7/prach/eco
NETLIST         ?= $(ECO_RESULTS)/6_final.v
SCAN_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt
SCAN_SIM_TIMEOUT ?= 1800
XSIM_TIMEOUT    ?= 600

SIM_CELLS    = $(SIM_BUILD)/asap7_cells.v
MACRO_MODELS = rtl/models/fakeram_256x128.sv rtl/models/fakeregfile_64x64.sv

.PHONY: scan-sim xsim

# Netlist of any stage's database, for example build/sim/3_place.v
$(SIM_BUILD)/%.v: $(RESULTS)/%.odb
	@mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_VERILOG=$@ openroad -no_splash -exit -threads 1 flow/scripts/write_netlist.tcl

# Scan shift through every chain of NETLIST
scan-sim: $(NETLIST) $(SCAN_CHAIN_LIST) tb/prach_scan_tb.sv
	@mkdir -p $(SIM_BUILD)
	python3 flow/scripts/sim_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(SIM_CELLS)
	iverilog -g2012 -o $(SIM_BUILD)/scan.vvp -s prach_scan_tb $(SIM_CELLS) $(MACRO_MODELS) $(NETLIST) \
	  tb/prach_scan_tb.sv > $(SIM_BUILD)/scan_build.log 2>&1 || { cat $(SIM_BUILD)/scan_build.log; exit 1; }
	@python3 flow/scripts/scan_trace.py $(NETLIST) $(SCAN_CHAIN_LIST) $(SIM_BUILD)/scan_chains.expect; \
	trace=$$?; \
	echo "timeout $(SCAN_SIM_TIMEOUT) vvp -n $(SIM_BUILD)/scan.vvp +chains=$(SIM_BUILD)/scan_chains.expect"; \
	timeout $(SCAN_SIM_TIMEOUT) vvp -n $(SIM_BUILD)/scan.vvp +chains=$(SIM_BUILD)/scan_chains.expect \
	  > $(SIM_BUILD)/scan_sim.log 2>&1; \
	simulation=$$?; \
	cat $(SIM_BUILD)/scan_sim.log; \
	if [ $$simulation -ne 0 ]; then echo "scan-sim: FAIL, the simulation ended with status $$simulation"; exit 1; fi; \
	if ! grep -q '^SCAN SIM PASS' $(SIM_BUILD)/scan_sim.log; then echo "scan-sim: FAIL"; exit 1; fi; \
	if [ $$trace -ne 0 ]; then echo "scan-sim: FAIL, the netlist's chains differ from $(SCAN_CHAIN_LIST)"; exit 1; fi; \
	echo "scan-sim: PASS on $(NETLIST)"

# Four-state reset simulation of the RTL
xsim: tb/prach_xsim_tb.sv
	@mkdir -p $(SIM_BUILD)
	python3 flow/scripts/rtl_files.py --root . design.json > $(SIM_BUILD)/xsim_files.txt
	iverilog -g2012 -gsupported-assertions -o $(SIM_BUILD)/xsim.vvp -s prach_xsim_tb \
	  $$(cat $(SIM_BUILD)/xsim_files.txt) $(MACRO_MODELS) tb/prach_xsim_tb.sv \
	  > $(SIM_BUILD)/xsim_build.log 2>&1 || { cat $(SIM_BUILD)/xsim_build.log; exit 1; }
	@timeout $(XSIM_TIMEOUT) vvp -n $(SIM_BUILD)/xsim.vvp > $(SIM_BUILD)/xsim.log 2>&1; \
	simulation=$$?; \
	cat $(SIM_BUILD)/xsim.log; \
	if [ $$simulation -ne 0 ]; then echo "xsim: FAIL, the simulation ended with status $$simulation"; exit 1; fi; \
	grep -q '^XSIM PASS' $(SIM_BUILD)/xsim.log || { echo "xsim: FAIL"; exit 1; }
