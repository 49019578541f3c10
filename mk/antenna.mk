# Antennas across the partition's edge, and a probe of the kit's density rules
#
# OpenROAD's abstract of the hardened partition has no antenna values, so
# check_antennas passes nets across its edge that break the rule in the top's
# GDS, and the kit's antenna.drc passes most of them too: it counts any
# diffusion on the net as a diode, also a driver that only a higher metal
# joins. The strict copy of the deck ('signoff help closing', ihp-sg13g2)
# counts a layer's metal towards the gate's ratio unless the net, joined up to
# that layer, already reaches diffusion, and takes every net as one without a
# diode (the limit of 200, Ant.b, and 20 for vias, Ant.d). It is built into
# build/ from the kit's deck, never into the repository.
#
#   antenna-strict       the strict deck on ANTENNA_GDS (the top's final GDS),
#                        then scripts/antenna_report.py: fails on a ratio over
#                        1.1 times the rule's limit (220 for metal), on a
#                        marker without a ratio, or on a report it can't
#                        read. The deck took 23 minutes on the top.
#   antenna-strict-bad   the same deck and parser on a planted GDS
#                        (tests/cases/antenna_bad): must fail on its planted
#                        antennas, let its marginal one stand, and fail on
#                        a truncated and a missing report
#   density-probe        the kit's density rules alone on DENSITY_GDS, single
#                        threaded (signoff's [decks] density runs them too)

KIT_DRC := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DIR := build/antenna
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
ANTENNA_GDS ?= $(top_final)/6_final.gds
ANTENNA_TOP ?= fec_top
ANTENNA_THREADS ?= 4
# the run's folder follows the top cell: give ANTENNA_RUN as well for
# another layout of the same cell
ANTENNA_RUN ?= $(ANTENNA_DIR)/$(ANTENNA_TOP)
ANTENNA_MARGIN ?= 1.1

.PHONY: antenna-strict antenna-strict-bad density-probe

# The sed line of 'signoff help closing': no net is taken as protected, and a
# layer's ratio counts as 0 once the net up to that layer reaches diffusion.
# The deck finds its rule values beside the kit's deck, not beside the copy.
$(ANTENNA_DECK): $(KIT_DRC)/antenna.drc
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $< > $@.tmp
	@# each of the three edits must have taken
	@grep -q "put('has_diode', 0)" $@.tmp && grep -q '{ "d" => diode, var =>' $@.tmp && \
		grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.tmp && grep -q "^script_dir = '$(KIT_DRC)'" $@.tmp || \
		{ echo "antenna: the sed line no longer matches the kit's antenna.drc"; exit 1; }
	mv $@.tmp $@

# strict_run(GDS, top cell, folder): the deck, its log and its time
strict_run = mkdir -p $(3) && rm -f $(3)/antenna.lyrdb && \
	start=$$(date +%s) && \
	nice klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
		-rd report=$(abspath $(3))/antenna.lyrdb -rd log=$(abspath $(3))/deck.log \
		-rd threads=$(ANTENNA_THREADS) > $(3)/klayout.log 2>&1; status=$$?; \
	echo "strict antenna deck: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(3)/time.txt; \
	exit $$status

$(ANTENNA_RUN)/antenna.lyrdb: $(ANTENNA_GDS) $(ANTENNA_DECK)
	@$(call strict_run,$(ANTENNA_GDS),$(ANTENNA_TOP),$(ANTENNA_RUN)) || \
		{ rm -f $@; tail -n 20 $(ANTENNA_RUN)/klayout.log; echo "ANTENNA STRICT FAIL: the deck did not run"; exit 1; }

antenna-strict: $(ANTENNA_RUN)/antenna.lyrdb
	@$(PYTHON) scripts/antenna_report.py $< --margin $(ANTENNA_MARGIN) --out $(ANTENNA_RUN)/report.txt

# The kit's density rules alone (rule_decks/density.drc, a deck of its own:
# the main deck ihp-sg13g2.drc has none, and run_drc.py --density_only runs
# this one), single threaded, as run_drc.py would call it. The deck writes
# markers only for broken rules; its log ends with each layer's global
# density against its limits. Usage, one layout at a time:
#   make density-probe DENSITY_GDS=path/6_final.gds DENSITY_TOP=fec_core
DENSITY_GDS ?= $(top_final)/6_final.gds
DENSITY_TOP ?= fec_top
DENSITY_RUN ?= build/density/$(DENSITY_TOP)
density-probe:
	@mkdir -p $(DENSITY_RUN) && rm -f $(DENSITY_RUN)/density.lyrdb
	@start=$$(date +%s); \
	nice klayout -b -r $(KIT_DRC)/density.drc -rd input=$(abspath $(DENSITY_GDS)) -rd topcell=$(DENSITY_TOP) \
		-rd report=$(abspath $(DENSITY_RUN))/density.lyrdb -rd log=$(abspath $(DENSITY_RUN))/deck.log \
		-rd threads=1 > $(DENSITY_RUN)/klayout.log 2>&1; status=$$?; \
	echo "density deck on $(DENSITY_TOP): exit $$status after $$(( $$(date +%s) - start )) s" | tee $(DENSITY_RUN)/time.txt; \
	sed -n 's/.*: Memory Usage ([0-9]*K) : \(.*Density % = .*\)/\1/p; s/.*: Memory Usage ([0-9]*K) : \(Using .* for chip area.*\)/\1/p' \
		$(DENSITY_RUN)/klayout.log; \
	markers=$$(grep -c '<item>' $(DENSITY_RUN)/density.lyrdb || true); \
	echo "density markers: $${markers:-no report}"; \
	awk -F"'" '/<category>/ {rule = $$2} /_bbox_um/ {box = $$2} /ratio_percent/ {ratio = $$2} \
		/limit_percent/ {gsub(/ +/, " "); print "  " rule ": " box ", " ratio ", " $$2}' $(DENSITY_RUN)/density.lyrdb; \
	[ $$status -eq 0 ] && [ "$$markers" = 0 ]

# The planted case (tests/cases/antenna_bad/plant.py): two antennas of about
# 300 must fail, one of them on Metal1 with a diode that only Metal2 joins,
# which the kit's deck passes; one of about 210 must stand; one of 300 with a
# diode on its own Metal2 must give no marker. A truncated report and a
# missing one must each fail as unreadable.
ANTENNA_BAD := tests/cases/antenna_bad
ANTENNA_BAD_DIR := $(ANTENNA_DIR)/bad
STDCELL_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
antenna-strict-bad: $(ANTENNA_DECK)
	@rm -rf $(ANTENNA_BAD_DIR) && mkdir -p $(ANTENNA_BAD_DIR)
	@klayout -b -r $(ANTENNA_BAD)/plant.py -rd cells=$(STDCELL_GDS) -rd out=$(abspath $(ANTENNA_BAD_DIR))/planted.gds
	@$(call strict_run,$(ANTENNA_BAD_DIR)/planted.gds,antenna_bad,$(ANTENNA_BAD_DIR)) || \
		{ tail -n 20 $(ANTENNA_BAD_DIR)/klayout.log; echo "antenna-strict-bad: the strict deck did not run"; exit 1; }
	@$(PYTHON) scripts/antenna_report.py $(ANTENNA_BAD_DIR)/antenna.lyrdb --margin $(ANTENNA_MARGIN) \
		> $(ANTENNA_BAD_DIR)/report.txt; status=$$?; grep '^ANTENNA' $(ANTENNA_BAD_DIR)/report.txt; \
	if [ $$status -ne 1 ]; then echo "antenna-strict-bad: exit $$status on the planted antennas, expected 1"; exit 1; fi
	@while IFS='|' read -r case text; do \
		grep -qF "$$text" $(ANTENNA_BAD_DIR)/report.txt || { echo "antenna-strict-bad: not caught: $$case"; exit 1; }; \
	done < $(ANTENNA_BAD)/expected.txt
	@[ $$(grep -c '^  OVER ' $(ANTENNA_BAD_DIR)/report.txt) -eq 2 ] || { echo "antenna-strict-bad: not 2 nets over"; exit 1; }
	@! grep -qF 'at (0.65, 100.' $(ANTENNA_BAD_DIR)/report.txt || { echo "antenna-strict-bad: the protected plate has a marker"; exit 1; }
	@head -c 2000 $(ANTENNA_BAD_DIR)/antenna.lyrdb > $(ANTENNA_BAD_DIR)/truncated.lyrdb
	@for case in truncated missing; do \
		$(PYTHON) scripts/antenna_report.py $(ANTENNA_BAD_DIR)/$$case.lyrdb > $(ANTENNA_BAD_DIR)/$$case.txt; status=$$?; \
		cat $(ANTENNA_BAD_DIR)/$$case.txt; \
		if [ $$status -ne 2 ]; then echo "antenna-strict-bad: exit $$status on a $$case report, expected 2"; exit 1; fi; \
	done
	@echo "antenna-strict-bad: the strict deck and antenna_report.py caught every planted case"
