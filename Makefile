FLOW_THREADS := 7

# VARIANTS
# VARIANT names a derivative in flow/variants, built in a folder of its own; empty builds the released block.
VARIANT ?=
ifeq ($(VARIANT),)
FLOW_BUILD := build/flow
else
FLOW_BUILD := build/$(VARIANT)
endif
FLOW_VARIANT := $(VARIANT)
export FLOW_THREADS FLOW_BUILD FLOW_OVERRIDES FLOW_VARIANT VARIANT
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD := openroad -no_init -exit -threads $(FLOW_THREADS)
RTL := rtl/kohuhu_pkg.sv $(filter-out rtl/kohuhu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/kohuhu_ref.sdc
LIBRARY := flow/settings.tcl flow/lib.tcl $(if $(VARIANT),flow/variants/$(VARIANT).tcl)

.PHONY: ci signoff synth floorplan pdn scan slices global_place place cts global_route detail_route eco hold finish views \
  ci-flow check-floorplan check-slices check-vt check-clocks check-views clean-flow FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/4_scan.odb
slices: $(FLOW_BUILD)/5_slices.odb
global_place: $(FLOW_BUILD)/6_global_place.odb
place: $(FLOW_BUILD)/7_detail_place.odb

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, never on a date alone. The stamp is rewritten only when the
# hash differs, and FLOW_OVERRIDES counts as an input.
define stamp
	@mkdir -p $(FLOW_BUILD)
	@{ sha256sum $(filter-out FORCE,$^); echo "overrides: $(FLOW_OVERRIDES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A routing stage that stops on a pin without an access point (code 3) runs again, at most three times in all, with
# the nets of the pins that it recorded unrouted too.
define route_rounds
{ $(1) || { [ $$? -eq 3 ] && $(1); } || { [ $$? -eq 3 ] && $(1); }; }
endef

# A stage's log and its run time in seconds.
define run
	@echo "stage $(basename $(notdir $@))"
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(basename $@).log && \
	echo $$(( $$(date +%s) - start )) > $(basename $@).seconds
endef

$(FLOW_BUILD)/1_synth.hash: flow/scripts/synth.tcl flow/settings.tcl $(RTL) FORCE
	$(stamp)
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	$(call run,yosys -c flow/scripts/synth.tcl)

$(FLOW_BUILD)/2_floorplan.hash: flow/scripts/floorplan.tcl $(LIBRARY) $(FLOW_BUILD)/1_synth.v FORCE
	$(stamp)
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.hash
	$(call run,$(OPENROAD) flow/scripts/floorplan.tcl)

$(FLOW_BUILD)/3_pdn.hash: flow/scripts/pdn.tcl $(LIBRARY) $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(stamp)
$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.hash
	$(call run,$(OPENROAD) flow/scripts/pdn.tcl)

$(FLOW_BUILD)/4_scan.hash: flow/scripts/scan.tcl $(LIBRARY) $(FLOW_BUILD)/3_pdn.odb FORCE
	$(stamp)
$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/4_scan.hash
	$(call run,$(OPENROAD) flow/scripts/scan.tcl)

$(FLOW_BUILD)/5_slices.hash: flow/scripts/slices.tcl $(LIBRARY) $(FLOW_BUILD)/4_scan.odb FORCE
	$(stamp)
$(FLOW_BUILD)/5_slices.odb: $(FLOW_BUILD)/5_slices.hash
	$(call run,$(OPENROAD) flow/scripts/slices.tcl)

$(FLOW_BUILD)/6_global_place.hash: flow/scripts/global_place.tcl $(LIBRARY) $(SDC) $(FLOW_BUILD)/5_slices.odb FORCE
	$(stamp)
$(FLOW_BUILD)/6_global_place.odb: $(FLOW_BUILD)/6_global_place.hash
	$(call run,$(OPENROAD) flow/scripts/global_place.tcl)

$(FLOW_BUILD)/7_detail_place.hash: flow/scripts/detail_place.tcl $(LIBRARY) $(SDC) $(FLOW_BUILD)/6_global_place.odb FORCE
	$(stamp)
$(FLOW_BUILD)/7_detail_place.odb: $(FLOW_BUILD)/7_detail_place.hash
	$(call run,$(OPENROAD) flow/scripts/detail_place.tcl)

BACKEND := flow/backend_settings.tcl
VIEW_CORNERS := slow typical fast


cts: $(FLOW_BUILD)/8_cts.odb
global_route: $(FLOW_BUILD)/9_global_route.odb
detail_route: $(FLOW_BUILD)/10_detail_route.odb
eco: $(FLOW_BUILD)/10_eco.odb
hold: $(FLOW_BUILD)/10_hold.odb
finish: $(FLOW_BUILD)/6_final.gds
views: $(FLOW_BUILD)/views/kohuhu_ref.lef

$(FLOW_BUILD)/8_cts.hash: flow/scripts/cts.tcl $(LIBRARY) $(BACKEND) $(SDC) $(FLOW_BUILD)/7_detail_place.odb FORCE
	$(stamp)
$(FLOW_BUILD)/8_cts.odb: $(FLOW_BUILD)/8_cts.hash
	$(call run,$(OPENROAD) flow/scripts/cts.tcl)

$(FLOW_BUILD)/9_global_route.hash: flow/scripts/global_route.tcl $(LIBRARY) $(BACKEND) $(SDC) $(FLOW_BUILD)/8_cts.odb FORCE
	$(stamp)
$(FLOW_BUILD)/9_global_route.odb: $(FLOW_BUILD)/9_global_route.hash
	$(call run,$(OPENROAD) flow/scripts/global_route.tcl)

$(FLOW_BUILD)/10_detail_route.hash: flow/scripts/detail_route.tcl $(LIBRARY) $(BACKEND) $(SDC) $(FLOW_BUILD)/9_global_route.odb FORCE
	$(stamp)
$(FLOW_BUILD)/10_detail_route.odb: $(FLOW_BUILD)/10_detail_route.hash
	$(call run,$(OPENROAD) flow/scripts/detail_route.tcl)

$(FLOW_BUILD)/10_eco.hash: flow/scripts/eco.tcl flow/scripts/eco_steps.tcl $(LIBRARY) $(BACKEND) $(SDC) $(FLOW_BUILD)/10_detail_route.odb FORCE
	$(stamp)
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/10_eco.hash
	$(call run,$(OPENROAD) flow/scripts/eco.tcl)

$(FLOW_BUILD)/10_hold.hash: flow/scripts/hold.tcl flow/scripts/eco_steps.tcl $(LIBRARY) $(BACKEND) $(SDC) $(FLOW_BUILD)/10_eco.odb FORCE
	$(stamp)
$(FLOW_BUILD)/10_hold.odb: $(FLOW_BUILD)/10_hold.hash
	@rm -f $(FLOW_BUILD)/10_hold.access
	$(call run,$(call route_rounds,$(OPENROAD) flow/scripts/hold.tcl))

# The finishing stage writes the database, DEF, netlist and GDS together; its log is 6_final.log.
$(FLOW_BUILD)/11_finish.hash: flow/scripts/finish.tcl $(LIBRARY) $(BACKEND) $(SDC) $(FLOW_BUILD)/10_hold.odb FORCE
	$(stamp)
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/11_finish.hash
	$(call run,$(OPENROAD) flow/scripts/finish.tcl)
$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	@test -f $@

# HAND-OFF VIEWS
# One OpenROAD session for each corner's late and early Liberty; the slow session also writes the LEF, netlist and
# SPEF.
$(FLOW_BUILD)/views.hash: flow/scripts/views.tcl flow/scripts/model_constraints.tcl $(LIBRARY) $(BACKEND) $(SDC) $(FLOW_BUILD)/6_final.odb FORCE
	$(stamp)
$(FLOW_BUILD)/views/kohuhu_ref.lef: $(FLOW_BUILD)/views.hash
	@mkdir -p $(dir $@)
	$(call run,for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl || exit 1; done)
$(FLOW_BUILD)/views/kohuhu_ref.spef: $(FLOW_BUILD)/views/kohuhu_ref.lef
	@test -f $@

# The hand-off SDCs, one a mode, are written only once they read back the same as the project SDC.
HANDOFF_SDC := $(FLOW_BUILD)/views/kohuhu_ref_func.sdc $(FLOW_BUILD)/views/kohuhu_ref_scan_shift.sdc
views: $(HANDOFF_SDC)
$(FLOW_BUILD)/handoff_sdc.hash: scripts/handoff_sdc.tcl $(LIBRARY) $(BACKEND) $(SDC) $(FLOW_BUILD)/6_final.odb \
  $(FLOW_BUILD)/views/kohuhu_ref.spef FORCE
	$(stamp)
$(FLOW_BUILD)/views/kohuhu_ref_func.sdc: $(FLOW_BUILD)/handoff_sdc.hash
	$(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(FLOW_BUILD)/handoff_sdc.log
$(FLOW_BUILD)/views/kohuhu_ref_scan_shift.sdc: $(FLOW_BUILD)/views/kohuhu_ref_func.sdc
	@test -f $@

# LEF against the die and the pin plan, Liberty against the port budgets and against the block's own timing at each
# corner, one openroad session a corner.
check-views:
	$(or $(PYTHON_EXE),python3) scripts/check_views.py

# CHECKS
# The test command of every landing.
ci:
	scripts/ci.sh

# Every stage to GDS and views, the whole sign-off and the own checks; hours, outside CI.
signoff:
	scripts/signoff.sh

ci-flow: $(FLOW_BUILD)/6_global_place.odb
	$(MAKE) check-constraints CHECK_STAGE=6_global_place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/check_floorplan.log

# The SDC on a stage's database, one session a view: the flow's (scan_en free; macros and supplies too) and each of
# sign-off's modes. Every query must find something, and no endpoint may lack a clock or a check. Every view runs
# before the target fails. CHECK_SDC names another SDC to judge.
CHECK_MODES ?= flow func scan_shift
.PHONY: check-constraints
check-constraints:
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode $(if $(CHECK_SDC),CHECK_SDC=$(CHECK_SDC)) $(OPENROAD) flow/scripts/ci_checks.tcl 2>&1 | \
	    tee $(FLOW_BUILD)/ci_checks.$(CHECK_STAGE).$$mode.log || failed=1; \
	done; \
	exit $$failed

CHECK_STAGE ?= 7_detail_place
check-floorplan:
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl

check-slices:
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_slices.tcl

# The slice columns of a stage's database as the integration notes' RST table.
.PHONY: slice-table
slice-table:
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/slice_table.tcl

check-vt:
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_vt.tcl

check-clocks:
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_clocks.tcl

# The worst setup paths at SS in the functional mode, stage by stage, with the clock latency at both ends.
.PHONY: trace-paths
trace-paths:
	CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=$(CHECK_SPEF) TRACE_COUNT=$(TRACE_COUNT) TRACE_PORTS='$(TRACE_PORTS)' \
	  $(OPENROAD) scripts/trace_paths.tcl

# The metal-only trial on a copy of the block's final database, judged by sign-off's frozen, routing and drc checks
# in a folder of its own.
.PHONY: metal-flip
metal-flip: $(FLOW_BUILD)/6_final.odb
	$(OPENROAD) flow/scripts/metal_flip.tcl 2>&1 | tee $(FLOW_BUILD)/metal_flip.log
	signoff run signoff/kohuhu_ref-metal_flip.toml --only frozen,routing,drc --out build/signoff/metal_flip -j 8

# Clock nets, their parasitics and the clock latency before and after a stage (default the hold stage).
.PHONY: clock-parasitics
clock-parasitics:
	CHECK_BEFORE=$(or $(CHECK_BEFORE),10_eco) CHECK_AFTER=$(or $(CHECK_AFTER),10_hold) tclsh scripts/clock_parasitics.tcl

# A picture of the fixed cells alone, where the spare groups show.
.PHONY: fixed-picture
fixed-picture:
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/fixed_picture.tcl

# Spare cells by kind and group, their ties, and the 20 um coverage of every register and clock gate.
.PHONY: check-spares
check-spares:
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_spares.tcl

# Figures of the integration notes that the timing models cannot carry: the clock edge at the ports, and whether any
# port's worst path passes a fakeram macro.
.PHONY: handoff-figures
handoff-figures:
	$(OPENROAD) scripts/handoff_figures.tcl

# Hold from every input at FF and SS in both modes, behind the BUFx2 that the integration notes state and behind no
# driver, on the final database and sign-off's extraction. Each case reads the SDC in a session of its own, and every case runs before the target fails.
.PHONY: check-input-hold
SIGNOFF_DIR ?= build/signoff/kohuhu_ref$(if $(VARIANT),-$(VARIANT))
CHECK_REPORTS ?= $(FLOW_BUILD)
check-input-hold:
	@failed=0; \
	for corner in fast slow; do \
	  for mode in func scan_shift; do \
	    for driver in stated ideal; do \
	      CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_DRIVER=$$driver CHECK_SIGNOFF=$(SIGNOFF_DIR) \
	        CHECK_REPORTS=$(CHECK_REPORTS) $(OPENROAD) scripts/check_input_hold.tcl || failed=1; \
	    done; \
	  done; \
	done; \
	exit $$failed

# The sign-off feed points follow the power grid: regenerate them after a grid change, and check that the committed
# list matches the grid that was built.
.PHONY: feed-points check-feed-points
FEED_POINTS := signoff/feed_points$(if $(VARIANT),_$(VARIANT)).toml
feed-points: $(FLOW_BUILD)/3_pdn.odb
	FEED_POINTS=$(FEED_POINTS) $(OPENROAD) flow/scripts/feed_points.tcl

check-feed-points: $(FLOW_BUILD)/3_pdn.odb
	FEED_POINTS=$(FLOW_BUILD)/feed_points.toml $(OPENROAD) flow/scripts/feed_points.tcl
	diff $(FEED_POINTS) $(FLOW_BUILD)/feed_points.toml

# Each outline must rebuild its recorded layout exactly: its stages' DEFs against the digests committed from the
# build that make record-layout last recorded.
.PHONY: check-layout record-layout
LAYOUT_STAGES ?= 6_global_place 7_detail_place 8_cts 6_final
LAYOUT_DIGESTS := flow/layout$(if $(VARIANT),_$(VARIANT)).sha256
export LAYOUT_DIGESTS
check-layout:
	LAYOUT_STAGES="$(LAYOUT_STAGES)" $(OPENROAD) scripts/layout_digest.tcl

record-layout:
	LAYOUT_RECORD=1 LAYOUT_STAGES="$(LAYOUT_STAGES)" $(OPENROAD) scripts/layout_digest.tcl

clean-flow:
	rm -rf $(FLOW_BUILD)
