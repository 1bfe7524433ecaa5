# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl

# PLACE AND ROUTE
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# SIMULATION
SIMULATION = poppy sim
SIMULATION_ONE_THREAD = $(SIMULATION) --threads 1 --build-threads 1
SIMULATION_DEFINE = +define+$(1)

# EQUIVALENCE
EQUIVALENCE = eqcheck --config
EQUIVALENCE_RUN = tools/equiv.sh
EQUIVALENCE_FAULTS = tools/equiv_faults.sh
EQUIVALENCE_RTL = tools/equiv_rtl.sh

# TOOLS THAT THE FLOW NEEDS
FLOW_TOOLS = gatesyn laypnr poppy eqcheck
