# Release 1.1's testbench on release 1.0's RTL, where the checks of the detection floor must fail

ECO_NEGATIVE := $(ECO_DIR)/negative

.PHONY: bench-eco-negative

# The patched testbench of the ECO's copy runs on the RTL of release 1.0. It must fail the
# quiet input in short_slot and the late NOISE_MIN writes in ahb, not only the THRESH reset
# value. A bench that cannot be built or run has no such misses, so it fails this target too.
bench-eco-negative: eco-sources
	rm -rf $(ECO_NEGATIVE) && mkdir -p $(ECO_NEGATIVE)/src
	cp -r rtl models $(ECO_NEGATIVE)/src/ && cp -r $(ECO_SRC)/tb $(ECO_NEGATIVE)/src/
	sed 's#$(ECO_SRC)/#$(ECO_NEGATIVE)/src/#g' designs/$(ECO).json > $(ECO_NEGATIVE)/design.json
	sed 's#^design = .*#design = "$(ECO_NEGATIVE)/design.json"#' signoff/$(ECO).toml > $(ECO_NEGATIVE)/negative.toml
	status=0; \
	$(SIGNOFF) $(ECO_NEGATIVE)/negative.toml --only bench --out $(ECO_NEGATIVE)/signoff \
	  > $(ECO_NEGATIVE)/signoff.log 2>&1 || status=$$?; \
	grep -E '^(PASS|FAIL|ERROR) +bench|fail run/' $(ECO_NEGATIVE)/signoff.log || true; \
	test $$status -ne 0 || { echo "negative bench-eco: the bench passed on release 1.0's RTL"; exit 1; }; \
	runs=$(ECO_NEGATIVE)/signoff/bench; \
	grep -m 1 "^MISS.*quiet input at the reset THRESH: a detection was reported" $$runs/run.test=short_slot.log \
	  || { echo "negative bench-eco: short_slot did not fail the quiet input"; exit 1; }; \
	grep -m 1 "^MISS.*NOISE_MIN write [0-9]*: the design *detected, the model does not" $$runs/run.test=ahb.log \
	  || { echo "negative bench-eco: ahb did not fail a late NOISE_MIN write"; exit 1; }; \
	echo "negative bench-eco: caught (quiet input in short_slot, late NOISE_MIN writes in ahb)"
