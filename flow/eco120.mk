# Alrescha-HDR timing ECO to 120 MHz, from the 115 MHz grade's last round

ECO120_DIR := build/eco120
ECO120_VIEW_DIR := build/views/eco120
ECO115_PARASITICS := build/signoff/alrescha_eco115/parasitics

.PHONY: time-120

# The 115 MHz grade at the 120 MHz period, on sign-off's parasitics of that grade
time-120:
	mkdir -p build/time120
	for corner in slow fast; do \
	    spef=$(ECO115_PARASITICS)/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef; \
	    for mode in func shift; do \
	        TIME_DATABASE=$(ECO_DIR)/final/6_final.odb TIME_SPEF=$$spef TIME_CORNER=$$corner TIME_MODE=$$mode \
	            TIME_FUNC_SDC=flow/constraints/alrescha_eco120_func.sdc TIME_PATHS=10 TIME_REPORT=build/time120/$${corner}_$$mode.rpt \
	            $(OPENROAD) scripts/time_period.tcl > build/time120/$${corner}_$$mode.log 2>&1 || exit 1; \
	    done; \
	done

# Round 4 from the 115 MHz grade's last round, on its own extracted wires
.PHONY: eco120 eco120-views eco120-changes
ECO120_LAST := round13
eco120: $(ECO120_DIR)/$(ECO120_LAST)/6_final.gds

define eco120_round
$(ECO120_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(ECO120_DIR)
	@scripts/stamp.sh $$@ $(2) eco/$(1).tcl eco/common.tcl eco/extract.tcl flow/constraints/alrescha_eco120_func.sdc

$(ECO120_DIR)/$(1)/6_final.gds: $(ECO120_DIR)/$(1).stamp | $(3)
	rm -rf $(ECO120_DIR)/$(1)
	mkdir -p $(ECO120_DIR)/$(1)
	IN_DB=$(dir $(3))6_final.odb OUT_DB=$(ECO120_DIR)/$(1)/6_final.odb \
	    REPORT_DIR=$(ECO120_DIR)/$(1)/reports $(OPENROAD) eco/$(1).tcl 2>&1 | tee $(ECO120_DIR)/$(1).log
	IN_DB=$(ECO120_DIR)/$(1)/6_final.odb PICTURE=$(ECO120_DIR)/$(1)/routed.png \
	    $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(ECO120_DIR)/$(1)-finish.log
	ln -sfn $(ECO120_LAST) $(ECO120_DIR)/final
endef

$(eval $(call eco120_round,round4,$(ECO_DIR)/round3.stamp,$(ECO_DIR)/round3/6_final.gds))
$(eval $(call eco120_round,round5,$(ECO120_DIR)/round4.stamp,$(ECO120_DIR)/round4/6_final.gds))
$(eval $(call eco120_round,round6,$(ECO120_DIR)/round5.stamp,$(ECO120_DIR)/round5/6_final.gds))

# Hand-off views of the 120 MHz grade
eco120-views: $(ECO120_VIEW_DIR)/views.done

$(ECO120_VIEW_DIR)/views.stamp: $(ECO120_DIR)/$(ECO120_LAST).stamp FORCE
	@scripts/stamp.sh $@ $(ECO120_DIR)/$(ECO120_LAST).stamp flow/scripts/views.tcl scripts/model_views.py scripts/port_arcs.tcl

$(ECO120_VIEW_DIR)/views.done: $(ECO120_VIEW_DIR)/views.stamp | $(ECO120_DIR)/$(ECO120_LAST)/6_final.gds
	rm -f $@
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_SDC=flow/constraints/alrescha_eco120_func.sdc IN_DB=$(ECO120_DIR)/final/6_final.odb \
	        VIEW_DIR=$(ECO120_VIEW_DIR) $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(ECO120_VIEW_DIR)/views_$$corner.log || exit 1; \
	done
	VIEW_CORNER=slow VIEW_MODE=shift IN_DB=$(ECO120_DIR)/final/6_final.odb VIEW_DIR=$(ECO120_VIEW_DIR) \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(ECO120_VIEW_DIR)/views_shift.log
	cp $(ECO120_DIR)/final/6_final.gds $(ECO120_VIEW_DIR)/alrescha.gds
	mkdir -p $(ECO120_VIEW_DIR)_work
	scripts/model_views.py write --views $(ECO120_VIEW_DIR) --cell alrescha --macro $(MACRO_NAME) 2>&1 | tee $(ECO120_VIEW_DIR)_work/model_write.log
	touch $@

# Cells that the rounds from the base changed
eco120-changes:
	START_DB=$(FLOW_DIR)/6_final.odb REVISION_DB=$(ECO120_DIR)/final/6_final.odb \
	    $(OPENROAD) scripts/eco_changes.tcl 2>&1 | tee $(ECO120_DIR)/changes.txt

# Sign-off of the 120 MHz grade with the own checks of an ECO level
.PHONY: signoff-eco120
ECO120_SIGNOFF_OUT := build/signoff/alrescha_eco120
signoff-eco120: eco120 eco120-views
	status=0; \
	signoff run signoff/alrescha_eco120.toml $(RECORD) || status=1; \
	$(SUBMAKE) --no-print-directory check-frozen-cells test-check-frozen-cells FROZEN_DB=$(ECO120_DIR)/final/6_final.odb || status=1; \
	$(SUBMAKE) --no-print-directory check-clock CLOCK_DB=$(ECO120_DIR)/final/6_final.odb || status=1; \
	$(SUBMAKE) --no-print-directory check-scan SCAN_DB=$(ECO120_DIR)/final/6_final.odb SCAN_LEVEL=eco120 || status=1; \
	$(SUBMAKE) --no-print-directory check-floorplan ROUTED_DB=$(ECO120_DIR)/final/6_final.odb || status=1; \
	scripts/heavy_edge.sh $(ECO120_DIR)/final/6_final.odb $(ECO120_SIGNOFF_OUT) || status=1; \
	NETLIST=$(ECO120_SIGNOFF_OUT)/layout/final.v LIBERTY="$(KIT_LIBERTY)" sta -no_splash -exit scripts/check_macro_reset.tcl || status=1; \
	scripts/check_reset_x.sh $(ECO120_SIGNOFF_OUT)/layout/final.v || status=1; \
	scripts/check_sdc_period.sh handoff $(ECO120_VIEW_DIR)/alrescha_func.sdc 8.3333 || status=1; \
	scripts/model_views.py check --views $(ECO120_VIEW_DIR) --cell alrescha --macro $(MACRO_NAME) --level alrescha_eco120 \
	    --report build/model_check/alrescha_eco120.txt || status=1; \
	$(SUBMAKE) --no-print-directory eco120-check-antenna || status=1; \
	exit $$status
$(eval $(call eco120_round,round7,$(ECO120_DIR)/round6.stamp,$(ECO120_DIR)/round6/6_final.gds))
$(eval $(call eco120_round,round8,$(ECO120_DIR)/round7.stamp,$(ECO120_DIR)/round7/6_final.gds))

# Each 120 MHz round's layout timed on the extraction that the next round read, the last on sign-off's, and its
# cells changed against the base
ECO120_ROUNDS := round4 round5 round6 round7 round8 round9 round10 round11 round12 round13
.PHONY: eco120-table
eco120-table:
	mkdir -p build/time120/rounds
	rounds=($(ECO120_ROUNDS)); \
	for i in $${!rounds[@]}; do \
	    round=$${rounds[$$i]}; next=$${rounds[$$((i + 1))]:-}; \
	    if [ -n "$$next" ]; then dir=$(ECO120_DIR)/$$next/reports/parasitics; else dir=$(ECO120_SIGNOFF_OUT)/parasitics; fi; \
	    for corner in slow fast; do \
	        spef=$$dir/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef; \
	        TIME_DATABASE=$(ECO120_DIR)/$$round/6_final.odb TIME_SPEF=$$spef TIME_CORNER=$$corner TIME_MODE=func \
	            TIME_FUNC_SDC=flow/constraints/alrescha_eco120_func.sdc TIME_PATHS=0 TIME_REPORT=build/time120/rounds/$${round}_$$corner.rpt \
	            $(OPENROAD) scripts/time_period.tcl > build/time120/rounds/$${round}_$$corner.log 2>&1 || exit 1; \
	        grep -E "^(setup|hold):" build/time120/rounds/$${round}_$$corner.rpt | sed "s/^/$$round $$corner /"; \
	    done; \
	    START_DB=$(FLOW_DIR)/6_final.odb REVISION_DB=$(ECO120_DIR)/$$round/6_final.odb \
	        $(OPENROAD) scripts/eco_changes.tcl > build/time120/rounds/$${round}_changes.txt 2>&1 || exit 1; \
	    grep "touched of" build/time120/rounds/$${round}_changes.txt | sed "s/^/$$round /"; \
	done
$(eval $(call eco120_round,round9,$(ECO120_DIR)/round8.stamp,$(ECO120_DIR)/round8/6_final.gds))
$(eval $(call eco120_round,round10,$(ECO120_DIR)/round9.stamp,$(ECO120_DIR)/round9/6_final.gds))
$(eval $(call eco120_round,round11,$(ECO120_DIR)/round10.stamp,$(ECO120_DIR)/round10/6_final.gds))
$(eval $(call eco120_round,round12,$(ECO120_DIR)/round11.stamp,$(ECO120_DIR)/round11/6_final.gds))
$(eval $(call eco120_round,round13,$(ECO120_DIR)/round12.stamp,$(ECO120_DIR)/round12/6_final.gds))
