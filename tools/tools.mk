# TOOLS
SYNTH_CMD ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQ ?= eqcheck

BUILD ?= build
QUEUE_DEPTH ?= 5
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# DESIGN
design_field = $(shell python3 -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP ?= $(call design_field,["top"])
RTL_FILES ?= $(call design_field,["files"])
BENCH_TOP ?= $(call design_field,["bench"]["top"])
BENCH_FILES ?= $(call design_field,["bench"]["files"])
BENCH_PLUSARGS ?= $(call design_field,["bench"]["plusargs"])
BENCH_TIMESCALE ?= $(call design_field,["bench"]["timescale"])

# Read design.json once
DESIGN_TOP := $(DESIGN_TOP)
RTL_FILES := $(RTL_FILES)
BENCH_TOP := $(BENCH_TOP)
BENCH_FILES := $(BENCH_FILES)
BENCH_PLUSARGS := $(BENCH_PLUSARGS)
BENCH_TIMESCALE := $(BENCH_TIMESCALE)

# LIBRARIES
# Slow corner. The macro comes last because the first file sets the units.
ASAP7_LIB_DIR = $(ASAP7_PLATFORM)/lib/NLDM
asap7_libs = $(foreach vt,$(1), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# SYNTHESIS
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/smem_func.sdc
SYNTH_THREADS ?= 8
SYNTH_VT ?= LVT SLVT
SYNTH_LIBS = $(strip $(call asap7_libs,$(SYNTH_VT)))
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

# The netlist follows the content of its inputs, not their dates.
$(SYNTH_DIR)/inputs.sha256: always-check
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $(SYNTH_SDC) constraints/clock_reference.tcl $(RTL_FILES) /opt/signoff/sdc.tcl; \
	   echo "top $(DESIGN_TOP) QUEUE_DEPTH $(QUEUE_DEPTH)"; \
	   echo $(SYNTH_LIBS); \
	   $(SYNTH_CMD) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_TOP=$(DESIGN_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	QUEUE_DEPTH=$(QUEUE_DEPTH) PLATFORM_DIR=$(ASAP7_PLATFORM) \
	$(SYNTH_CMD) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/vt.txt

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The checker refuses paths through symbolic links, and build/ is one, so it runs in the real
# folder with its inputs one level below.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_DIR ?= $(BUILD)/eq
EQ_THREADS ?= 8
EQ_WALL_SECONDS ?= 3600
# Layout may bring RVT cells into the netlist.
EQ_VT ?= LVT SLVT RVT
EQ_LIBS = $(strip $(call asap7_libs,$(EQ_VT)))
comma := ,
space := $(subst x,,x x)
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQ_LIBS)))

equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(SYNTH_CMD) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) -G QUEUE_DEPTH=$(QUEUE_DEPTH) \
	    --remove-port scan_out --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/$(DESIGN_TOP).v $(RTL_FILES)
	tclsh tools/eqcheck/remove_ports.tcl $(EQ_NETLIST) $(EQ_DIR)/net/$(DESIGN_TOP).v scan_out
	sed -e "s|@TOP@|$(DESIGN_TOP)|g" -e "s|@LIBS@|$(EQ_LIB_LIST)|" \
	    -e "s|@STAGES@|$$(realpath $(EQ_STAGES))|" \
	    -e "s|@THREADS@|$(EQ_THREADS)|" -e "s|@WALL@|$(EQ_WALL_SECONDS)|" \
	    tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQ) --config job.yaml

# SIMULATION
SIM_DIR ?= $(BUILD)/sim
SIM_SEED ?= 1
SIM_ARGS ?= $(BENCH_PLUSARGS)
# The kit's clock gate has no model of the right flavour, so the project's own stands in.
SIM_MODELS ?= tb/icg_model.sv

sim:
	mkdir -p $(SIM_DIR)
	$(SIM) sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --seed $(SIM_SEED) --cache $(SIM_DIR) \
	    $(SIM_MODELS) $(BENCH_FILES) $(RTL_FILES) $(SIM_ARGS)

always-check:

.PHONY: synth equivalence sim check-tools always-check

# TOOL PRESENCE
check-tools:
	@for tool in $(SYNTH_CMD) $(PNR) $(SIM) $(EQ) openroad signoff; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
