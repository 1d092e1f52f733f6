# synthesis
SYNTH_THREADS := 8
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# place and route
ROUTER_THREADS := 8
ROUTER = laypnr -threads $(ROUTER_THREADS) -no_splash -exit
ROUTER_VERSION = laypnr --version

# hold repair pads no end that already meets its margin
HOLD_REPAIR_OPTIONS := -hold_missed_only

# simulation
SIM = poppy sim
SIM_VERSION = poppy --version

# equivalence
EQUIV = sh tools/equiv.sh
EQUIV_VERSION = eqcheck --version
