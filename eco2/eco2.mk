# FUNCTIONAL ECO 2: REGISTER CROSSING REPAIR
# The register block's handshake is repaired in every configuration by a patch
# to its sources, and each signed-off layout is patched by script: release
# 1.1's final layout G3, release 1.2's E8, the grade's H6 and the
# derivative's K13. The RTL patch of 1.1 carries the same change on the
# register block without the tile counters.
ECO2_BUILD ?= $(BUILD)/eco2
ECO2_CONFIGS = smem smem_eco1 smem_1200 smem64
ECO2_NAME = 9_eco2
ECO2_SCOPE = u_regs. apb_
ECO2_PREFIX = eco2_
ECO2_SMEM64_TB_PATCH = $(firstword $(wildcard eco2/tb_smem64.patch) eco2/tb.patch)

# $(1) configuration, $(2) sources it starts from (empty: the frozen ones),
# $(3) target that makes them, $(4) RTL patch, $(5) bench patch,
# $(6) final layout without extension, $(7) target that checks it,
# $(8) its scan chains, $(9) make command of the configuration,
# $(10) settings folder, $(11) functional constraints, $(12) top,
# $(13) make command of its views, $(14) views kept when they are updated,
# $(15) make command of its own checks
define eco2_config
ECO2_DIR_$(1) = $(ECO2_BUILD)/$(1)
ECO2_START_$(1) = $(strip $(6))
ECO2_SETTINGS_$(1) = $(strip $(10))
ECO2_SDC_$(1) = $(strip $(11))
ECO2_SRC_$(1) = $$(ECO2_DIR_$(1))/src
ECO2_RTL_FILES_$(1) = $$(addprefix $$(ECO2_SRC_$(1))/,$(RTL_FILES))
ECO2_SYNTH_DIR_$(1) = $$(ECO2_DIR_$(1))/synth
ECO2_PATCH_DIR_$(1) = $$(ECO2_DIR_$(1))/patch
ECO2_PNR_DIR_$(1) = $$(ECO2_DIR_$(1))/pnr

# PATCHED SOURCES
$$(ECO2_SRC_$(1))/inputs.sha256: $(3) always-check
	$$(call hash_inputs,$(if $(2),$$(addprefix $(2)/,$(RTL_FILES) $(BENCH_FILES)),$(RTL_FILES) $(BENCH_FILES)) $(4) $(5))

$$(ECO2_SRC_$(1))/patched: $$(ECO2_SRC_$(1))/inputs.sha256
	rm -rf $$(ECO2_SRC_$(1))/rtl $$(ECO2_SRC_$(1))/tb
	cp -r $(if $(2),$(2)/rtl $(2)/tb,rtl tb) $$(ECO2_SRC_$(1))/
	cd $$(ECO2_SRC_$(1)) && patch -p1 --no-backup-if-mismatch < $$(CURDIR)/$(4)
	if [ -s $(5) ]; then cd $$(ECO2_SRC_$(1)) && patch -p1 --no-backup-if-mismatch < $$(CURDIR)/$(5); fi
	@touch $$@

eco2-$(1)-sources: $$(ECO2_SRC_$(1))/patched

# SYNTHESIS OF THE PATCHED RTL
# The configuration's own synthesis script, settings and constraints.
eco2-$(1)-synth: $$(ECO2_SRC_$(1))/patched
	@$(9) synth SYNTH_DIR=$$(ECO2_SYNTH_DIR_$(1)) RTL_FILES="$$(ECO2_RTL_FILES_$(1))"

# FUNCTIONAL PATCH
ECO2_PATCH_INPUTS_$(1) = eco/derive_patch.py $$(ECO2_START_$(1)).v $$(ECO2_START_$(1)).def $(8) $$(ECO2_SYNTH_DIR_$(1))/$(12).v

$$(ECO2_PATCH_DIR_$(1))/inputs.sha256: $(7) eco2-$(1)-synth always-check
	$$(call hash_inputs,$$(ECO2_PATCH_INPUTS_$(1)))

$$(ECO2_PATCH_DIR_$(1))/patch.tcl: $$(ECO2_PATCH_DIR_$(1))/inputs.sha256
	python3 eco/derive_patch.py --database-netlist $$(ECO2_START_$(1)).v --database-def $$(ECO2_START_$(1)).def \
	    --new-netlist $$(ECO2_SYNTH_DIR_$(1))/$(12).v --chains $(8) --liberty $$(ECO_LIBS) \
	    --scope $$(ECO2_SCOPE) --solver "$$(ECO_SOLVER)" --prefix $$(ECO2_PREFIX) --patch $$@.new \
	    --report $$(ECO2_PATCH_DIR_$(1))/report.txt --chains-out $$(ECO2_PATCH_DIR_$(1))/scan_chains.txt
	mv $$@.new $$@

eco2-$(1)-patch: $$(ECO2_PATCH_DIR_$(1))/patch.tcl

# ECO ON THE SIGNED-OFF LAYOUT
ECO2_STAGE_INPUTS_$(1) = eco2/eco2.tcl eco2/settings.tcl tools/backend.mk $$(wildcard tools/eco_*.tcl) \
    $$(BACKEND_INPUTS) $$(if $$(ECO2_SETTINGS_$(1)),$$(wildcard $$(ECO2_SETTINGS_$(1))/settings*.tcl)) $$(ECO2_SDC_$(1)) constraints/sram_checks.sdc $$(CELL_GDS) $$(ECO2_START_$(1)).odb \
    $$(ECO2_PATCH_DIR_$(1))/patch.tcl

$$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).inputs: $$(ECO2_PATCH_DIR_$(1))/patch.tcl always-check
	$$(call hash_inputs,$$(ECO2_STAGE_INPUTS_$(1)))

$$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).gds: $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).inputs
	@echo "$(1) $$(ECO2_NAME): running eco2/eco2.tcl"
	@start=$$$$(date +%s); \
	$$(ECO_PNR_ENV) $$(if $$(ECO2_SETTINGS_$(1)),GRADE=$$(ECO2_SETTINGS_$(1))) SDC=$$(ECO2_SDC_$(1)) ECO_START_DB=$$(ECO2_START_$(1)).odb ECO_NAME=$$(ECO2_NAME) \
	    ECO_PNR_DIR=$$(ECO2_PNR_DIR_$(1)) ECO_PATCH_DIR=$$(ECO2_PATCH_DIR_$(1)) \
	    $$(PNR_RUN) eco2/eco2.tcl > $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).log 2>&1 \
	    || { tail -30 $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).log; exit 1; }; \
	echo "$(1) $$(ECO2_NAME): done in $$$$(( $$$$(date +%s) - start )) s, log $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).log"
	cp $$(ECO2_PATCH_DIR_$(1))/scan_chains.txt $$(ECO2_PNR_DIR_$(1))/scan_chains.txt
	@grep -h '^eco\|^timing\|^latency\|^stream:' $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).log

eco2-$(1): $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).gds

# HAND-OFF VIEWS
# The functional constraints of the hand-off carry the SRAM's check derate.
eco2_views_$(1) = $(13) VIEWS_SOURCE=$$(ECO2_PNR_DIR_$(1)) VIEWS_PREFIX=$$(ECO2_NAME) VIEWS_DIR=$$(ECO2_DIR_$(1))/views \
    VIEWS_SDC_func="$$(ECO2_SDC_$(1)) constraints/sram_checks.sdc"

eco2-$(1)-views: $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).gds
	@$$(eco2_views_$(1)) views

eco2-$(1)-views-update: eco2-$(1)-views
	@$$(eco2_views_$(1)) views-update $(if $(14),VIEWS_KEPT="$(14)")

# OWN CHECKS
eco2_checks_$(1) = $(15) CHECK_DEF=$$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).def \
    SCAN_CHAINS=$$(ECO2_PNR_DIR_$(1))/scan_chains.txt GRID_GDS=$$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).gds \
    FEEDS_CONFIG=signoff/$(1).toml CHECKS_DIR=$$(ECO2_DIR_$(1))/checks RTL_FILES="$$(ECO2_RTL_FILES_$(1))"

eco2-$(1)-check-own: $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).gds
	@$$(eco2_checks_$(1)) check-own

# ADDED CELLS IN THE SIGN-OFF'S DRC WINDOWS
# Reads the windows of the last sign-off of the configuration.
eco2-$(1)-drc-windows:
	python3 eco/drc_windows.py --drc $(BUILD)/signoff/$(1)/drc --start $$(ECO2_START_$(1)).def \
	    --final $$(ECO2_PNR_DIR_$(1))/$$(ECO2_NAME).def

.PHONY: eco2-$(1)-sources eco2-$(1)-synth eco2-$(1)-patch eco2-$(1) eco2-$(1)-views eco2-$(1)-views-update \
    eco2-$(1)-check-own eco2-$(1)-drc-windows
endef

ECO2_MODELS = $(foreach corner,$(VIEWS_CORNERS),smem_$(corner).lib)

$(eval $(call eco2_config,smem,,,eco2/rtl_1_1.patch,eco2/tb_1_1.patch,$(PNR_DIR)/7_eco,eco-start,\
    $(PNR_DIR)/scan_chains.txt,$(MAKE) --no-print-directory,,$(FUNC_SDC),$(DESIGN_TOP),\
    $(MAKE) --no-print-directory,,$(MAKE) --no-print-directory))
$(eval $(call eco2_config,smem_eco1,$(ECO_SRC),$(ECO_SRC)/patched,eco2/rtl.patch,eco2/tb.patch,\
    $(ECO_PNR_DIR)/8_eco1,eco-final,$(ECO_PNR_DIR)/scan_chains.txt,$(MAKE) --no-print-directory,,$(FUNC_SDC),$(DESIGN_TOP),\
    $(MAKE) --no-print-directory VIEWS_COMMITTED=views/eco1,$(ECO2_MODELS),$(MAKE) --no-print-directory))
$(eval $(call eco2_config,smem_1200,$(GRADE_SRC),$(GRADE_SRC)/patched,eco2/rtl.patch,eco2/tb.patch,\
    $(GRADE_PNR_DIR)/7_eco,grade-final,$(GRADE_PNR_DIR)/scan_chains.txt,$(grade_make),$(GRADE_FOLDER),$(GRADE_SDC),$(DESIGN_TOP),\
    $(grade_views_make),$(ECO2_MODELS),$(grade_make)))
$(eval $(call eco2_config,smem64,$(SMEM64_SRC),$(SMEM64_SRC)/patched,eco2/rtl.patch,$(ECO2_SMEM64_TB_PATCH),\
    $(SMEM64_PNR_DIR)/7_eco,smem64-final,$(SMEM64_PNR_DIR)/scan_chains.txt,$(smem64_make),$(SMEM64_FOLDER),$(SMEM64_SDC),$(SMEM64_NAME),\
    $(smem64_views_make),,$(smem64_checks_make)))

eco2: $(addprefix eco2-,$(ECO2_CONFIGS))

# TOP FIT OF THE DERIVATIVE
eco2-smem64-check-top: eco2-smem64-views
	@$(eco2_views_smem64) check-top TOP_FIT_ORIENTS="R0 MX MY R180" TOP_FIT_ROUTE=detailed

# LOCK-STEP OF THE REPAIRED GRADE AGAINST THE REPAIRED 1.2
eco2-grade-lockstep: eco2-smem_eco1-sources eco2-smem_1200-sources
	@$(MAKE) --no-print-directory grade-lockstep LOCKSTEP_DIR=$(ECO2_BUILD)/lockstep \
	    ECO_RTL_FILES="$(ECO2_RTL_FILES_smem_eco1)" GRADE_RTL_FILES="$(ECO2_RTL_FILES_smem_1200)"

.PHONY: eco2 eco2-smem64-check-top eco2-grade-lockstep
