# CI side by side

# The steps of CI_STEPS run in groups, one after another within a group and the
# groups side by side. The stamps of a build stage are not locked, so a stage is
# built by exactly one step, and every other step that reads it either follows
# that step in its group or waits for it (ci_after).

CI_DIR := build/ci

CI_GROUPS := bench-top bench-lane lane lane-checks eco h8-lane h8-top g13-lane g13-top mend-r12 mend-h8 mend-g13 \
	mend2-r13 mend2-h8 mend2-g13 mend3

# The mended grades: their bench checks, the reset check with its power-up
# scenario and the read margin check of the elastic buffer
MEND_CI_STEPS := r12-bench-top r12-bench-lane r12-check-reset r12-check-ebuf-read r12-check-ebuf-read-negative \
	h8r11-bench-top h8r11-bench-lane h8r11-check-reset h8r11-check-ebuf-read \
	g13r11-bench-top g13r11-bench-lane g13r11-check-reset g13r11-check-ebuf-read
CI_STEPS += $(MEND_CI_STEPS)

# Release 1.3, H8 release 1.2 and G13 release 1.2: the same checks
MEND2_CI_STEPS := r13-bench-top r13-bench-lane r13-check-reset r13-check-ebuf-read r13-check-ebuf-read-negative \
	h8r12-bench-top h8r12-bench-lane h8r12-check-reset h8r12-check-ebuf-read \
	g13r12-bench-top g13r12-bench-lane g13r12-check-reset g13r12-check-ebuf-read
CI_STEPS += $(MEND2_CI_STEPS)

# Release 1.4 and G13 release 1.3 take release 1.3's and G13 release 1.2's
# sources and benches as they are, which the steps above run, so CI runs their
# own sign-off configurations' lock and design checks.
MEND3_CI_STEPS := r14-bench-lane r14-bench-top g13r13-bench-lane g13r13-bench-top
CI_STEPS += $(MEND3_CI_STEPS)

# The mutants of the top take longest, so they start at once with the most cores.
ci_steps.bench-top := bench-top
ci_steps.bench-lane := bench-lane
ci_steps.lane := synth-lane place-lane abstract-lane-placed synth-top check-floorplan-top \
	check-floorplan-top-negative early-top
ci_steps.lane-checks := check-floorplan-lane check-floorplan-negative equiv-lane ci-scan early-lane \
	check-reset check-reset-negative check-pending-negative
ci_steps.eco := bench-eco early-eco
ci_steps.h8-lane := h8-synth-lane h8-place-lane h8-check-floorplan-lane h8-check-floorplan-negative \
	h8-equiv-lane h8-ci-scan h8-early-lane
ci_steps.h8-top := h8-synth-top h8-early-top h8-bench-lane h8-bench-top
ci_steps.g13-lane := g13-synth-lane g13-place-lane g13-check-floorplan-lane g13-check-floorplan-negative \
	g13-equiv-lane g13-ci-scan g13-early-lane
ci_steps.g13-top := g13-synth-top g13-early-top g13-bench-lane g13-bench-top
ci_steps.mend-r12 := $(filter r12-%,$(MEND_CI_STEPS))
ci_steps.mend-h8 := $(filter h8r11-%,$(MEND_CI_STEPS))
ci_steps.mend-g13 := $(filter g13r11-%,$(MEND_CI_STEPS))
ci_steps.mend2-r13 := $(filter r13-%,$(MEND2_CI_STEPS))
ci_steps.mend2-h8 := $(filter h8r12-%,$(MEND2_CI_STEPS))
ci_steps.mend2-g13 := $(filter g13r12-%,$(MEND2_CI_STEPS))
ci_steps.mend3 := $(MEND3_CI_STEPS)

# Waits across groups
ci_after.check-floorplan-lane := place-lane
ci_after.early-eco := abstract-lane-placed
# Every H8 or G13 step first brings its grade's patched sources up to date, so
# they are made once by the grade's first step before its other groups start.
ci_after.h8-synth-top := h8-synth-lane
ci_after.g13-synth-top := g13-synth-lane
# The G13 lane's early run takes the cores of H8's, so that fewer early runs
# share the machine at once.
ci_after.g13-early-lane := h8-early-lane

# Cores of each group, for its layout stages (THREADS) and its sign-off runs
# (SIGNOFF_JOBS). While the layout steps and early runs go on, in the first five
# to eight minutes, the running groups ask for 27 to 30 of the 15 cores, because
# these steps keep few of theirs busy. After that the mutants, the benches of H8
# and G13 and the G13 lane's early run ask for 12 to 20.
ci_cores.bench-top := 8
ci_cores.bench-lane := 5
ci_cores.lane := 3
ci_cores.lane-checks := 2
ci_cores.eco := 2
ci_cores.h8-lane := 3
ci_cores.h8-top := 2
ci_cores.g13-lane := 3
ci_cores.g13-top := 2
ci_cores.mend-r12 := 3
ci_cores.mend-h8 := 2
ci_cores.mend-g13 := 2
ci_cores.mend2-r13 := 2
ci_cores.mend2-h8 := 2
ci_cores.mend2-g13 := 2
ci_cores.mend3 := 1

ci_settings.h8-bench-lane := BENCH_CHECKS=lock,design,bench
ci_settings.h8-bench-top := BENCH_CHECKS=lock,design,bench
ci_settings.g13-bench-lane := BENCH_CHECKS=lock,design,bench
ci_settings.g13-bench-top := BENCH_CHECKS=lock,design,bench
$(foreach step,$(filter %-bench-top %-bench-lane,$(MEND_CI_STEPS) $(MEND2_CI_STEPS)),$(eval ci_settings.$(step) := BENCH_CHECKS=lock,design,bench))
$(foreach step,$(MEND3_CI_STEPS),$(eval ci_settings.$(step) := BENCH_CHECKS=lock,design))

ci_scheduled := $(foreach group,$(CI_GROUPS),$(ci_steps.$(group)))
ci_group_of = $(firstword $(foreach group,$(CI_GROUPS),$(if $(filter $(1),$(ci_steps.$(group))),$(group))))
ci_cores_of = $(or $(ci_cores.$(call ci_group_of,$(1))),2)

# Each step is a make of its own, with its group's cores and a sign-off folder of its own.
ci_settings = CI=true CI_STEP=$(1) LANE_VIEWS=abstract-lane-placed \
	THREADS=$(call ci_cores_of,$(1)) SIGNOFF_JOBS=$(call ci_cores_of,$(1)) \
	SIGNOFF='signoff run -j $(call ci_cores_of,$(1)) --out $(CI_DIR)/signoff/$(1)' $(ci_settings.$(1))

# Order within a group: each step waits for the one before it and for its ci_after.
ci_chain = $(if $(2),$(eval ci-step-$(firstword $(2)): $(addprefix ci-step-,$(1) $(ci_after.$(firstword $(2)))))\
	$(call ci_chain,$(firstword $(2)),$(wordlist 2,$(words $(2)),$(2))))
$(foreach group,$(CI_GROUPS),$(call ci_chain,,$(ci_steps.$(group))))

# A step's own make builds one prerequisite at a time, because synth-top, for one,
# reads the lane's view that abstract-lane-placed writes.
ifdef CI_STEP
.NOTPARALLEL:
endif

.PHONY: ci $(addprefix ci-step-,$(ci_scheduled))

# A step always succeeds as a make target, so that every step runs; its result
# goes to build/ci/results and its output to build/ci/logs.
$(addprefix ci-step-,$(ci_scheduled)): ci-step-%:
	@mkdir -p $(CI_DIR)/logs $(CI_DIR)/results
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory $* $(call ci_settings,$*) > $(CI_DIR)/logs/$*.log 2>&1; then \
	  result=passed; \
	else \
	  result=FAILED; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/results/$*; \
	echo "=== $* $$result ($$seconds s, $(call ci_cores_of,$*) cores)"

# Summary in the order of CI_STEPS. A step that no group runs, or that a group
# runs without CI_STEPS listing it, counts as failed.
ci:
	@rm -rf $(CI_DIR)/logs $(CI_DIR)/results $(CI_DIR)/signoff
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(words $(CI_GROUPS)) $(addprefix ci-step-,$(ci_scheduled)) || true; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ ! -f $(CI_DIR)/results/$$step ]; then \
	    echo "=== $$step FAILED: no CI group runs it"; \
	    failed=$$((failed + 1)); \
	  elif read -r result seconds < $(CI_DIR)/results/$$step && [ "$$result" = passed ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    echo "=== $$step FAILED after $$seconds s, the end of $(CI_DIR)/logs/$$step.log:"; \
	    tail -n 40 $(CI_DIR)/logs/$$step.log; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	for step in $(filter-out $(CI_STEPS),$(ci_scheduled)); do \
	  echo "=== $$step FAILED: a CI group runs it, but CI_STEPS does not list it"; \
	  failed=$$((failed + 1)); \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "CI took $$((seconds / 60)) min $$((seconds % 60)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
