# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
SYNTH := gatesyn $(SYNTH_SCRIPT)
# gatesyn's -effort: high at the row decoder, where medium left 60,411 cells against the size bar of 60,000 (R14
# sign-off) and high gave 59,603 in all at the same estimated slack; medium at the top.
SYNTH_EFFORT ?= $(if $(filter row_decoder,$(LEVEL)),high,medium)
# The line of the synthesis log that gives the cell count and the estimated slack.
SYNTH_SUMMARY := grep -h 'FLOW-040'

# PLACE AND ROUTE
PNR := laypnr
PNR_BATCH := laypnr -exit -no_init -no_splash -threads $(THREADS)

# SIMULATION
# Gate netlists run on the kit's cell models without their timing checks.
SIM := poppy sim
SIM_TOP := --top
SIM_THREADS = --threads $(THREADS)
SIM_GATE_OPTIONS := -nospecify --timescale 1ns/1ps
# $(call SIM_ACTIVITY,FILE,SCOPE,FROM_PS) writes the toggle counts and state times of every net under SCOPE as SAIF,
# counted from FROM_PS to the end of the run. Recording slows the whole run about tenfold, and with one thread the
# idle stretches slow down twentyfold more, so a recording run gets at least two threads.
SIM_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# EQUIVALENCE
EQUIV_SCRIPT := tools/equiv.sh
EQUIV := bash $(EQUIV_SCRIPT)
