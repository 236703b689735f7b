# ============================================================================
# crosstalk.mk
# Reset nets that laypnr's repair_design leaves to crosstalk
# ============================================================================

CROSSTALK_BUILDS ?= current=build
CROSSTALK_TABLE  ?= build/checks/crosstalk.rst

# ----------------------------------------------------------------------------
# Messages of repair_design
# ----------------------------------------------------------------------------
# Each repair_design call ends with its timing line (LPN-0001), and the
# RSZ-9970 and RSZ-9971 messages before it belong to that call. Those that
# repair_timing prints are dropped at its own timing line. Either message
# can be missing from a call, so each one missing is written as a dash.
# A message that does not read as expected, or one left without its
# timing line, is passed on as it stands, so that the table fails on it.
CROSSTALK_FOUND := /^\[INFO RSZ-9970\] Found [0-9]+ net\(s\) ahead of set or reset pins or into blocks that switching neighbours could flip\.$$/
CROSSTALK_LEFT  := /^\[WARNING RSZ-9971\] Switching neighbours could flip [0-9]+ net\(s\) ahead of set or reset pins: [^ ]+ may move by [0-9.]+ of the supply\./

crosstalk_awk = function clear() { found = "-"; left = "-"; net = "-"; figure = "-"; held = 0 } \
    BEGIN { clear() } \
    /RSZ-9970\]/ { if ($$0 ~ $(CROSSTALK_FOUND) && found == "-") { found = $$4; held = 1 } else print FILENAME ":" FNR ": " $$0; next } \
    /RSZ-9971\]/ { if ($$0 ~ $(CROSSTALK_LEFT) && left == "-") { left = $$7; net = $$15; figure = $$19; held = 1 } else print FILENAME ":" FNR ": " $$0; next } \
    /^\[INFO LPN-0001\] repair_design: wall / { print build, level, grade, stage, found, left, net, figure; clear(); next } \
    /^\[INFO LPN-0001\] / { clear() } \
    END { if (held) print FILENAME ": RSZ-9970 or RSZ-9971 after the last timing line" }

# $(1) build name, $(2) grade, $(3) folder of the grade
crosstalk_lines = for level in mlse_branch mlse_top; do for stage in $(STAGES); do \
      log=$(3)/$$level/logs/$$stage.log; [ -f $$log ] || continue; \
      awk -v build=$(1) -v level=$$level -v grade=$(2) -v stage=$$stage '$(crosstalk_awk)' $$log; \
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

report-cases: crosstalk-cases
