# Derivative H8: release 1.1's design at 8 hypotheses a cycle, a grade of its
# own beside releases 1.0 and 1.1, whose builds it leaves as they are.
# The patches in h8/ are applied after release 1.1's in eco/ to a copy of the
# sources under build/h8/src, and the H8 levels acq_lane_h8 and acq_top_h8 run
# through this Makefile's own stages in a make of their own (GRADE=h8), with
# release 1.0's constraints and H8's flow settings in flow/acq_lane_h8 and
# flow/acq_top_h8. Any target of this Makefile runs for H8 as h8-TARGET, such
# as make h8-place-lane; the H8 build lives in build/acq_lane_h8,
# build/acq_top_h8 and build/h8.

H8_LANE := acq_lane_h8
H8_TOP := acq_top_h8
H8_DIR := build/h8
H8_SRC := $(H8_DIR)/src

# The settings of H8's own make. Own checks that write outside a level's folder
# write under build/h8.
H8_SETTINGS := GRADE=h8 LANE=$(H8_LANE) TOP=$(H8_TOP) \
	LANE_CONSTRAINT_STEM=constraints/acq_lane TOP_CONSTRAINT_STEM=constraints/acq_top \
	FLAT_DIR=$(H8_DIR)/flat PICTURE_DIR=$(H8_DIR)/pictures

ifneq ($(GRADE),h8)

H8_PATCHES := $(ECO_PATCHES) $(sort $(wildcard h8/*.patch))

.PHONY: sources-h8

# rtl/, tb/ and models/ with release 1.1's patches and then H8's; a patch that
# does not apply exactly stops the stage.
sources-h8:
	$(call by_content,$(H8_DIR)/stamps/sources,$(H8_PATCHES) $(ECO_SOURCES),,\
	rm -rf $(H8_SRC) && mkdir -p $(H8_SRC) && cp -r rtl tb models $(H8_SRC)/ \
	&& for patch in $(H8_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(H8_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$patch || exit 1; \
	done,\
	$(H8_SRC)/rtl/top/acq_top.sv,$(H8_DIR)/logs/sources.log)

h8-%: sources-h8
	$(MAKE) --no-print-directory $(H8_SETTINGS) $*

endif
