# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH := gatesyn $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_BATCH := laypnr -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION
# Gate netlists run on the kit's cell models without their timing checks.
SIM := poppy sim
SIM_TOP := --top
SIM_THREADS = --threads $(THREADS)
SIM_GATE_OPTIONS := -nospecify --timescale 1ns/1ps

# EQUIVALENCE
EQUIV_SCRIPT := tools/equiv.sh
EQUIV := bash $(EQUIV_SCRIPT)
