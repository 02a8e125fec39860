include tools/backend.mk

BACKEND_INPUTS = flow/settings.tcl flow/settings_backend.tcl $(GRADE_SETTINGS) flow/corners.tcl flow/read_constraints.tcl \
    $(FUNC_SDC) constraints/clock_reference.tcl /opt/signoff/sdc.tcl $(TECH_OUTPUTS)

# CLOCK TREE, PORT BUFFERS, REPAIR
CTS_INPUTS = flow/cts.tcl flow/sram_branch.tcl flow/clock_repeaters.tcl flow/clock_gates.tcl flow/hold_chains.tcl flow/scan.tcl flow/hold_report.tcl flow/hold_classes.tcl tools/backend.mk $(BACKEND_INPUTS) $(PNR_DIR)/3_place.odb

$(PNR_DIR)/4_cts.inputs: $(PNR_DIR)/3_place.odb always-check
	$(call hash_inputs,$(CTS_INPUTS))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.inputs
	$(call run_stage,4_cts,flow/cts.tcl)
	@grep -h '^port buffers:\|^sram clock:\|^latency\|^timing\|^scan enable:\|^Design area' $(PNR_DIR)/4_cts.log

cts: $(PNR_DIR)/4_cts.odb

# ROUTING
ROUTE_INPUTS = flow/route.tcl flow/hold_chains.tcl $(BACKEND_INPUTS) $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/5_route.inputs: $(PNR_DIR)/4_cts.odb always-check
	$(call hash_inputs,$(ROUTE_INPUTS))

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.inputs
	$(call run_stage,5_route,flow/route.tcl)
	@grep -h '^timing\|^latency\|^antennas:\|^global route:\|^detailed route:' $(PNR_DIR)/5_route.log

route: $(PNR_DIR)/5_route.odb

# FILL, FINAL VIEWS, GDS
# The GDS is written last, so it stands for the whole stage.
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_INPUTS = flow/finish.tcl flow/stream_gds.py $(BACKEND_INPUTS) $(CELL_GDS) $(PNR_DIR)/5_route.odb

$(PNR_DIR)/6_final.inputs: $(PNR_DIR)/5_route.odb always-check
	$(call hash_inputs,$(FINAL_INPUTS))

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.inputs
	$(call run_stage,6_final,flow/finish.tcl)
	@grep -h '^cells:\|^timing\|^latency\|^stream:' $(PNR_DIR)/6_final.log

final: $(PNR_DIR)/6_final.gds

# ECO
# Repairs the last violations on the extracted final layout, routes the
# touched nets again and writes its own database, DEF and GDS.
ECO_INPUTS = flow/eco.tcl flow/sram_branch_tune.tcl flow/hold_chains.tcl flow/vt_recovery.tcl flow/stream_gds.py $(BACKEND_INPUTS) $(CELL_GDS) $(PNR_DIR)/6_final.odb

$(PNR_DIR)/7_eco.inputs: $(PNR_DIR)/6_final.gds always-check
	$(call hash_inputs,$(ECO_INPUTS))

$(PNR_DIR)/7_eco.gds: $(PNR_DIR)/7_eco.inputs
	$(call run_stage,7_eco,flow/eco.tcl)
	@grep -h '^eco\|^timing\|^latency\|^stream:' $(PNR_DIR)/7_eco.log

eco: $(PNR_DIR)/7_eco.gds

.PHONY: cts route final eco

# HOLD BUFFERS BY CLASS
hold-buffers: $(PNR_DIR)/7_eco.gds
	python3 flow/hold_buffers.py $(PNR_DIR)/7_eco.def

.PHONY: hold-buffers

# STREAM CHECK
# A DEF that places a cell without a drawing must stop the GDS stream.
check-stream-bad: $(TECH_DIR)/asap7_7m.lef
	@if klayout -zz -rd def_file=tests/cases/stream_unknown_cell.def -rd tech_file=$(TECH_DIR)/asap7_7m.lyt \
	    -rd cell_gds="$(CELL_GDS)" -rd allow_empty='fakeram_.*' -rd gds_file=$(BUILD)/stream_bad.gds \
	    -r flow/stream_gds.py > $(BUILD)/stream_bad.log 2>&1; then \
	    echo "check-stream-bad: tests/cases/stream_unknown_cell.def streamed, but must fail"; exit 1; \
	fi
	@grep '^stream:' $(BUILD)/stream_bad.log

.PHONY: check-stream-bad
