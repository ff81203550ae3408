# prach clock tree settings, read by flow/config.mk

# Gates with more sinks than this are split by region before the tree build
# (clock_gate_split.tcl); 0 leaves every gate whole.
export CLOCK_GATE_SPLIT_SINKS ?= 260
# Each macro gets a buffer of its own at its clock pins (clock_macro_pins.tcl).
export CLOCK_MACRO_BUFFER ?= BUFx16f_ASAP7_75t_L
# A gate further than this from its subtree's first buffer is moved beside it
# after the tree build (clock_gate_place.tcl); 0 moves none.
export CLOCK_GATE_ROOT_DISTANCE_UM ?= 10
# The tree builder clusters the clock gates by this many within this diameter
# (um); empty keeps its default clusters.
export CLOCK_GATE_CLUSTER_SIZE ?=
export CLOCK_GATE_CLUSTER_DIAMETER ?= 50
# Lowest balance target of a clock (CLOCK:PS, on placement estimates).  Below
# 379 ps for clk, the report registers launched so early at FF that hold repair
# on the report outputs ran out of buffers (RSZ-0060).
export CLOCK_BALANCE_FLOOR ?= clk:379
ifneq ($(CLOCK_GATE_CLUSTER_SIZE),)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                  -macro_clustering_size $(CLOCK_GATE_CLUSTER_SIZE) \
                  -macro_clustering_max_diameter $(CLOCK_GATE_CLUSTER_DIAMETER)
endif
