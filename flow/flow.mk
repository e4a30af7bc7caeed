DESIGN_JSON ?= design.json
FLOW_SDC ?= constraints/castine_inj.sdc
FLOW_OUT ?= build/flow/main
FLOW_THREADS := 8

# Setup repair runs at detailed placement and global routing. At the clock tree it is left out,
# where 60 minutes at 9,765 failing endpoints had not converged in run route5; at global routing of
# route6's database it took 25 minutes and moved SS WNS from -621 to -357 ps. Hold is repaired at the
# clock tree and twice at global routing, so that the routed database needs only a small ECO; its
# earlier stall was repair_timing's limit of 10,000 endpoint visits. Detailed routing runs to convergence on 12
# threads. Its memory, 41 to 48 GB, does not follow the thread count (run route13 on 6 threads held
# 37.1 GB at 20% of the first iteration, as route12 did on 12), so it runs alone with swap present.
# FLOW_DR_END_ITER can still stop it early for a probe.
export FLOW_CTS_SETUP_REPAIR ?= 0
export FLOW_GR_SETUP_REPAIR ?= 1
export FLOW_HOLD_REPAIR ?= 1
$(FLOW_OUT)/5_detail_route.odb: private FLOW_THREADS := 12
# the ECO stage with FLOW_ECO_EDITS=all routes the whole design again (flow/eco_round.tcl), so it
# gets the same threads
$(FLOW_OUT)/5_eco.odb: private FLOW_THREADS := 12

FLOW_LOGS := $(FLOW_OUT)/logs
FLOW_STAMPS := $(FLOW_OUT)/stamps
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON := flow/platform.tcl flow/setup.tcl flow/report.tcl $(FLOW_SDC)

# Stages follow content, not dates, because build/ outlives the checkout: each input has an md5 stamp
# that is rewritten only when the content changes.
stamps = $(patsubst %,$(FLOW_STAMPS)/%.md5,$(1))

$(FLOW_STAMPS)/%.md5: % flow-force
	@mkdir -p $(dir $@)
	@md5sum $< > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.DELETE_ON_ERROR:

.PHONY: flow-force
flow-force:

define flow_openroad
	@mkdir -p $(FLOW_LOGS)
	FLOW_OUT=$(FLOW_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	    /usr/bin/time -v -o $(FLOW_LOGS)/$(1).time openroad -exit -no_init -threads $(FLOW_THREADS) flow/$(1).tcl \
	    > $(FLOW_LOGS)/$(1).log 2>&1 || (tail -30 $(FLOW_LOGS)/$(1).log; exit 1)
	@if grep -E "^\[WARNING STA-[0-9]+\] .*'.*' not found" $(FLOW_LOGS)/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; exit 1; fi
	@grep -E '^[a-z_]+ +(ss|ff) +(setup|hold) |^[a-z_]+: ' $(FLOW_LOGS)/$(1).log || true
endef

$(FLOW_OUT)/1_synth.v: $(call stamps,flow/synth.tcl flow/platform.tcl $(DESIGN_JSON) $(RTL_FILES))
	@test -n "$(RTL_FILES)" || (echo "no RTL files listed in $(DESIGN_JSON)"; exit 1)
	@mkdir -p $(FLOW_LOGS)
	FLOW_OUT=$(FLOW_OUT) DESIGN_JSON=$(DESIGN_JSON) TMPDIR=/tmp \
	    /usr/bin/time -v -o $(FLOW_LOGS)/synth.time yosys -c flow/synth.tcl \
	    > $(FLOW_LOGS)/synth.log 2>&1 || (tail -30 $(FLOW_LOGS)/synth.log; exit 1)
	@grep -E ' cells$$|Chip area' $(FLOW_OUT)/reports/synth_stat.txt

$(FLOW_OUT)/2_floorplan.odb: $(call stamps,$(FLOW_OUT)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON))
	$(call flow_openroad,floorplan)

$(FLOW_OUT)/2_pdn.odb: $(call stamps,$(FLOW_OUT)/2_floorplan.odb flow/pdn.tcl flow/pdn_grid.tcl $(FLOW_COMMON))
	$(call flow_openroad,pdn)

$(FLOW_OUT)/3_global_place.odb: $(call stamps,$(FLOW_OUT)/2_pdn.odb flow/global_place.tcl $(FLOW_COMMON))
	$(call flow_openroad,global_place)

$(FLOW_OUT)/3_detail_place.odb: $(call stamps,$(FLOW_OUT)/3_global_place.odb flow/detail_place.tcl flow/repair.tcl $(FLOW_COMMON))
	$(call flow_openroad,detail_place)

$(FLOW_OUT)/3_detail_place.png: $(FLOW_OUT)/3_detail_place.odb flow/picture.tcl flow/picture.py
	FLOW_OUT=$(FLOW_OUT) openroad -exit -no_init -threads $(FLOW_THREADS) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW_OUT)/3_detail_place.shapes $@ >> $(FLOW_LOGS)/picture.log 2>&1

# the router's markers by layer over macros, cells and M5 straps
$(FLOW_OUT)/5_detail_route_markers.png: $(FLOW_OUT)/5_detail_route.odb flow/picture.tcl flow/marker_picture.py
	FLOW_OUT=$(FLOW_OUT) PICTURE_STAGE=5_detail_route PICTURE_STRAPS=1 \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/picture.tcl > $(FLOW_LOGS)/markers.log 2>&1
	$(PYTHON_EXE) flow/marker_picture.py $(FLOW_OUT)/5_detail_route.shapes $(FLOW_OUT)/reports/detail_route_drc.rpt $@ \
	    | tee -a $(FLOW_LOGS)/markers.log

# project checks on a placed database
define flow_check
	FLOW_OUT=$(FLOW_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_ODB=$(1) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	    2>&1 | tee $(FLOW_LOGS)/check_$(notdir $(basename $(1))).log | grep -E '^(PASS|FAIL|OPEN|floorplan check)'; \
	    test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: synth floorplan pdn global_place place place_check ci_place picture
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
pdn: $(FLOW_OUT)/2_pdn.odb
global_place: $(FLOW_OUT)/3_global_place.odb
place: $(FLOW_OUT)/3_detail_place.odb
picture: $(FLOW_OUT)/3_detail_place.png

place_check: SHELL := /bin/bash
place_check: $(FLOW_OUT)/3_detail_place.odb
	@$(call flow_check,$<)

# the CI run stops at global placement and fails on unconstrained endpoints, unmatched constraints,
# illegal macros or unconnected supplies
ci_place: SHELL := /bin/bash
ci_place: $(FLOW_OUT)/3_global_place.odb
	@$(call flow_check,$<)

# scan, clock tree, routing and the final views
$(FLOW_OUT)/3_scan.odb: $(call stamps,$(FLOW_OUT)/3_detail_place.odb flow/scan.tcl flow/repair.tcl $(FLOW_COMMON))
	$(call flow_openroad,scan)

$(FLOW_OUT)/4_cts.odb: $(call stamps,$(FLOW_OUT)/3_scan.odb flow/cts.tcl $(FLOW_COMMON))
	$(call flow_openroad,cts)

$(FLOW_OUT)/5_global_route.odb: $(call stamps,$(FLOW_OUT)/4_cts.odb flow/global_route.tcl flow/repair.tcl $(FLOW_COMMON))
	$(call flow_openroad,global_route)

$(FLOW_OUT)/5_detail_route.odb: $(call stamps,$(FLOW_OUT)/5_global_route.odb flow/detail_route.tcl $(FLOW_COMMON))
	$(call flow_openroad,detail_route)

# the ECO stage on the routed database: Vt swaps by default, which change no wire;
# FLOW_ECO_EDITS=all adds electrical, capture-clock and hold repair and routes the design again
# (the setting is not stamped: remove 5_eco.odb when changing it)
export FLOW_ECO_EDITS ?= vt
$(FLOW_OUT)/5_eco.odb: $(call stamps,$(FLOW_OUT)/5_detail_route.odb flow/eco.tcl flow/eco_round.tcl flow/repair.tcl $(FLOW_COMMON))
	$(call flow_openroad,eco)

# FLOW_ECO=0 finishes from the detailed route. The ECO's detailed routing (FLOW_ECO_EDITS=all)
# loads the whole die and needs about the memory of a full routing pass.
export FLOW_ECO ?= 1
FLOW_ROUTED_0 := 5_detail_route.odb
FLOW_ROUTED_1 := 5_eco.odb
export FLOW_ROUTED := $(FLOW_ROUTED_$(FLOW_ECO))

$(FLOW_OUT)/6_final.odb: $(call stamps,$(FLOW_OUT)/$(FLOW_ROUTED) flow/finish.tcl $(FLOW_COMMON))
	$(call flow_openroad,finish)

$(FLOW_OUT)/6_final.gds $(FLOW_OUT)/6_final.v $(FLOW_OUT)/6_final.spef $(FLOW_OUT)/6_final.sdc: $(FLOW_OUT)/6_final.odb

# hand-off views in one folder for each stepping: GDS, abstract LEF, a Liberty model for each corner,
# netlist, SPEF and the SDC of each mode
# The kit's extraction rules have one corner, so one SPEF serves SS and FF. Each Liberty view is
# written in a session of its own, because with both corners loaded the fast view took the slow
# clock-to-output.
view_files = $(addprefix $(1)/views/castine_inj, .lef _ss.lib _ff.lib .gds .v .spef _func.sdc _shift.sdc)

define view_rules
$(1)/views/castine_inj.gds $(1)/views/castine_inj.v $(1)/views/castine_inj.spef: $(1)/views/castine_inj.%: $(1)/6_final.%
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$(1)/views/castine_inj_%.sdc: $(1)/6_final.odb flow/views_sdc.tcl $(FLOW_SDC)
	@mkdir -p $$(dir $$@) $(1)/logs
	FLOW_OUT=$(1) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) VIEW_MODE=$$* \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/views_sdc.tcl > $(1)/logs/views_$$*_sdc.log 2>&1 || (tail -30 $(1)/logs/views_$$*_sdc.log; exit 1)

$(1)/views/castine_inj_%.lib: $(1)/6_final.odb flow/views.tcl
	@mkdir -p $$(dir $$@) $(1)/logs
	FLOW_OUT=$(1) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) VIEW_CORNER=$$* \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/views.tcl > $(1)/logs/views_$$*.log 2>&1 || (tail -30 $(1)/logs/views_$$*.log; exit 1)

$(1)/views/castine_inj.lef: $(1)/views/castine_inj_ss.lib
endef

$(eval $(call view_rules,$(FLOW_OUT)))

.PHONY: scan cts global_route detail_route markers final_picture eco final views scan_shift clock_report grant_loop
views: $(call view_files,$(FLOW_OUT))
scan: $(FLOW_OUT)/3_scan.odb
cts: $(FLOW_OUT)/4_cts.odb
global_route: $(FLOW_OUT)/5_global_route.odb
detail_route: $(FLOW_OUT)/5_detail_route.odb
$(FLOW_OUT)/6_final.png: $(FLOW_OUT)/6_final.odb flow/picture.tcl flow/picture.py
	FLOW_OUT=$(FLOW_OUT) PICTURE_STAGE=6_final openroad -exit -no_init -threads $(FLOW_THREADS) flow/picture.tcl \
	    > $(FLOW_LOGS)/final_picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py $(FLOW_OUT)/6_final.shapes $@ >> $(FLOW_LOGS)/final_picture.log 2>&1

markers: $(FLOW_OUT)/5_detail_route_markers.png
final_picture: $(FLOW_OUT)/6_final.png
eco: $(FLOW_OUT)/5_eco.odb
final: $(FLOW_OUT)/6_final.odb

# every chain flushed in shift mode on the final netlist
scan_shift: $(FLOW_OUT)/6_final.odb
	scripts/scan_shift.sh $(FLOW_OUT)/6_final.v $(FLOW_OUT)/scan_chains.txt $(FLOW_OUT)/scan_shift

# worst setup slack at SS into each register group of the grant unit, on the final SPEF
grant_loop: $(FLOW_OUT)/6_final.odb
	set -o pipefail; FLOW_OUT=$(FLOW_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_ODB=$< FLOW_SPEF=$(FLOW_OUT)/6_final.spef \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/grant_loop.tcl 2>&1 | tee $(FLOW_LOGS)/grant_loop.log

# insertion delay and skew at both corners on extracted parasitics
clock_report: $(FLOW_OUT)/6_final.odb
	FLOW_OUT=$(FLOW_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) FLOW_ODB=$< FLOW_SPEF=$(FLOW_OUT)/6_final.spef \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_report.tcl 2>&1 | tee $(FLOW_LOGS)/clock_report.log
