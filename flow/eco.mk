# Alrescha-HDR timing ECO to 115 MHz

ECO_DIR := build/eco
ECO_VIEW_DIR := build/views/eco115
BASE_PARASITICS := build/signoff/alrescha/parasitics
ECO_SDC := flow/constraints/alrescha_eco115_func.sdc flow/constraints/alrescha_func.sdc
ECO_LAST := round3

.PHONY: eco eco-views eco-changes time-115

# Base revision at the 115 MHz period, on sign-off's parasitics
time-115:
	mkdir -p build/time115
	for corner in slow fast; do \
	    spef=$(BASE_PARASITICS)/$$(case $$corner in slow) echo slow_1p08V_125C;; fast) echo fast_1p32V_m40C;; esac).spef; \
	    for mode in func shift; do \
	        TIME_DATABASE=$(FLOW_DIR)/6_final.odb TIME_SPEF=$$spef TIME_CORNER=$$corner TIME_MODE=$$mode \
	            TIME_FUNC_SDC=flow/constraints/alrescha_eco115_func.sdc TIME_REPORT=build/time115/$${corner}_$$mode.rpt \
	            $(OPENROAD) scripts/time_period.tcl > build/time115/$${corner}_$$mode.log 2>&1 || exit 1; \
	    done; \
	done

# Round 1 from the base's routed database
# It reads sign-off's parasitics of the base, so the base's sign-off must have run on the same layout.
eco: $(ECO_DIR)/$(ECO_LAST)/6_final.gds

$(ECO_DIR)/round1.stamp: $(FLOW_DIR)/gds.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/gds.stamp eco/common.tcl eco/round1.tcl $(ECO_SDC) $(SETTINGS)

$(ECO_DIR)/round1/6_final.gds: $(ECO_DIR)/round1.stamp | $(FLOW_DIR)/6_final.gds
	@test $(BASE_PARASITICS)/slow_1p08V_125C.spef -nt $(FLOW_DIR)/6_final.odb || \
	    { echo "eco: sign-off's parasitics of the base layout are missing or older than it; run make signoff"; exit 1; }
	rm -rf $(ECO_DIR)/round1
	mkdir -p $(ECO_DIR)/round1
	IN_DB=$(FLOW_DIR)/6_final.odb IN_PARASITICS=$(BASE_PARASITICS) OUT_DB=$(ECO_DIR)/round1/6_final.odb \
	    REPORT_DIR=$(ECO_DIR)/round1/reports $(OPENROAD) eco/round1.tcl 2>&1 | tee $(ECO_DIR)/round1.log
	IN_DB=$(ECO_DIR)/round1/6_final.odb PICTURE=$(ECO_DIR)/round1/routed.png \
	    $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(ECO_DIR)/round1-finish.log
	ln -sfn $(ECO_LAST) $(ECO_DIR)/final

# Round 2 from round 1's layout, on its own extracted wires
$(ECO_DIR)/round2.stamp: $(ECO_DIR)/round1.stamp FORCE
	@scripts/stamp.sh $@ $(ECO_DIR)/round1.stamp eco/round2.tcl eco/extract.tcl

$(ECO_DIR)/round2/6_final.gds: $(ECO_DIR)/round2.stamp | $(ECO_DIR)/round1/6_final.gds
	rm -rf $(ECO_DIR)/round2
	mkdir -p $(ECO_DIR)/round2
	IN_DB=$(ECO_DIR)/round1/6_final.odb OUT_DB=$(ECO_DIR)/round2/6_final.odb \
	    REPORT_DIR=$(ECO_DIR)/round2/reports $(OPENROAD) eco/round2.tcl 2>&1 | tee $(ECO_DIR)/round2.log
	IN_DB=$(ECO_DIR)/round2/6_final.odb PICTURE=$(ECO_DIR)/round2/routed.png \
	    $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(ECO_DIR)/round2-finish.log
	ln -sfn $(ECO_LAST) $(ECO_DIR)/final

# Round 3 from round 2's layout: buffers at slow drivers, then sizing
$(ECO_DIR)/round3.stamp: $(ECO_DIR)/round2.stamp FORCE
	@scripts/stamp.sh $@ $(ECO_DIR)/round2.stamp eco/round3.tcl

$(ECO_DIR)/round3/6_final.gds: $(ECO_DIR)/round3.stamp | $(ECO_DIR)/round2/6_final.gds
	rm -rf $(ECO_DIR)/round3
	mkdir -p $(ECO_DIR)/round3
	IN_DB=$(ECO_DIR)/round2/6_final.odb OUT_DB=$(ECO_DIR)/round3/6_final.odb \
	    REPORT_DIR=$(ECO_DIR)/round3/reports $(OPENROAD) eco/round3.tcl 2>&1 | tee $(ECO_DIR)/round3.log
	IN_DB=$(ECO_DIR)/round3/6_final.odb PICTURE=$(ECO_DIR)/round3/routed.png \
	    $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(ECO_DIR)/round3-finish.log
	ln -sfn $(ECO_LAST) $(ECO_DIR)/final

# Hand-off views of the 115 MHz revision
eco-views: $(ECO_VIEW_DIR)/views.done

$(ECO_VIEW_DIR)/views.stamp: $(ECO_DIR)/round3.stamp FORCE
	@scripts/stamp.sh $@ $(ECO_DIR)/round3.stamp flow/scripts/views.tcl scripts/model_views.py scripts/port_arcs.tcl

$(ECO_VIEW_DIR)/views.done: $(ECO_VIEW_DIR)/views.stamp | $(ECO_DIR)/$(ECO_LAST)/6_final.gds
	rm -f $@
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner VIEW_SDC=flow/constraints/alrescha_eco115_func.sdc IN_DB=$(ECO_DIR)/final/6_final.odb \
	        VIEW_DIR=$(ECO_VIEW_DIR) $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(ECO_VIEW_DIR)/views_$$corner.log || exit 1; \
	done
	VIEW_CORNER=slow VIEW_MODE=shift IN_DB=$(ECO_DIR)/final/6_final.odb VIEW_DIR=$(ECO_VIEW_DIR) \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(ECO_VIEW_DIR)/views_shift.log
	cp $(ECO_DIR)/final/6_final.gds $(ECO_VIEW_DIR)/alrescha.gds
	mkdir -p $(ECO_VIEW_DIR)_work
	scripts/model_views.py write --views $(ECO_VIEW_DIR) --cell alrescha --macro $(MACRO_NAME) 2>&1 | tee $(ECO_VIEW_DIR)_work/model_write.log
	touch $@

# Cells that the rounds changed, against the base
eco-changes:
	START_DB=$(FLOW_DIR)/6_final.odb REVISION_DB=$(ECO_DIR)/final/6_final.odb \
	    $(OPENROAD) scripts/eco_changes.tcl 2>&1 | tee $(ECO_DIR)/changes.txt
