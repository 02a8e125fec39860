# SPEED GRADE 1200
# The block of release 1.2 closed at 833 ps as a layout of its own, on the
# outline and pins of 1.1. Its sources are the frozen RTL and bench with the
# patches of 1.2, then the grade's own patches where present.
GRADE_NAME = smem_1200
GRADE_FOLDER = grade
GRADE_BUILD ?= $(BUILD)/g1200
GRADE_SRC = $(GRADE_BUILD)/src
GRADE_PATCHES = $(wildcard $(GRADE_FOLDER)/rtl.patch $(GRADE_FOLDER)/tb.patch)
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_SDC = constraints/smem_1200_func.sdc
GRADE_SYNTH_DIR = $(GRADE_BUILD)/synth
GRADE_PNR_DIR = $(GRADE_BUILD)/pnr

# PATCHED SOURCES
$(GRADE_SRC)/inputs.sha256: always-check
	$(call hash_inputs,$(RTL_FILES) $(BENCH_FILES) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(GRADE_PATCHES))

$(GRADE_SRC)/patched: $(GRADE_SRC)/inputs.sha256
	rm -rf $(GRADE_SRC)/rtl $(GRADE_SRC)/tb
	cp -r rtl tb $(GRADE_SRC)/
	cd $(GRADE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_RTL_PATCH)
	cd $(GRADE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_TB_PATCH)
	for patch in $(GRADE_PATCHES); do (cd $(GRADE_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch) || exit 1; done
	@touch $@

grade-sources: $(GRADE_SRC)/patched

# SYNTHESIS AND LAYOUT
# The block's synthesis script and flow, with the grade's constraints and
# settings.
grade_make = $(MAKE) --no-print-directory GRADE=$(GRADE_FOLDER) SYNTH_DIR=$(GRADE_SYNTH_DIR) \
    RTL_FILES="$(GRADE_RTL_FILES)" SYNTH_SDC=$(GRADE_SDC) FUNC_SDC=$(GRADE_SDC) PNR_DIR=$(GRADE_PNR_DIR)

grade-synth: $(GRADE_SRC)/patched
	@$(grade_make) synth

grade-%: $(GRADE_SRC)/patched
	@$(grade_make) $*

.PHONY: grade-sources grade-synth
