# Flat synthesis of prach with inferred clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Clock gate wrappers onto the ICG.  The front end names each instance's module
# apart (prach_clock_gate$prach.u_name), so give them back one type first.
set gate_modules [tee -q -s result.string select -list-mod prach_clock_gate\$*]
foreach module [split [string trim $gate_modules] "\n"] {
  if { $module != "" } {
    chtype -map $module prach_clock_gate
  }
}
techmap -map $::env(CLOCK_GATE_MAP_FILE) t:prach_clock_gate
hierarchy -top $::env(DESIGN_NAME)

# coarse
# These are synth's coarse steps without fsm and with memory -nowiden -nordff, so that
# every flop keeps the name and place of its RTL register and sign-off can pair them.
# Stock synth packs neighbouring words of a register array into one wide word
# (list_key[1][100]), turns the CORDIC angle table into a clocked ROM (angle) and
# recodes the state machines one-hot.
hierarchy -check -top $::env(DESIGN_NAME)
yosys proc
check
flatten
opt_expr
opt_clean
check
opt -nodffe -nosdff
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden -nordff
opt_clean

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# fine
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Name each flop after the register bit it drives, while the register wires are still public.
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# One ICG per enable.  SE is tied low here and goes to scan_en in the scan swap.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map to LVT only.  SLVT is left to timing repair, which uses it where a path needs it.
set map_dont_use $lib_dont_use_args
foreach cell $::env(SYNTH_DONT_USE_CELLS) {
  lappend map_dont_use -dont_use $cell
}
dfflibmap {*}$lib_args {*}$map_dont_use
opt
setundef -zero
abc {*}$abc_args {*}$map_dont_use

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# no latch may be left
select -assert-none t:DHL* t:DLL* t:\$*latch* t:\$_DLATCH*

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
