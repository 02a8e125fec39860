# RENAMED COPY OF 1.2
# The grade and 1.2 share their module names, so the modules of 1.2 are
# renamed to ref_smem*. The SRAM and clock gate models serve both.
LOCKSTEP_DIR = $(GRADE_BUILD)/lockstep
LOCKSTEP_REF_FILES = $(addprefix $(LOCKSTEP_DIR)/ref/,$(notdir $(ECO_RTL_FILES)))

$(LOCKSTEP_DIR)/ref/renamed: $(ECO_SRC)/patched
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(ECO_RTL_FILES); do sed 's/\bsmem/ref_smem/g' $$file > $(@D)/$$(basename $$file) || exit 1; done
	@touch $@

# RUNS
# Both copies run side by side under one random stimulus, and a run stops at
# the first output that differs. Every seed runs, and the target fails when
# one of them fails.
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_BENCH_FILES = $(GRADE_SRC)/tb/fakeram_256x128.sv grade/lockstep_tb.sv

# $(1) grade RTL files, $(2) work folder, $(3) seed
lockstep_sim = $(MAKE) --no-print-directory sim BENCH_TOP=lockstep_tb BENCH_FILES="$(LOCKSTEP_BENCH_FILES)" \
    RTL_FILES="$(LOCKSTEP_REF_FILES) $(1)" SIM_DIR=$(2) SIM_ARGS=+seed=$(3)

grade-lockstep: $(GRADE_SRC)/patched $(ECO_SRC)/patched $(LOCKSTEP_DIR)/ref/renamed
	@status=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(LOCKSTEP_DIR)/seed_$$seed.log; \
	    $(call lockstep_sim,$(GRADE_RTL_FILES),$(LOCKSTEP_DIR)/sim,$$seed) > $$log 2>&1; result=$$?; \
	    sed -n '/^LOCKSTEP/,/^LOCKSTEP \(PASS\|FAIL\)/p' $$log; \
	    if [ $$result -ne 0 ] || ! grep -q '^LOCKSTEP PASS' $$log; then \
	        echo "grade-lockstep: seed $$seed failed, log $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# BROKEN COPY
# The port gates of the grade open in every cycle, so that a tile held in a
# port register is overwritten by what the port offers next. The run must
# find the difference.
LOCKSTEP_BAD_DIR = $(LOCKSTEP_DIR)/bad
LOCKSTEP_BAD_SEED ?= 1
LOCKSTEP_BAD_SED ?= tests/cases/lockstep_bad.sed
LOCKSTEP_BAD_FILES = $(patsubst $(GRADE_SRC)/rtl/smem_intake.sv,$(LOCKSTEP_BAD_DIR)/smem_intake.sv,$(GRADE_RTL_FILES))

grade-lockstep-bad: $(GRADE_SRC)/patched $(ECO_SRC)/patched $(LOCKSTEP_DIR)/ref/renamed
	@mkdir -p $(LOCKSTEP_BAD_DIR)
	sed -f $(LOCKSTEP_BAD_SED) $(GRADE_SRC)/rtl/smem_intake.sv > $(LOCKSTEP_BAD_DIR)/smem_intake.sv
	@cmp -s $(GRADE_SRC)/rtl/smem_intake.sv $(LOCKSTEP_BAD_DIR)/smem_intake.sv \
	    && { echo "grade-lockstep-bad: the bad case changed nothing"; exit 1; } || true
	@log=$(LOCKSTEP_BAD_DIR)/seed_$(LOCKSTEP_BAD_SEED).log; \
	if $(call lockstep_sim,$(LOCKSTEP_BAD_FILES),$(LOCKSTEP_BAD_DIR)/sim,$(LOCKSTEP_BAD_SEED)) > $$log 2>&1; then \
	    grep '^LOCKSTEP' $$log; echo "grade-lockstep-bad: passed on the broken copy, but must fail"; exit 1; \
	fi; \
	if ! grep -q '^LOCKSTEP FAIL' $$log; then \
	    tail -20 $$log; echo "grade-lockstep-bad: did not run on the broken copy, log $$log"; exit 1; \
	fi; \
	sed -n '/^LOCKSTEP/,/^LOCKSTEP FAIL/p' $$log; \
	echo "grade-lockstep-bad: failed on the broken copy, as it must"

.PHONY: grade-lockstep grade-lockstep-bad
