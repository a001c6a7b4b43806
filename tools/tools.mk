# synthesis
SYNTH := gatesyn tools/synth.tcl
SYNTH_REF := gatesyn ref

SYNTH_LEAK_PRICE := 0.3

# place and route
PNR := laypnr -exit -no_splash -threads $(THREADS)
PNR_HOOKS := $(CURDIR)/tools/hooks

# simulation
SIM := poppy sim

# equivalence
EQUIV := eqcheck --config
EQUIV_JOB := tools/eqcheck/job.yaml.in
EQUIV_BUDGET_S := 1800

# reference for the equivalence check, with the stitched scan outputs taken off
equiv_reference = $(SYNTH_REF) --top $(1) $(addprefix --lib ,$(4)) --remove-port scan_out --findings $(2).findings -o $(2) $(3)

include tools/mutant_proofs.mk
