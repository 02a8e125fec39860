include tools/tools.mk
include tools/pnr.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TECH_DIR = $(BUILD)/tech
PNR_DIR ?= $(BUILD)/pnr
NETLIST ?= $(SYNTH_NETLIST)
FUNC_SDC ?= constraints/smem_func.sdc
PLACED_IMAGE = doc/images/placed.png

# A speed grade names its folder of settings, which every stage then reads.
GRADE ?=
GRADE_SETTINGS = $(if $(GRADE),$(wildcard $(GRADE)/settings*.tcl))

# Each stage reruns when the content of one of its inputs changes. Its inputs
# file lists their hashes and is rewritten only when one of them differs.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): running $(2)"
	@start=$$(date +%s); \
	NETLIST=$(NETLIST) SDC=$(FUNC_SDC) PNR_DIR=$(PNR_DIR) $(if $(GRADE),GRADE=$(GRADE)) $(PNR_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(PNR_DIR)/$(1).log"
endef

# TECHNOLOGY
TECH_INPUTS = flow/tech.tcl flow/settings.tcl \
    $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/rcx_patterns.rules \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
    $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp
TECH_OUTPUTS = $(TECH_DIR)/asap7_7m.lef $(TECH_DIR)/rcx_patterns.rules $(TECH_DIR)/setRC.tcl \
    $(TECH_DIR)/make_tracks.tcl $(TECH_DIR)/asap7_7m.lyt $(TECH_DIR)/asap7_7m.lyp

# The layer map names the technology folder by its full path, so a build
# folder that has moved gets new files too.
$(TECH_DIR)/inputs.sha256: always-check
	@mkdir -p $(@D)
	@{ sha256sum $(TECH_INPUTS); echo "folder $(abspath $(TECH_DIR)) $$(realpath $(TECH_DIR))"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TECH_DIR)/asap7_7m.lef: $(TECH_DIR)/inputs.sha256
	tclsh flow/tech.tcl

tech: $(TECH_DIR)/asap7_7m.lef

# FLOORPLAN, SCAN FLOPS
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/read_constraints.tcl flow/settings.tcl $(GRADE_SETTINGS) $(NETLIST) $(FUNC_SDC) \
    constraints/clock_reference.tcl $(TECH_OUTPUTS)

$(PNR_DIR)/1_floorplan.inputs: $(NETLIST) $(TECH_DIR)/asap7_7m.lef always-check
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.inputs
	$(call run_stage,1_floorplan,flow/floorplan.tcl)
	@grep -h '^die:\|^sram row:\|^scan:' $(PNR_DIR)/1_floorplan.log

floorplan: $(PNR_DIR)/1_floorplan.odb

# POWER GRID
PDN_INPUTS = flow/pdn.tcl flow/settings.tcl $(GRADE_SETTINGS) $(PNR_DIR)/1_floorplan.odb $(TECH_OUTPUTS)

$(PNR_DIR)/2_pdn.inputs: $(PNR_DIR)/1_floorplan.odb always-check
	$(call hash_inputs,$(PDN_INPUTS))

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.inputs
	$(call run_stage,2_pdn,flow/pdn.tcl)
	@grep -h '^grid:\|^pdn:' $(PNR_DIR)/2_pdn.log

pdn: $(PNR_DIR)/2_pdn.odb

# PLACEMENT, SCAN CHAINS
PLACE_INPUTS = flow/place.tcl flow/scan.tcl flow/read_constraints.tcl flow/settings.tcl $(GRADE_SETTINGS) $(FUNC_SDC) \
    constraints/clock_reference.tcl $(PNR_DIR)/2_pdn.odb $(TECH_OUTPUTS)

$(PNR_DIR)/3_place.inputs: $(PNR_DIR)/2_pdn.odb always-check
	$(call hash_inputs,$(PLACE_INPUTS))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.inputs
	$(call run_stage,3_place,flow/place.tcl)
	@grep -h '^scan:\|^congestion:\|^timing:\|^check:\|^tns\|^wns\|^worst slack\|^Design area' $(PNR_DIR)/3_place.log

place: $(PNR_DIR)/3_place.odb

# The DEF and the netlist without taps come with the placed database.
$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb
	@test -f $@

# PICTURE
$(PNR_DIR)/picture.inputs: $(PNR_DIR)/3_place.odb always-check
	$(call hash_inputs,flow/picture.tcl $(PNR_DIR)/3_place.def)

$(PLACED_IMAGE): $(PNR_DIR)/picture.inputs
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/3_place.def IMAGE=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	convert $@ -resize 480x -colors 32 $(basename $@)_small.png

ROUTED_IMAGE = doc/images/routed.png

$(PNR_DIR)/picture_routed.inputs: $(PNR_DIR)/7_eco.gds always-check
	$(call hash_inputs,flow/picture.tcl $(PNR_DIR)/7_eco.def)

$(ROUTED_IMAGE): $(PNR_DIR)/picture_routed.inputs
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_DIR)/7_eco.def IMAGE=$@ \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture_routed.log; exit 1; }
	convert $@ -resize 480x -colors 32 $(basename $@)_small.png

picture: $(PLACED_IMAGE)

picture-routed: $(ROUTED_IMAGE)

# FLOORPLAN CHECK
# The check holds the placed design and the flow's settings to the floorplan
# and scan targets. Its bad cases must each make it fail.
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit checks/check_floorplan.tcl

check-floorplan: $(PNR_DIR)/3_place.odb
	DEF=$(PNR_DIR)/3_place.def FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def SETTINGS=flow/settings.tcl \
	    CHAINS=$(FLOORPLAN_CHAINS) $(FLOORPLAN_CHECK)

check-floorplan-bad: $(PNR_DIR)/3_place.odb
	@for case in tests/cases/floorplan_bad_*.def; do \
	    echo "check-floorplan-bad: $$case"; \
	    if DEF=$$case FLOORPLAN_DEF=$$case SETTINGS=flow/settings.tcl CHAINS=tests/cases/scan_chains_bad.txt \
	        $(FLOORPLAN_CHECK) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	        echo "check-floorplan-bad: $$case passed, but must fail"; exit 1; \
	    fi; \
	    grep '^FAIL' $(BUILD)/check_floorplan_bad.log; \
	done
	@echo "check-floorplan-bad: the settings case"
	@if DEF=$(PNR_DIR)/3_place.def FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def SETTINGS=tests/cases/settings_bad.tcl \
	    CHAINS=$(FLOORPLAN_CHAINS) \
	    $(FLOORPLAN_CHECK) > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-bad: tests/cases/settings_bad.tcl passed, but must fail"; exit 1; \
	fi
	@grep '^FAIL' $(BUILD)/check_floorplan_bad.log
	@$(MAKE) --no-print-directory check-floorplan-cases

clean-pnr:
	rm -rf $(PNR_DIR) $(TECH_DIR)

.PHONY: tech floorplan pdn place picture picture-routed check-floorplan check-floorplan-bad clean-pnr

# BACK END
include flow/backend.mk
include flow/clock_report.mk
include flow/views.mk

# OWN CHECKS
include checks/checks.mk
include checks/docs.mk

# FUNCTIONAL ECO OF RELEASE 1.2
include eco/eco.mk

# SPEED GRADE 1200 OF RELEASE 1.3
include grade/grade.mk

# DERIVATIVE SMEM64
include smem64/smem64.mk

# FUNCTIONAL ECO 2 OF EVERY CONFIGURATION
include eco2/eco2.mk

# PROTOCOL MODELS
include model/model.mk

# SIGN-OFF
# Rebuilds every stage that is out of date: the frozen layouts of release
# 1.1, its ECO of 1.2, speed grade 1200 and the derivative smem64, then the
# register crossing repair of each. The sign-offs judge the four repaired
# layouts, two at a time, so that the machine's memory holds: 1.1 and 1.2
# side by side, then the grade beside the derivative. A sign-off at five jobs
# took up to 18 GB (the derivative's 10.4 GB), and three side by side ran the
# machine's 47 GB out of memory (run R13). The own checks of 1.1 and 1.2 run
# beside the second pair, and those of the grade and the derivative after it,
# one make at a time, because makes side by side would race on the stages'
# input hashes. Every part runs even when another fails. Time and peak memory
# go to signoff.time in each configuration's folder.
SIGNOFF_JOBS ?= 5
SIGNOFF_ARGS ?=

# $(1) configuration, $(2) folder for its log, status and time, $(3) jobs
signoff_run = /usr/bin/time -v -o $(2)/signoff.time signoff run signoff/$(1).toml -j $(3) $(SIGNOFF_ARGS) \
    > $(2)/signoff.log 2>&1; echo $$? > $(2)/signoff.status

signoff: $(foreach config,$(ECO2_CONFIGS),eco2-$(config)-views eco2-$(config)-sources)
	@status=0; \
	( $(call signoff_run,smem,$(ECO2_DIR_smem),$(SIGNOFF_JOBS)) ) & \
	( $(call signoff_run,smem_eco1,$(ECO2_DIR_smem_eco1),$(SIGNOFF_JOBS)) ) & \
	wait; \
	( $(call signoff_run,smem_1200,$(ECO2_DIR_smem_1200),$(SIGNOFF_JOBS)) ) & \
	( $(call signoff_run,smem64,$(ECO2_DIR_smem64),$(SIGNOFF_JOBS)) ) & \
	$(MAKE) eco2-smem-check-own || status=1; \
	$(MAKE) eco2-smem_eco1-check-own || status=1; \
	wait; \
	for config in $(ECO2_CONFIGS); do \
	    folder=$(ECO2_BUILD)/$$config; \
	    cat $$folder/signoff.log; \
	    [ "$$(cat $$folder/signoff.status)" = 0 ] || status=1; \
	done; \
	$(MAKE) eco2-smem_1200-check-own || status=1; \
	$(MAKE) eco2-smem64-check-own || status=1; \
	$(MAKE) eco2-smem64-check-top || status=1; \
	exit $$status

.PHONY: signoff

# CONTINUOUS INTEGRATION
# Function checks of the sign-off, the flow through placement, the early
# constraint check, the floorplan check and the equivalence of the placed
# netlist. It ends with the count of passed and failed steps.
ci:
	bash .ci/steps

.PHONY: ci
