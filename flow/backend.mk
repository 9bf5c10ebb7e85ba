# Clock tree, routing and layout stream

CLOCK_DB := $(BUILD_DIR)/clock/clock.odb
GLOBAL_ROUTE_DB := $(BUILD_DIR)/route/global_route.odb
ROUTE_DB := $(BUILD_DIR)/route/final.odb
ROUTE_DEF := $(BUILD_DIR)/route/final.def
ROUTED_DB := $(BUILD_DIR)/eco/routed.odb
ROUTED_DEF := $(BUILD_DIR)/eco/routed.def
ROUTED_SPEF := $(BUILD_DIR)/eco/routed.spef
ROUTED_FILLED_SPEF := $(BUILD_DIR)/eco/routed_filled.spef
FINAL_DB := $(BUILD_DIR)/eco/final.odb
FINAL_DEF := $(BUILD_DIR)/eco/final.def
FINAL_SPEF := $(BUILD_DIR)/eco/final.spef
FINAL_FILLED_SPEF := $(BUILD_DIR)/eco/final_filled.spef
GDS_FILE := $(BUILD_DIR)/gds/$(DESIGN).gds
KLAYOUT ?= klayout

# Routing runs at eight threads. Detailed routing takes about an hour, and
# the router's result depends on the thread count.
ROUTE_THREADS ?= 8
ROUTE_TIME_LIMIT ?= 4h
OPENROAD_ROUTE = $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS)

# Kit views for the stream
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_FLAVOURS := L R SL
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: clock global-route route eco gds picture clock-picture closing-timing clock-report clock-report-fault clean-backend

clock: $(CLOCK_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTE_DB)
eco: $(FINAL_DB)
gds: $(GDS_FILE)

$(BUILD_DIR)/stamps/clock: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/setup.tcl flow/clock.tcl constraints/func.sdc $(RULES_FILE))

$(CLOCK_DB): $(BUILD_DIR)/stamps/clock
	$(call timed,$(OPENROAD_RUN) flow/clock.tcl,clock)

$(BUILD_DIR)/stamps/global_route: $(CLOCK_DB) FORCE
	$(call stamp,$(CLOCK_DB) flow/setup.tcl flow/global_route.tcl constraints/func.sdc $(RULES_FILE),THREADS=$(ROUTE_THREADS))

$(GLOBAL_ROUTE_DB): $(BUILD_DIR)/stamps/global_route
	$(call timed,$(OPENROAD_ROUTE) flow/global_route.tcl,global_route)

$(BUILD_DIR)/stamps/route: $(GLOBAL_ROUTE_DB) FORCE
	$(call stamp,$(GLOBAL_ROUTE_DB) flow/setup.tcl flow/route.tcl flow/route_trunk.tcl flow/trunk_pass.sh flow/clock_trunk.tcl flow/trunk_stubs.tcl flow/wires.tcl constraints/func.sdc $(RULES_FILE),THREADS=$(ROUTE_THREADS))

# Route the clock trunk alone in five passes, the first for the whole trunk
# and four for the nets that strayed below M6, then the logic round it
ROUTE_TRUNK = OPENROAD=$(OPENROAD) ROUTE_THREADS=$(ROUTE_THREADS) flow/trunk_pass.sh $(1) $(2) $(3)

$(ROUTE_DB) $(ROUTE_DEF) &: $(BUILD_DIR)/stamps/route
	$(call timed,$(call ROUTE_TRUNK,0,$(GLOBAL_ROUTE_DB),$(@D)/trunk_0.odb),trunk_0)
	$(call timed,$(call ROUTE_TRUNK,1,$(@D)/trunk_0.odb,$(@D)/trunk_1.odb),trunk_1)
	$(call timed,$(call ROUTE_TRUNK,2,$(@D)/trunk_1.odb,$(@D)/trunk_2.odb),trunk_2)
	$(call timed,$(call ROUTE_TRUNK,3,$(@D)/trunk_2.odb,$(@D)/trunk_3.odb),trunk_3)
	$(call timed,$(call ROUTE_TRUNK,4,$(@D)/trunk_3.odb,$(@D)/trunk.odb),trunk_4)
	$(call timed,timeout $(ROUTE_TIME_LIMIT) $(OPENROAD_ROUTE) flow/route.tcl,route)

# Repair the last timing misses on extracted wires
$(BUILD_DIR)/stamps/eco: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/setup.tcl flow/eco.tcl flow/eco_round.sh flow/scan_enable.tcl flow/extract.tcl flow/clock_trunk.tcl flow/reserved_fill.tcl flow/wires.tcl constraints/func.sdc $(RULES_FILE),THREADS=$(ROUTE_THREADS))

# Repair in up to four rounds until a round finds nothing to repair, the
# fourth for slew and capacitance alone. Each
# round (flow/eco_round.sh) extracts its input in one session and repairs
# and routes in the next, with the clock trunk held as special wiring and
# kept clear of the logic's line ends. Then extract the result empty and
# filled.
EXTRACT = EXTRACT_DB=$(1) EXTRACT_OUTPUT=$(2) $(OPENROAD_RUN) flow/extract.tcl
ECO_ROUND = OPENROAD=$(OPENROAD) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
	ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) flow/eco_round.sh $(1) $(2)

$(ROUTED_DB) $(ROUTED_DEF) &: $(BUILD_DIR)/stamps/eco
	@mkdir -p $(@D)
	@rm -f $(@D)/round*.odb $(@D)/round*.def
	@input=$(ROUTE_DB); \
	for round in 1 2 3 4; do \
		$(call ECO_ROUND,$$round,$$input); status=$$?; \
		if [ $$status -eq 3 ]; then break; fi; \
		if [ $$status -ne 0 ]; then exit 1; fi; \
		input=$(@D)/round$$round.odb; \
	done; \
	cp $$input $(ROUTED_DB); cp $${input%.odb}.def $(ROUTED_DEF)
	$(call timed,$(call EXTRACT,$(ROUTED_DB),$(@D)/routed),extract_routed)

# Swap cells that the routed wires left short of slew or setup to their SLVT
# twins, which have the same footprint and pins, so that no wire changes;
# swap back what shortens hold (flow/threshold_swap.sh). Then extract the
# result empty and filled.
$(BUILD_DIR)/stamps/threshold_swap: $(ROUTED_DB) FORCE
	$(call stamp,$(ROUTED_DB) flow/setup.tcl flow/corner_liberty.tcl flow/threshold_swap.tcl flow/threshold_swap.sh flow/extract.tcl flow/reserved_fill.tcl constraints/func.sdc constraints/shift.sdc $(RULES_FILE))

$(FINAL_DB) $(FINAL_DEF) &: $(BUILD_DIR)/stamps/threshold_swap
	$(call timed,OPENROAD=$(OPENROAD) THREADS=$(THREADS) flow/threshold_swap.sh $(ROUTED_DB) $(ROUTED_SPEF) $(ROUTED_FILLED_SPEF) $(FINAL_DB) $(FINAL_DEF),threshold_swap)
	$(call timed,$(call EXTRACT,$(FINAL_DB),$(@D)/final),extract)

$(BUILD_DIR)/stamps/gds: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) flow/gds.py $(STREAM_LEFS) $(STREAM_GDS))

$(GDS_FILE): $(BUILD_DIR)/stamps/gds
	$(call timed,$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(FINAL_DEF) \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(STREAM_LEFS)" \
		-rd gds_files="$(STREAM_GDS)" -rd empty_cells='fakeram.*' -rd out_file=$@,gds)

# Draw the clock nets alone, trunk and leaves apart; doc/images/clock.png is a
# copy of this picture
clock-picture: $(FINAL_DB)
	@mkdir -p $(BUILD_DIR)/gds
	CLOCK_DB=$(FINAL_DB) CLOCK_SHAPES=$(BUILD_DIR)/gds/clock_shapes.txt $(OPENROAD) -exit -no_init flow/clock_shapes.tcl
	$(KLAYOUT) -zz -r flow/clock_picture.py -rd shapes=$(BUILD_DIR)/gds/clock_shapes.txt -rd png=$(BUILD_DIR)/gds/clock.png

# Time the repaired block one corner and mode at a time, as sign-off does,
# with the reserved tracks empty and filled
TIMING_CORNERS := slow typical fast
TIMING_MODES := func shift
TIMING_DIR := $(BUILD_DIR)/eco/timing
TIMING_CASES := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
TIMING_SUMMARIES := $(foreach case,$(TIMING_CASES),$(TIMING_DIR)/empty_$(case)_summary.txt $(TIMING_DIR)/filled_$(case)_summary.txt)
TIMING_RUN = TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) TIMING_OUTPUT=$(@D) \
	TIMING_DB=$(FINAL_DB) $(OPENROAD) -exit -no_init -threads 1 flow/closing_timing.tcl

closing-timing: $(TIMING_SUMMARIES)
	@cat $^

$(TIMING_DIR)/empty_%_summary.txt: $(FINAL_DB) flow/closing_timing.tcl flow/corner_liberty.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	@TIMING_TAG=empty TIMING_SPEF=$(FINAL_SPEF) $(TIMING_RUN) > $(@D)/empty_$*.log 2>&1 || \
		{ tail -5 $(@D)/empty_$*.log; exit 1; }

$(TIMING_DIR)/filled_%_summary.txt: $(FINAL_DB) flow/closing_timing.tcl flow/corner_liberty.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	@TIMING_TAG=filled TIMING_SPEF=$(FINAL_FILLED_SPEF) $(TIMING_RUN) > $(@D)/filled_$*.log 2>&1 || \
		{ tail -5 $(@D)/filled_$*.log; exit 1; }

# Draw the routed block; doc/images/routed.png is a copy of this picture
picture: $(GDS_FILE)
	$(KLAYOUT) -zz -r flow/routed_picture.py -rd gds_file=$(GDS_FILE) -rd png=$(BUILD_DIR)/gds/routed.png

# Measure the tree against its targets, then show that a spoiled tree fails
clock-report: $(CLOCK_DB)
	CLOCK_ODB=$(CLOCK_DB) $(OPENROAD) -exit -no_init scripts/clock_report.tcl

clock-report-fault: $(CLOCK_DB)
	@mkdir -p $(BUILD_DIR)/clock_fault
	CASE_INPUT=$(CLOCK_DB) CASE_OUTPUT=$(BUILD_DIR)/clock_fault/late_leaf.odb \
		CASE_SCRIPT=tests/cases/clock_report_late_leaf.tcl \
		$(OPENROAD) -exit -no_init tests/check_fault/mutate.tcl > $(BUILD_DIR)/clock_fault/mutate.log 2>&1
	@if CLOCK_ODB=$(BUILD_DIR)/clock_fault/late_leaf.odb $(OPENROAD) -exit -no_init scripts/clock_report.tcl \
		> $(BUILD_DIR)/clock_fault/report.log 2>&1; then \
		grep -E "^(PASS|FAIL) " $(BUILD_DIR)/clock_fault/report.log; \
		echo "clock-report-fault: the spoiled tree passed"; exit 1; fi
	@grep -E "^(PASS|FAIL) " $(BUILD_DIR)/clock_fault/report.log
	@grep -q "^FAIL  core clock skew " $(BUILD_DIR)/clock_fault/report.log || \
		{ echo "clock-report-fault: the report failed, but not on skew"; exit 1; }
	@echo "clock-report-fault: the spoiled tree failed as expected"

clean: clean-backend
clean-backend:
	rm -rf $(BUILD_DIR)/clock $(BUILD_DIR)/route $(BUILD_DIR)/eco $(BUILD_DIR)/gds $(BUILD_DIR)/clock_fault
