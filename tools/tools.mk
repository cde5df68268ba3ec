SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SIGNOFF := signoff

# synthesis: one Tcl script, settings from the environment
SYNTH_VTS := RVT LVT SLVT
synth_run = $(SYNTH) tools/synth.tcl

# place and route: OpenROAD's command line
PNR_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
pnr_run = env FLOW_HOOKS=tools/hooks $(PNR) $(PNR_FLAGS) -log $(2) $(1)

# simulation of a testbench run, four-state
sim_run = $(SIM) sim -f $(1) --top $(2) $(3)

# gate-level runs take the kit's cell models without their timing blocks
sim_gate_flags := -nospecify

# equivalence of a netlist with the RTL, scan held off
equiv_run = tools/equiv.sh $(1) $(2) $(3)
