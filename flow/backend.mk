# Alrescha-HDR clock tree, routing and hand-off

VIEW_DIR := build/views/base
CLOCK_DB ?= $(FLOW_DIR)/4_cts.odb

.PHONY: cts route gds views check-clock test-check-clock

# Clock tree
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/place.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/place.stamp flow/scripts/cts.tcl flow/scripts/clock_balance.tcl

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp | $(FLOW_DIR)/place.odb
	IN_DB=$(FLOW_DIR)/place.odb OUT_DB=$@ $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(FLOW_DIR)/cts.log

# Routing and repair on the extracted wires
route: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/cts.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/cts.stamp flow/scripts/route.tcl flow/scripts/decap.tcl flow/scripts/macro_diodes.tcl

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp | $(FLOW_DIR)/4_cts.odb
	IN_DB=$(FLOW_DIR)/4_cts.odb OUT_DB=$@ REPORT_DIR=$(FLOW_DIR)/reports $(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(FLOW_DIR)/route.log

$(FLOW_DIR)/post_route.stamp: $(FLOW_DIR)/route.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/route.stamp flow/scripts/post_route.tcl flow/scripts/macro_diodes.tcl

$(FLOW_DIR)/5_repaired.odb: $(FLOW_DIR)/post_route.stamp | $(FLOW_DIR)/5_route.odb
	IN_DB=$(FLOW_DIR)/5_route.odb OUT_DB=$@ REPORT_DIR=$(FLOW_DIR)/reports $(OPENROAD) flow/scripts/post_route.tcl 2>&1 | tee $(FLOW_DIR)/post_route.log

# Electrical fix on the repaired layout's own extraction
$(FLOW_DIR)/fix.stamp: $(FLOW_DIR)/post_route.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/post_route.stamp flow/scripts/fix.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_balance_routed.tcl eco/common.tcl eco/extract.tcl flow/scripts/macro_diodes.tcl

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/fix.stamp | $(FLOW_DIR)/5_repaired.odb
	IN_DB=$(FLOW_DIR)/5_repaired.odb OUT_DB=$@ REPORT_DIR=$(FLOW_DIR)/reports/fix $(OPENROAD) flow/scripts/fix.tcl 2>&1 | tee $(FLOW_DIR)/fix.log

# Layout stream and picture
# The picture stays in the build folder; `make pictures` copies the committed ones into runs/.
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/fix.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/fix.stamp flow/scripts/finish.tcl flow/scripts/picture.py

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.stamp | $(FLOW_DIR)/6_final.odb
	IN_DB=$(FLOW_DIR)/6_final.odb PICTURE=$(FLOW_DIR)/routed.png $(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(FLOW_DIR)/finish.log

# Hand-off views, one session a corner
views: $(VIEW_DIR)/views.done

$(VIEW_DIR)/views.stamp: $(FLOW_DIR)/gds.stamp FORCE
	@scripts/stamp.sh $@ $(FLOW_DIR)/gds.stamp flow/scripts/views.tcl scripts/model_views.py scripts/port_arcs.tcl

$(VIEW_DIR)/views.done: $(VIEW_DIR)/views.stamp | $(FLOW_DIR)/6_final.gds
	rm -f $@
	for corner in slow typ fast; do \
	    VIEW_CORNER=$$corner IN_DB=$(FLOW_DIR)/6_final.odb VIEW_DIR=$(VIEW_DIR) \
	        $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(VIEW_DIR)/views_$$corner.log || exit 1; \
	done
	VIEW_CORNER=slow VIEW_MODE=shift IN_DB=$(FLOW_DIR)/6_final.odb VIEW_DIR=$(VIEW_DIR) \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(VIEW_DIR)/views_shift.log
	cp $(FLOW_DIR)/6_final.gds $(VIEW_DIR)/alrescha.gds
	mkdir -p $(VIEW_DIR)_work
	scripts/model_views.py write --views $(VIEW_DIR) --cell alrescha --macro $(MACRO_NAME) 2>&1 | tee $(VIEW_DIR)_work/model_write.log
	touch $@

# Pixel clock insertion delay and skew, one session a corner
check-clock: $(CLOCK_DB)
	for corner in slow fast; do \
	    CHECK_DATABASE=$(CLOCK_DB) CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clock.tcl || exit 1; \
	done

# The clock check must fail against a skew target that no tree meets
test-check-clock: $(CLOCK_DB)
	CHECK_DATABASE=$(CLOCK_DB) CHECK_CORNER=slow SKEW_TARGET_NS=0.01 \
	    $(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(FLOW_DIR)/test_check_clock.log; \
	    test $${PIPESTATUS[0]} -ne 0
	grep -q "skew .* (target 0.010): FAIL" $(FLOW_DIR)/test_check_clock.log
	@echo "test-check-clock: check_clock failed on the 0.01 ns skew target, as it must"

# The committed layout pictures, copied from the build: the base, and each ECO level's last round
.PHONY: pictures
pictures:
	cp $(FLOW_DIR)/routed.png runs/routed.png
	cp build/eco/final/routed.png runs/routed-eco115.png
	cp build/eco120/final/routed.png runs/routed-eco120.png
	cp build/c/flow/routed.png runs/routed-c.png
