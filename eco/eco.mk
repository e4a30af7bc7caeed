STEPPING_B := build/stepping_b

STEPPING_B_PATCHES := eco/stepping_b/rtl.patch eco/stepping_b/model.patch eco/stepping_b/tb.patch

.PHONY: stepping_b_src test_b stepping_b_cells

# design.json paths into the copied trees move to the copy; the documents and the flow's files are shared
stepping_b_src:
	rm -rf $(STEPPING_B)
	mkdir -p $(STEPPING_B)
	cp -r rtl model tb sim $(STEPPING_B)/
	for file in $(STEPPING_B_PATCHES); do \
	    patch -p1 --batch --no-backup-if-mismatch -d $(STEPPING_B) -i $(CURDIR)/$$file || exit 1; \
	done
	jq --arg root $(STEPPING_B) \
	    'walk(if type == "string" and test("^(rtl|model|tb|sim)/") then $$root + "/" + . else . end) | .bench.plusargs += ["+test=guard"]' \
	    design.json > $(STEPPING_B)/design.json

test_b: stepping_b_src
	signoff run signoff/castine_inj_b.toml --only design,bench --out build/signoff/test_b

stepping_b_cells: stepping_b_src
	yosys -q -c eco/grant_cells.tcl -- rtl/inj_grant.sv $(STEPPING_B)/rtl/inj_grant.sv

# stepping B's database: its own synthesis, the ECO on the base's routed database, then the finish
# stage of the flow
ECO_B_OUT := build/flow/b
ECO_B_LOGS := $(ECO_B_OUT)/logs
ECO_B_BASE ?= $(FLOW_OUT)
ECO_B_SCOPE ?= *
# the grant unit and the registers that hold its outputs; every register takes hours, most of it
# in the CRC logic of the link
ECO_B_EQUIV_REGISTERS ?= u_grant.* u_ce_rx.* g_stage*.u_stage.grant_release u_retry.g_engine*.granted

eco_b_stamps = $(patsubst %,$(ECO_B_OUT)/stamps/%.md5,$(1))

$(ECO_B_OUT)/stamps/%.md5: % flow-force
	@mkdir -p $(dir $@)
	@md5sum $< > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: stepping_b_synth stepping_b_eco stepping_b_vt stepping_b_final stepping_b_equiv stepping_b_scan_shift

$(ECO_B_OUT)/1_synth.v: $(call eco_b_stamps,flow/synth.tcl flow/platform.tcl design.json $(RTL_FILES) eco/stepping_b/rtl.patch)
	$(MAKE) stepping_b_src
	@mkdir -p $(ECO_B_LOGS)
	FLOW_OUT=$(ECO_B_OUT) DESIGN_JSON=$(STEPPING_B)/design.json TMPDIR=/tmp \
	    /usr/bin/time -v -o $(ECO_B_LOGS)/synth.time yosys -c flow/synth.tcl \
	    > $(ECO_B_LOGS)/synth.log 2>&1 || (tail -30 $(ECO_B_LOGS)/synth.log; exit 1)
	@grep -E ' cells$$|Chip area' $(ECO_B_OUT)/reports/synth_stat.txt

# FLOW_ECO_B_ROUTE=0 stops after global routing and writes no 5_eco.odb
$(ECO_B_OUT)/5_eco_global_route.odb: $(call eco_b_stamps,$(ECO_B_BASE)/6_final.odb $(ECO_B_BASE)/scan_chains.txt \
    $(ECO_B_OUT)/1_synth.v flow/eco_b.tcl $(FLOW_COMMON))
	@mkdir -p $(ECO_B_LOGS)
	FLOW_OUT=$(ECO_B_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) ECO_BASE=$(ECO_B_BASE) ECO_B_SCOPE='$(ECO_B_SCOPE)' \
	    /usr/bin/time -v -o $(ECO_B_LOGS)/eco_b.time openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco_b.tcl \
	    > $(ECO_B_LOGS)/eco_b.log 2>&1 || (tail -30 $(ECO_B_LOGS)/eco_b.log; exit 1)
	@grep -E '^eco_b' $(ECO_B_LOGS)/eco_b.log

$(ECO_B_OUT)/5_eco.odb $(ECO_B_OUT)/5_eco.v $(ECO_B_OUT)/scan_chains.txt: $(ECO_B_OUT)/5_eco_global_route.odb

# Vt swaps on the routed ECO database, the base's own ECO stage (flow/eco.tcl): a swap keeps each
# cell's place, outline and pins, so no wire changes and no cell is added or moved
$(ECO_B_OUT)/5_eco_vt.odb: $(call eco_b_stamps,$(ECO_B_OUT)/5_eco.odb flow/eco.tcl flow/eco_round.tcl flow/repair.tcl $(FLOW_COMMON))
	FLOW_OUT=$(ECO_B_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) ECO_INPUT=5_eco ECO_OUTPUT=5_eco_vt FLOW_ECO_EDITS=vt \
	    /usr/bin/time -v -o $(ECO_B_LOGS)/eco_vt.time openroad -exit -no_init -threads $(FLOW_THREADS) flow/eco.tcl \
	    > $(ECO_B_LOGS)/eco_vt.log 2>&1 || (tail -30 $(ECO_B_LOGS)/eco_vt.log; exit 1)
	@grep -E '^eco' $(ECO_B_LOGS)/eco_vt.log

$(ECO_B_OUT)/6_final.odb: $(call eco_b_stamps,$(ECO_B_OUT)/5_eco_vt.odb flow/finish.tcl $(FLOW_COMMON))
	FLOW_OUT=$(ECO_B_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) FLOW_ROUTED=5_eco_vt.odb \
	    /usr/bin/time -v -o $(ECO_B_LOGS)/finish.time openroad -exit -no_init -threads $(FLOW_THREADS) flow/finish.tcl \
	    > $(ECO_B_LOGS)/finish.log 2>&1 || (tail -30 $(ECO_B_LOGS)/finish.log; exit 1)

stepping_b_synth: $(ECO_B_OUT)/1_synth.v
stepping_b_eco: $(ECO_B_OUT)/5_eco_global_route.odb
stepping_b_vt: $(ECO_B_OUT)/5_eco_vt.odb
stepping_b_final: $(ECO_B_OUT)/6_final.odb

# the patched netlist against stepping B's synthesized one, register by register
stepping_b_equiv: $(ECO_B_OUT)/5_eco.v
	yosys -c eco/equiv_b.tcl -- $(ECO_B_OUT)/1_synth.v $< $(foreach pattern,$(ECO_B_EQUIV_REGISTERS),'$(pattern)') \
	    > $(ECO_B_LOGS)/equiv.log 2>&1; status=$$?; grep -E '^(PASS|FAIL) equiv_b|^ERROR' $(ECO_B_LOGS)/equiv.log; exit $$status

# every chain of stepping B flushed in shift mode
stepping_b_scan_shift: $(ECO_B_OUT)/6_final.odb
	scripts/scan_shift.sh $(ECO_B_OUT)/6_final.v $(ECO_B_OUT)/scan_chains.txt $(ECO_B_OUT)/scan_shift

$(ECO_B_OUT)/6_final.gds $(ECO_B_OUT)/6_final.v $(ECO_B_OUT)/6_final.spef $(ECO_B_OUT)/6_final.sdc: $(ECO_B_OUT)/6_final.odb

# the macros stay where the base stepping has them
stepping_b_macros: $(ECO_B_OUT)/6_final.odb
	BASE_ODB=$(ECO_B_BASE)/6_final.odb ECO_ODB=$< openroad -exit -no_init scripts/check_macros.tcl \
	    2>&1 | tee $(ECO_B_LOGS)/check_macros.log | grep -E '^(FAIL|macro check)'; test $${PIPESTATUS[0]} -eq 0

stepping_b_clock_report: $(ECO_B_OUT)/6_final.odb
	FLOW_OUT=$(ECO_B_OUT) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) FLOW_ODB=$< FLOW_SPEF=$(ECO_B_OUT)/6_final.spef \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/clock_report.tcl 2>&1 | tee $(ECO_B_LOGS)/clock_report.log

$(eval $(call view_rules,$(ECO_B_OUT)))
stepping_b_views: $(call view_files,$(ECO_B_OUT))

.PHONY: stepping_b_macros stepping_b_clock_report stepping_b_views

# no control output of stepping B unknown after each reset
stepping_b_four_state: stepping_b_src
	DESIGN_JSON=$(STEPPING_B)/design.json FOUR_STATE_OUT=$(STEPPING_B)/four_state scripts/four_state.sh

.PHONY: stepping_b_four_state
