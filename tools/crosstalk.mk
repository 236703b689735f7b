# ============================================================================
# crosstalk.mk
# Reset nets that laypnr's repair_design leaves to crosstalk
# ============================================================================

CROSSTALK_BUILDS ?= current=build
CROSSTALK_TABLE  ?= build/checks/crosstalk.rst

# ----------------------------------------------------------------------------
# Messages of repair_design
# ----------------------------------------------------------------------------
# Each repair_design or repair_timing call ends with its timing line
# (LPN-0001), and the RSZ-9970 and RSZ-9971 messages before it belong to
# that call. Every repair_design call gives a line, and a repair_timing
# call one where it printed either message. RSZ-9970 is printed only where
# the estimate found nets and RSZ-9971 only where the repair left some, as
# the four releases' logs show (1.3's 8_groute printed RSZ-9970 alone, and
# calls that found none print neither), so a missing message is written as
# a dash and stands for none.
# A message that does not read as expected, or one left without its
# timing line, is passed on as it stands, so that the table fails on it.
CROSSTALK_FOUND := /^\[INFO RSZ-9970\] Found [0-9]+ net\(s\) ahead of set or reset pins or into blocks that switching neighbours could flip\.$$/
CROSSTALK_LEFT  := /^\[WARNING RSZ-9971\] Switching neighbours could flip [0-9]+ net\(s\) ahead of set or reset pins: [^ ]+ may move by [0-9.]+ of the supply\./

crosstalk_awk = function clear() { found = "-"; left = "-"; net = "-"; figure = "-"; held = 0 } \
    BEGIN { clear() } \
    /RSZ-9970\]/ { if ($$0 ~ $(CROSSTALK_FOUND) && found == "-") { found = $$4; held = 1 } else print FILENAME ":" FNR ": " $$0; next } \
    /RSZ-9971\]/ { if ($$0 ~ $(CROSSTALK_LEFT) && left == "-") { left = $$7; net = $$15; figure = $$19; held = 1 } else print FILENAME ":" FNR ": " $$0; next } \
    /^\[INFO LPN-0001\] repair_design: wall / { print build, level, grade, stage, found, left, net, figure; clear(); next } \
    /^\[INFO LPN-0001\] repair_timing: wall / { if (held) print build, level, grade, stage, found, left, net, figure; clear(); next } \
    /^\[INFO LPN-0001\] / { clear() } \
    END { if (held) print FILENAME ": RSZ-9970 or RSZ-9971 after the last timing line" }

# $(1) build name, $(2) level, $(3) grade, $(4) stage, $(5) log
crosstalk_read = awk -v build=$(1) -v level=$(2) -v grade=$(3) -v stage=$(4) '$(crosstalk_awk)' $(5)

# $(1) build name, $(2) grade, $(3) folder of the grade
crosstalk_lines = for level in mlse_branch mlse_top; do for stage in $(STAGES); do \
      log=$(3)/$$level/logs/$$stage.log; [ -f $$log ] || continue; \
      $(call crosstalk_read,$(1),$$level,$(2),$$stage,$$log); \
    done; done

# ----------------------------------------------------------------------------
# Table of both levels and grades
# ----------------------------------------------------------------------------
# CROSSTALK_BUILDS holds NAME=DIR pairs, each a build laid out like build/
# with its eight-lane grade in DIR/lanes8. A missing log fails the table.
# A table that fails is kept with its faults at the head.
.PHONY: crosstalk-table
crosstalk-table:
	@mkdir -p $(dir $(CROSSTALK_TABLE))
	@rm -f $(CROSSTALK_TABLE)
	@{ $(foreach pair,$(CROSSTALK_BUILDS),\
	  $(call crosstalk_lines,$(firstword $(subst =, ,$(pair))),lanes4,$(lastword $(subst =, ,$(pair)))); \
	  $(call crosstalk_lines,$(firstword $(subst =, ,$(pair))),lanes8,$(lastword $(subst =, ,$(pair)))/lanes8);) } \
	  | $(PYTHON) scripts/crosstalk_table.py $(addprefix --build ,$(CROSSTALK_BUILDS)) \
	    --stages "$(STAGES)" -o $(CROSSTALK_TABLE)

# ----------------------------------------------------------------------------
# Checker cases
# ----------------------------------------------------------------------------
# Each case is a build of empty stage logs and the lines that the rule
# above would give for it.
.PHONY: crosstalk-cases
crosstalk-cases:
	$(call run_cases,$(wildcard tests/cases/crosstalk_*),$(PYTHON) scripts/crosstalk_table.py \
	  --build case=$$case --stages "6_place 8_groute" --lines $$case/lines.txt -o /dev/null)

# The excerpt holds three repair_design calls, with both messages, with
# RSZ-9971 alone and with neither, and a repair_timing call with RSZ-9971.
# It must give exactly the lines below, and a copy whose RSZ-9971 reads
# otherwise must have all three of them passed on as they stand.
CROSSTALK_EXCERPT       := tools/crosstalk_excerpt.log
CROSSTALK_EXCERPT_LINES := "x mlse_branch lanes4 6_place 1 1 rst_n 0.74" \
                           "x mlse_branch lanes4 6_place - 1 rst_n 0.66" \
                           "x mlse_branch lanes4 6_place - 1 rst_n 0.74" \
                           "x mlse_branch lanes4 6_place - - - -"

.PHONY: crosstalk-excerpt
crosstalk-excerpt:
	@mkdir -p $(CHECKS)/cases
	@$(call crosstalk_read,x,mlse_branch,lanes4,6_place,$(CROSSTALK_EXCERPT)) > $(CHECKS)/cases/crosstalk_excerpt.lines
	printf '%s\n' $(CROSSTALK_EXCERPT_LINES) | diff - $(CHECKS)/cases/crosstalk_excerpt.lines
	sed 's/ of the supply\./ of the supply,/' $(CROSSTALK_EXCERPT) > $(CHECKS)/cases/crosstalk_changed.log
	@$(call crosstalk_read,x,mlse_branch,lanes4,6_place,$(CHECKS)/cases/crosstalk_changed.log) > $(CHECKS)/cases/crosstalk_changed.lines
	@passed=$$(grep -c '^$(CHECKS)/cases/crosstalk_changed.log:[0-9]*: \[WARNING RSZ-9971\]' $(CHECKS)/cases/crosstalk_changed.lines); \
	[ "$$passed" -eq 3 ] || { echo "crosstalk-excerpt: $$passed of 3 changed messages passed on"; exit 1; }; \
	echo "crosstalk-excerpt: read as it must"

report-cases: crosstalk-cases crosstalk-excerpt
