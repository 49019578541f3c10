# Spare-cell groups of both levels (specification, Spare cells and metal-only changes)

SPARES_DIR := build/checks/spares
SPARES_CORE_ODB ?= $(core_final)/6_final.odb
SPARES_TOP_ODB ?= $(top_final)/6_final.odb
SPARES_LEVEL ?= fec_core
SPARES_POINT ?=

# Lists of the spares that a metal-only change used, one instance a line
SPARES_CORE_USED ?=
SPARES_TOP_USED ?=

# Group counts of the plan (specification, Spare cells and metal-only changes)
SPARES_CORE_GROUPS ?= 53
SPARES_TOP_GROUPS ?= 11

.PHONY: spares-check spares-list spares-bad

# spares_run(database, minimum groups, case scripts, point, used spares): the
# check, with no setting taken from the caller's environment
spares_run = SPARES_ODB=$(1) SPARES_MIN_GROUPS=$(2) SPARES_CASE="$(3)" SPARES_POINT="$(4)" SPARES_USED="$(5)" \
	openroad -exit -no_init scripts/spares.tcl

# Final layouts of both levels, with the point query if SPARES_POINT is given
spares-check:
	@mkdir -p $(SPARES_DIR)
	@status=0; \
	$(call spares_run,$(SPARES_CORE_ODB),$(SPARES_CORE_GROUPS),,$(SPARES_POINT),$(SPARES_CORE_USED)) 2>&1 | tee $(SPARES_DIR)/fec_core.log || status=1; \
	$(call spares_run,$(SPARES_TOP_ODB),$(SPARES_TOP_GROUPS),,$(SPARES_POINT),$(SPARES_TOP_USED)) 2>&1 | tee $(SPARES_DIR)/fec_top.log || status=1; \
	exit $$status

# The nearest spare of each kind to SPARES_POINT="x y" (um) on SPARES_LEVEL,
# with the listing and the check
spares-list:
	@[ -n "$(SPARES_POINT)" ] || { echo "spares-list: give SPARES_POINT=\"x y\" in um"; exit 2; }
	@case "$(SPARES_LEVEL)" in fec_core|fec_top) ;; *) echo "spares-list: SPARES_LEVEL is fec_core or fec_top"; exit 2;; esac
	@$(call spares_run,$(if $(filter fec_top,$(SPARES_LEVEL)),$(SPARES_TOP_ODB),$(SPARES_CORE_ODB)),$(if \
		$(filter fec_top,$(SPARES_LEVEL)),$(SPARES_TOP_GROUPS),$(SPARES_CORE_GROUPS)),,$(SPARES_POINT),$(if \
		$(filter fec_top,$(SPARES_LEVEL)),$(SPARES_TOP_USED),$(SPARES_CORE_USED)))

# Each case script edits the database in memory before the check runs. The
# check must fail on it, on a line that the expected list names, for an item
# that passes on the untouched database with the same settings. The second
# pass runs every case after a legitimate use of two spares (use_two.tcl,
# listed in used.txt), together with the cases of the used-spares item. A
# missing database, a missing list or a line of the list that is not one
# name must stop the check.
SPARES_BAD := tests/cases/spares_bad
SPARES_BAD_ODB ?= $(call results,fec_core)/3_place.odb
SPARES_BAD_GROUPS ?= $(SPARES_CORE_GROUPS)
SPARES_BAD_DIR := $(SPARES_DIR)/bad

# spares_bad_pass(name, folder, script before each case, used spares,
# expected lists)
define spares_bad_pass
	@mkdir -p $(2) && echo "spares-bad: $(1)"
	@$(call spares_run,$(SPARES_BAD_ODB),$(SPARES_BAD_GROUPS),$(3),,$(4)) > $(2)/clean.log 2>&1; \
	status=$$?; \
	[ $$status -le 1 ] && grep -q '^SPARES \(PASS\|FAIL:\)' $(2)/clean.log || \
		{ tail -n 5 $(2)/clean.log; echo "spares-bad: the check did not run on $(SPARES_BAD_ODB)"; exit 1; }; \
	grep '^SPARES' $(2)/clean.log | sed 's/^/untouched: /'
	@for case in $$(cut -d'|' -f1 $(5) | uniq); do \
		$(call spares_run,$(SPARES_BAD_ODB),$(SPARES_BAD_GROUPS),$(strip $(3) $(SPARES_BAD)/$$case.tcl),,$(4)) \
			> $(2)/$$case.log 2>&1; \
		status=$$?; \
		grep "^$$case: " $(2)/$$case.log; \
		if [ $$status -eq 0 ]; then echo "spares-bad: $$case passed the check"; exit 1; fi; \
	done
	@cat $(5) | while IFS='|' read -r case pattern; do \
		line=$$(grep -E -m 1 "^FAIL  ($$pattern)" $(2)/$$case.log); \
		[ -n "$$line" ] || { echo "spares-bad: not caught: $$case ($$pattern)"; exit 1; }; \
		item=$$(echo "$$line" | sed 's/^FAIL  \([^:]*\):.*/\1/'); \
		grep -q "^PASS  $$item:" $(2)/clean.log || \
			{ echo "spares-bad: $$case: '$$item' does not pass on the untouched database"; exit 1; }; \
		echo "$$case: $$line" | cut -c 1-200; \
	done
endef

spares-bad:
	@rm -rf $(SPARES_BAD_DIR)
	$(call spares_bad_pass,no spare used,$(SPARES_BAD_DIR),,,$(SPARES_BAD)/expected.txt)
	$(call spares_bad_pass,two spares used,$(SPARES_BAD_DIR)/used,$(SPARES_BAD)/use_two.tcl,$(SPARES_BAD)/used.txt,$(SPARES_BAD)/expected.txt $(SPARES_BAD)/expected_used.txt)
	@$(call spares_run,$(SPARES_BAD_DIR)/missing.odb,,,,) > $(SPARES_BAD_DIR)/missing.log 2>&1; \
	status=$$?; grep '^SPARES' $(SPARES_BAD_DIR)/missing.log | sed 's/^/missing: /'; \
	if [ $$status -ne 2 ]; then echo "spares-bad: exit $$status on a missing database, expected 2"; exit 1; fi
	@$(call spares_run,$(SPARES_BAD_ODB),,,,$(SPARES_BAD_DIR)/missing.txt) > $(SPARES_BAD_DIR)/missing_used.log 2>&1; \
	status=$$?; grep '^SPARES' $(SPARES_BAD_DIR)/missing_used.log | sed 's/^/missing list: /'; \
	if [ $$status -ne 2 ]; then echo "spares-bad: exit $$status on a missing list of used spares, expected 2"; exit 1; fi
	@printf 'spare_022_nor0 spare_022_mux\n' > $(SPARES_BAD_DIR)/two_names.txt; \
	$(call spares_run,$(SPARES_BAD_ODB),,,,$(SPARES_BAD_DIR)/two_names.txt) > $(SPARES_BAD_DIR)/two_names.log 2>&1; \
	status=$$?; grep '^SPARES' $(SPARES_BAD_DIR)/two_names.log | sed 's/^/two names on a line: /'; \
	if [ $$status -ne 2 ]; then echo "spares-bad: exit $$status on a line of two names, expected 2"; exit 1; fi
	@echo "spares-bad: the check failed every planted case for its own reason"

# Placement of both final levels with the spare groups highlighted, for the
# release record
.PHONY: spares-pictures
spares-pictures:
	@mkdir -p $(SPARES_DIR)
	SPARES_ODB=$(SPARES_CORE_ODB) SPARES_PICTURE=$(SPARES_DIR)/fec_core.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/spares_picture.tcl > $(SPARES_DIR)/fec_core_picture.log 2>&1
	SPARES_ODB=$(SPARES_TOP_ODB) SPARES_PICTURE=$(SPARES_DIR)/fec_top.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/spares_picture.tcl > $(SPARES_DIR)/fec_top_picture.log 2>&1
