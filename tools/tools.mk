# Tool commands

SYNTH_THREADS ?= 6
PNR_THREADS ?= 6
EQUIVALENCE_THREADS ?= 6

# Files whose change redoes an equivalence run
EQUIVALENCE_INPUTS = tools/tools.mk tools/eqcheck_job.py

# Synthesis: $(call SYNTH,DESIGN,FOLDER,PARAMETERS) writes FOLDER/1_synth.v, PARAMETERS such as LANES=4
# Constraints that fail or match nothing are only warnings in synthesis, so the log is searched for them.
define SYNTH
@echo "synthesis: $(1)$(if $(3), $(3)) into $(2)"
@mkdir -p $(2)/logs
@DESIGN=$(1) PARAMETERS="$(3)" BUILD_DIR=$(2) SYNTH_THREADS=$(SYNTH_THREADS) SS_LIBS="$(SS_LIBS)" \
	RTL_FILES="$(RTL_$(1))" SDC_FILE=$(CONSTRAINTS)/$(1)/func.sdc BLACKBOXES="$(BLACKBOXES_$(1))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
	gatesyn --run-record $(2)/logs/1_synth.json tools/synth.tcl > $(2)/logs/1_synth.log 2>&1 || { tail -20 $(2)/logs/1_synth.log; exit 1; }
@! grep 'SDC-002' $(2)/logs/1_synth.log
@grep 'FLOW-040' $(2)/logs/1_synth.log
endef

# Layout stage: $(call PNR_RUN,DESIGN,STAGE) runs flow/STAGE.tcl on build/DESIGN
define PNR_RUN
@echo "layout: $(2) of $(1)"
@mkdir -p $(B)/$(1)/logs
@DESIGN=$(1) LANES=$(LANES) BUILD_DIR=$(B)/$(1) \
	laypnr -no_init -no_splash -threads $(PNR_THREADS) -log $(B)/$(1)/logs/$(2).log -exit flow/$(2).tcl > /dev/null \
	|| { tail -20 $(B)/$(1)/logs/$(2).log; exit 1; }
@grep -h '^$(2):' $(B)/$(1)/logs/$(2).log || true
endef

# Netlist of a layout, without taps and fill: $(call PNR_NETLIST,DEF,NETLIST)
define PNR_NETLIST
@echo "netlist: $(1) to $(2)"
@DEF=$(1) NETLIST=$(2) \
	laypnr -no_init -no_splash -threads $(PNR_THREADS) -log $(2:.v=.log) -exit tools/netlist.tcl > /dev/null \
	|| { tail -20 $(2:.v=.log); exit 1; }
endef

# Equivalence of a netlist with the RTL: $(call EQUIVALENCE,DESIGN,NETLIST,STAGES,FOLDER)
# eqcheck refuses links and inputs beside its job, so FOLDER must be a real path and the inputs go one below.
define EQUIVALENCE
@rm -rf $(4) && mkdir -p $(4)/in
@gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) --remove-port scan_out \
	--findings $(4)/in/ref.findings -o $(4)/in/ref.v $(RTL_$(1)) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
@python3 tools/eqcheck_job.py --folder $(4) --top $(1) --netlist $(2) --stages $(3) \
	--clock clk --constant scan_en=0 --remove-port scan_out --threads $(EQUIVALENCE_THREADS) $(SS_LIBS)
@cd $(4) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h 'Verdict' run.log; exit $$status
endef

# Simulation
SIM = poppy sim --threads 2 --build-threads 2

# Simulator front end that takes Verilator's options, for harnesses of its own
SIM_VERILATE = poppy verilate

# Simulator options: a bench top with its time scale, and netlists without their cells' delays
SIM_TOP = --top $(1) --timescale 1ns/1ps
SIM_NETLIST = -nospecify

# Sequential equivalence of RTL versions
include tools/sequential_equivalence.mk
