# Commands of the team's tools, included by the Makefile

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# Synthesis by gatesyn, with the project's script
SYNTHESIS = gatesyn tools/synth.tcl

# Layout by laypnr, running OpenROAD-flow-scripts or a script of our own
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT_SEED ?= 1
LAYOUT_TCL = $(LAYOUT_EXE) -no_splash -threads $(THREADS) -exit
# The flow's do- targets are steps of one run, so its make runs them in
# order (-j1) whatever -j the caller's make has.
LAYOUT_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	SDC_FILE=$(abspath $(FLOW_SDC)) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(THREADS) \
	PNR_SEED=$(LAYOUT_SEED) \
	CTS_ARGS='$(CLOCK_TREE_ARGS)' \
	$(LAYOUT_SESSION)

# laypnr's effort and price of speed in area, for a level that sets
# LAYOUT_EFFORT or LAYOUT_AREA_PER_PERIOD; tools/layout_session.tcl takes
# the place of the platform's PLATFORM_TCL and sets them in every step.
LAYOUT_SESSION = $(if $(LAYOUT_EFFORT)$(LAYOUT_AREA_PER_PERIOD),PLATFORM_TCL=$(abspath tools/layout_session.tcl) \
	$(if $(LAYOUT_EFFORT),LAYOUT_EFFORT=$(LAYOUT_EFFORT)) $(if $(LAYOUT_AREA_PER_PERIOD),LAYOUT_AREA_PER_PERIOD=$(LAYOUT_AREA_PER_PERIOD)))

# laypnr's tree builder trades skew for setup slack unless -max_skew bounds
# it. The flow's own clock tree options are given again, since CTS_ARGS
# replaces them; the buffers come from set_cts_config in flow/cts_prepare.tcl.
CLOCK_TREE_SKEW_PS ?= 50
CLOCK_TREE_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(CLOCK_TREE_SKEW_PS)

# Equivalence
# gatesyn writes a reference of the RTL, and eqcheck proves a netlist (the
# first argument) against it in a working folder (the second). eqcheck takes
# no path through a symbolic link and no input in its working folder, so it
# runs in the real folder with the inputs one folder down.
EQUIVALENCE_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*))) \
	$(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
# The scan chains drive scan_out only in the netlist. gatesyn takes the port
# off the reference, and the lines below turn it into a wire in a copy of
# the netlist.
SCAN_PORT_REMOVAL = s{^(module\s+ifq\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); $$p =~ s/\s*\bscan_out\b\s*,?//; $$p =~ s/,\s*$$//; "$$h$$p$$t"}mse; \
	s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out;/wire $$1scan_out;/
empty =
comma = ,
define prove_equivalence
	dir=$$(realpath -m $(2)); \
	rm -rf $$dir && mkdir -p $$dir/in && \
	perl -0p -e '$(SCAN_PORT_REMOVAL)' $(1) > $$dir/in/netlist.v && \
	cp -r $(SYNTH_DIR)/stages $$dir/in/stages && \
	gatesyn ref --top ifq --threads $(THREADS) $(addprefix --blackbox ,$(MACRO_MASTERS)) --remove-port scan_out \
		$(addprefix --lib ,$(EQUIVALENCE_LIBS)) --findings $$dir/in/findings.txt \
		-o $$dir/in/reference.v $(EQUIVALENCE_RTL) > $$dir/reference.log 2>&1 && \
	sed -e 's|@LIBS@|$(subst $(empty) ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|' \
		-e 's|@THREADS@|$(THREADS)|' tools/eqcheck/job.yaml > $$dir/job.yaml && \
	cd $$dir && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -3 eqcheck.log; exit $$status; }
endef

# Simulation
SIMULATION = poppy sim

# A run from X without delays, of a file list and its top module, into a
# log: $(call simulate_from_x,LIST,TOP,LOG). poppy exits 1 on $error.
# Without delays, a flop behind a clock gate and four buffers still took
# the old value of the flop before it, so the gate-level runs need no SDF.
define simulate_from_x
	poppy sim -nospecify --threads $(THREADS) -f $(1) --top $(2) > $(3) 2>&1
endef

# Equivalence proofs of the surviving mutants, each mutant's copy against the
# RTL under a time limit of its own: tools/mutant_proofs.sh BUILD_DIR [NUMBER...]
MUTANT_PROOFS = bash tools/mutant_proofs.sh
