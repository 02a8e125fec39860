# FUNCTIONAL ECO 1: TILE COUNTERS
# The frozen RTL and bench of release 1.1 are copied into the build folder and
# patched there. The routed 1.1 database is then patched by script.
ECO_DIR ?= $(BUILD)/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_PATCH = eco/rtl.patch
ECO_TB_PATCH = eco/tb.patch
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

# PATCHED SOURCES
$(ECO_SRC)/inputs.sha256: always-check
	$(call hash_inputs,$(RTL_FILES) $(BENCH_FILES) $(ECO_RTL_PATCH) $(ECO_TB_PATCH))

$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_RTL_PATCH)
	if [ -s $(ECO_TB_PATCH) ]; then cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_TB_PATCH); fi
	@touch $@

eco-sources: $(ECO_SRC)/patched

# SYNTHESIS OF THE PATCHED RTL
# The frozen synthesis script and constraints, on the patched copy.
eco-synth: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-sources eco-synth

# START
# The ECO applies only to the final DEF of the 1.1 release run, which the
# frozen flow rebuilds byte for byte.
ECO_START_SHA256 = 185a85d4e070196efd6bfb76fabb4c60fe8b2b60819952df6b47cb92061139e2

eco-start: $(PNR_DIR)/7_eco.gds
	@echo "$(ECO_START_SHA256)  $(PNR_DIR)/7_eco.def" | sha256sum --check --quiet \
	    || { echo "eco-start: $(PNR_DIR)/7_eco.def is not the final DEF of release 1.1"; exit 1; }
	@echo "eco-start: $(PNR_DIR)/7_eco.def is the final DEF of release 1.1"

# FUNCTIONAL PATCH
# The registers and ports whose next state changed, with their fan-in cones
# from the new netlist, and the gates of 1.1 that then drive nothing. Only
# smem_regs and its ports change in the RTL, so endpoints under u_regs and the
# APB ports are proved one by one and the rest must simulate unchanged.
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_PATCH_DIR = $(ECO_DIR)/patch
ECO_SCOPE = u_regs. apb_
ECO_SOLVER ?= z3 -dimacs
ECO_LIBS = $(strip $(call asap7_libs,LVT RVT SLVT))
ECO_PATCH_INPUTS = eco/derive_patch.py $(PNR_DIR)/7_eco.v $(PNR_DIR)/7_eco.def $(PNR_DIR)/scan_chains.txt \
    $(ECO_SYNTH_NETLIST)

$(ECO_PATCH_DIR)/inputs.sha256: eco-start eco-synth always-check
	$(call hash_inputs,$(ECO_PATCH_INPUTS))

$(ECO_PATCH_DIR)/patch.tcl: $(ECO_PATCH_DIR)/inputs.sha256
	python3 eco/derive_patch.py --database-netlist $(PNR_DIR)/7_eco.v --database-def $(PNR_DIR)/7_eco.def \
	    --new-netlist $(ECO_SYNTH_NETLIST) --chains $(PNR_DIR)/scan_chains.txt --liberty $(ECO_LIBS) \
	    --scope $(ECO_SCOPE) --solver "$(ECO_SOLVER)" --patch $@.new --report $(ECO_PATCH_DIR)/report.txt \
	    --chains-out $(ECO_PATCH_DIR)/scan_chains.txt
	mv $@.new $@

eco-patch: $(ECO_PATCH_DIR)/patch.tcl

# ECO ON THE ROUTED DATABASE
ECO_STAGE_INPUTS = eco/eco1.tcl eco/settings.tcl tools/backend.mk $(wildcard tools/eco_*.tcl) $(BACKEND_INPUTS) $(CELL_GDS) $(PNR_DIR)/7_eco.odb \
    $(ECO_PATCH_DIR)/patch.tcl

$(ECO_PNR_DIR)/8_eco1.inputs: $(ECO_PATCH_DIR)/patch.tcl always-check
	$(call hash_inputs,$(ECO_STAGE_INPUTS))

$(ECO_PNR_DIR)/8_eco1.gds: $(ECO_PNR_DIR)/8_eco1.inputs
	@echo "8_eco1: running eco/eco1.tcl"
	@start=$$(date +%s); \
	$(ECO_PNR_ENV) SDC=$(FUNC_SDC) PNR_DIR=$(PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) ECO_PATCH_DIR=$(ECO_PATCH_DIR) \
	    $(PNR_RUN) eco/eco1.tcl > $(ECO_PNR_DIR)/8_eco1.log 2>&1 || { tail -30 $(ECO_PNR_DIR)/8_eco1.log; exit 1; }; \
	echo "8_eco1: done in $$(( $$(date +%s) - start )) s, log $(ECO_PNR_DIR)/8_eco1.log"
	cp $(ECO_PATCH_DIR)/scan_chains.txt $(ECO_PNR_DIR)/scan_chains.txt
	@grep -h '^eco\|^timing\|^latency\|^stream:' $(ECO_PNR_DIR)/8_eco1.log

eco1: $(ECO_PNR_DIR)/8_eco1.gds

# The final DEF of the ECO must be that of the 1.2 release run.
ECO_FINAL_SHA256 = e6d2bb9b70b3325803da814f524a295660e40ac1ba3d0c79b5dd8f83e4cc20db

eco-final: $(ECO_PNR_DIR)/8_eco1.gds
	@echo "$(ECO_FINAL_SHA256)  $(ECO_PNR_DIR)/8_eco1.def" | sha256sum --check --quiet \
	    || { echo "eco-final: $(ECO_PNR_DIR)/8_eco1.def is not the final DEF of release 1.2"; exit 1; }
	@echo "eco-final: $(ECO_PNR_DIR)/8_eco1.def is the final DEF of release 1.2"

.PHONY: eco1 eco-final

# HAND-OFF VIEWS OF 1.2
# The abstract and pin order must equal those of 1.1. The timing models are
# committed in views/eco1.
ECO_VIEWS_DIR = $(ECO_DIR)/views
eco_views_make = $(MAKE) --no-print-directory VIEWS_SOURCE=$(ECO_PNR_DIR) VIEWS_PREFIX=8_eco1 \
    VIEWS_DIR=$(ECO_VIEWS_DIR) VIEWS_COMMITTED=views/eco1

eco-views: $(ECO_PNR_DIR)/8_eco1.gds
	@$(eco_views_make) views

eco-views-update: eco-views
	@$(eco_views_make) views-update VIEWS_KEPT="$(foreach corner,$(VIEWS_CORNERS),smem_$(corner).lib)"

# OWN CHECKS ON THE ECO LAYOUT
eco_checks_make = $(MAKE) --no-print-directory CHECK_DEF=$(ECO_PNR_DIR)/8_eco1.def \
    SCAN_CHAINS=$(ECO_PNR_DIR)/scan_chains.txt GRID_GDS=$(ECO_PNR_DIR)/8_eco1.gds \
    FEEDS_CONFIG=signoff/smem_eco1.toml CHECKS_DIR=$(ECO_DIR)/checks RTL_FILES="$(ECO_RTL_FILES)"

eco-check-own: $(ECO_PNR_DIR)/8_eco1.gds
	@status=0; \
	$(eco_checks_make) check-own || status=1; \
	$(MAKE) --no-print-directory eco-check-counters || status=1; \
	exit $$status

eco-check-own-bad: $(ECO_PNR_DIR)/8_eco1.gds
	@status=0; \
	$(eco_checks_make) check-own-bad || status=1; \
	$(MAKE) --no-print-directory eco-check-counters-bad || status=1; \
	exit $$status

# PICTURE OF THE PATCH
ECO_IMAGE = doc/images/eco1_patch.png
ECO_IMAGE_AREA = 190 145 238.788 198.99

eco-picture: $(ECO_PNR_DIR)/8_eco1.gds
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_PNR_DIR)/8_eco1.def IMAGE=$(ECO_IMAGE) AREA="$(ECO_IMAGE_AREA)" \
	    openroad -no_init -no_splash -exit eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	convert $(ECO_IMAGE) -resize 600x -colors 32 $(basename $(ECO_IMAGE))_small.png

# EQUIVALENCE OF THE ECO NETLIST
# The final netlist of the ECO against the patched RTL, with the stages of its
# synthesis as hints.
eco-equivalence: $(ECO_PNR_DIR)/8_eco1.gds
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_PNR_DIR)/8_eco1.v RTL_FILES="$(ECO_RTL_FILES)" \
	    EQ_STAGES=$(ECO_SYNTH_DIR)/stages EQ_DIR=$(ECO_DIR)/eq

# COUNTER PROOF
# No run from the ports reaches 2^32 tiles, so the saturating step of each
# counter is proved on the patched register block from any start value.
ECO_COUNTERS_DIR ?= $(ECO_DIR)/checks/counters
ECO_COUNTERS_RTL ?= $(ECO_SRC)/rtl/smem_regs.sv
counters_sby = [options]\nmode prove\ndepth 3\n\n[engines]\nsmtbmc yices\n\n[script]\n\
read_slang smem_sync.sv smem_regs.sv counter_props.sv --top smem_regs\nprep -top smem_regs\n\n[files]\n\
smem_sync.sv $(abspath $(ECO_SRC)/rtl/smem_sync.sv)\nsmem_regs.sv $(abspath $(ECO_COUNTERS_RTL))\n\
counter_props.sv $(abspath checks/counter_props.sv)\n

eco-check-counters: $(ECO_SRC)/patched
	@mkdir -p $(ECO_COUNTERS_DIR)
	@printf '$(counters_sby)' > $(ECO_COUNTERS_DIR)/counters.sby
	@$(run_check) counters $(ECO_COUNTERS_DIR)/counters.log " \
	    cd $(ECO_COUNTERS_DIR) && sby -f counters.sby > sby.log 2>&1; \
	    grep 'summary:' sby.log | sed 's/^.*summary: /counters: /'; \
	    if grep -q 'DONE (PASS' sby.log && grep -q 'successful proof' sby.log; then \
	        echo 'CHECK counters PASS the four counters step and saturate as specified from every start value'; \
	    else echo 'CHECK counters FAIL see $(ECO_COUNTERS_DIR)/sby.log'; exit 1; fi"

eco-check-counters-bad: $(ECO_SRC)/patched
	@mkdir -p $(ECO_DIR)/checks/bad
	sed -f tests/cases/counters_wrap.sed $(ECO_SRC)/rtl/smem_regs.sv > $(ECO_DIR)/checks/bad/smem_regs.sv
	@cmp -s $(ECO_SRC)/rtl/smem_regs.sv $(ECO_DIR)/checks/bad/smem_regs.sv \
	    && { echo "eco-check-counters-bad: the bad case changed nothing"; exit 1; } || true
	$(call expect_failure,eco-check-counters,ECO_COUNTERS_DIR=$(ECO_DIR)/checks/bad/counters \
	    ECO_COUNTERS_RTL=$(ECO_DIR)/checks/bad/smem_regs.sv)

.PHONY: eco-start eco-patch eco1 eco-picture eco-equivalence eco-views eco-views-update eco-check-own eco-check-own-bad eco-check-counters \
    eco-check-counters-bad

# DRC WINDOWS
# The sign-off runs its deck on a sample of windows. This lists the windows
# that hold cells added by the ECO.
eco-drc-windows:
	python3 eco/drc_windows.py --drc $(BUILD)/signoff/smem_eco1/drc --start $(PNR_DIR)/7_eco.def \
	    --final $(ECO_PNR_DIR)/8_eco1.def

.PHONY: eco-drc-windows
