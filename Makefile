# tct flow and checks

FLOW_HOME ?= /opt/orfs/flow
ROOT := $(CURDIR)
FLOW_WORK ?= $(ROOT)/build/flow
CI_WORK ?= $(ROOT)/build/ci
NUM_CORES ?= 8
TCT_WAYS ?= 3

# The platform sets its own list, so the flow gets ours on the command line. DFFHQx4
# has no scan twin, and the scan flops stay usable so that repair can size them. The
# platform bars every *xp* cell; the list below bars the same cells but the HB*xp67 delay
# cells, which hold repair then uses: on the tree of route-w4-1, after the scan reorder,
# it needed 3,813 cells with them against 8,081 buffers without.
DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* \
	O*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4_ASAP7*

RESULTS = $(FLOW_WORK)/results/asap7/tct/base
LOGS = $(FLOW_WORK)/logs/asap7/tct/base
PLACED ?= $(RESULTS)/3_3_place_gp.odb

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	TCT_WAYS=$(TCT_WAYS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	$(FLOW_ARGS)

orfs_value = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: eco-src eco-function eco-reset-xcheck eco-reset-xcheck-bad

.PHONY: ci synth floorplan global-place place cts route finish signoff power-sources flow-logs flow-logs-bad check-layout check-layout-bad \
	signoff-function signoff-early flow-clean views check-targets check-targets-bad \
	scan-shift scan-shift-bad scan-order-bad reset-xcheck reset-xcheck-bad reset-lookup-bad bench-assert bench-assert-bad \
	eco-synth eco-synth-bad eco-layout eco-edit eco-route eco-rewire eco-final signoff-eco eco-count eco-count-bad eco-views \
	hold-count hold-count-bad eco-hold-count eco-check-targets eco-scan-shift

# CI judges structure, not slack, so its placement runs without the timing and
# routability passes, which take most of the time at this size
CI_FLOW = FLOW_WORK=$(CI_WORK)/flow FLOW_ARGS="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0"

ci:
	$(MAKE) signoff-function bench-assert bench-assert-bad
	$(MAKE) global-place $(CI_FLOW)
	$(MAKE) flow-logs flow-logs-bad signoff-early check-layout check-layout-bad eco-count-bad $(CI_FLOW)

# flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# final database, GDS and the flow's own reports
finish:
	$(ORFS) finish

# the committed copy of the bump feed points that the power grid script writes
power-sources:
	cp $(RESULTS)/power_sources.toml signoff/tct.power.toml

# Everything from a clean checkout to GDS, then sign-off and the project's own checks.
# The own checks all run, and make fails at the end if any of them failed.
OWN_CHECKS = views check-targets check-targets-bad scan-shift scan-shift-bad scan-order-bad reset-xcheck reset-xcheck-bad \
	reset-lookup-bad hold-count hold-count-bad bench-assert bench-assert-bad

# The ECO follows on the frozen database whatever the frozen verdict, and make fails at
# the end if any part failed. --record renews runs/signoff.csv from this run. To shorten the
# whole run (6 h 28 min at 8 threads in release run 1.1), parts that share no files run side by side: the frozen
# sign-off beside the ECO's synthesis and edit, the frozen own checks beside the ECO's
# detailed route, and the ECO's views beside its sign-off. No sign-off run goes beside a
# detailed route, which takes about 30 GB of this machine's 47 at its peak; the own
# checks take a few GB each, one at a time. Each part's log is printed after it ends.
SIGNOFF_LOGS = $(ROOT)/build/signoff-logs

signoff: finish
	cmp $(RESULTS)/power_sources.toml signoff/tct.power.toml
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/tct.toml -D work=$(FLOW_WORK) --record > $(SIGNOFF_LOGS)/tct.log 2>&1 & frozen=$$!; \
	edited=1; $(MAKE) eco-src eco-synth eco-edit > $(SIGNOFF_LOGS)/eco_edit.log 2>&1 || edited=0; \
	wait $$frozen || status=1; \
	cat $(SIGNOFF_LOGS)/tct.log; tail -n 60 $(SIGNOFF_LOGS)/eco_edit.log; \
	[ $$edited -eq 1 ] || { echo "ECO synthesis or edit failed, see $(SIGNOFF_LOGS)/eco_edit.log"; status=1; }; \
	$(MAKE) -k $(OWN_CHECKS) SCAN_ODB=$(RESULTS)/6_final.odb > $(SIGNOFF_LOGS)/own_checks.log 2>&1 & checks=$$!; \
	routed=0; if [ $$edited -eq 1 ] && $(MAKE) eco-route; then routed=1; fi; \
	wait $$checks || status=1; \
	cat $(SIGNOFF_LOGS)/own_checks.log; \
	[ $$routed -eq 1 ] || { echo "ECO layout failed"; status=1; }; \
	$(MAKE) eco-views > $(SIGNOFF_LOGS)/eco_views.log 2>&1 & views=$$!; \
	$(MAKE) -k signoff-eco || status=1; \
	wait $$views || status=1; \
	tail -n 40 $(SIGNOFF_LOGS)/eco_views.log; \
	$(MAKE) -k eco-reset-xcheck eco-reset-xcheck-bad eco-synth-bad eco-check-targets eco-scan-shift eco-hold-count || status=1; \
	exit $$status

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Names that match nothing, unconstrained endpoints, illegal macros and supply faults stop the flow here
FLOW_FAULTS = \
	-e '\[WARNING STA-[0-9]+\] .*not found' \
	-e 'no valid objects specified' \
	-e 'unconstrained endpoint' \
	-e 'missing set_(input|output)_delay' \
	-e 'unclocked register' \
	-e '\[ERROR [A-Z]+-[0-9]+\]' \
	-e '\[WARNING (PDN|GRT|MPL|DPL|PPL)-[0-9]+\] .*([Uu]nconnected|not connected|[Ff]loating|[Oo]verlap|outside|[Ii]llegal|[Rr]emaining channel)'

flow-logs:
	@if grep -H -E $(FLOW_FAULTS) $(LOGS)/2_*.log $(LOGS)/3_*.log; then \
		echo "flow logs: FAIL"; exit 1; fi
	@echo "flow logs: clean"

flow-logs-bad:
	@if grep -q -E $(FLOW_FAULTS) tests/cases/flow_logs_bad.log; then \
		echo "flow log check rejects the bad log"; else echo "flow log check passed a bad log"; exit 1; fi

# sign-off checks
signoff-function:
	signoff run signoff/tct.toml --only lock,design,bench,mutants,coverage --out $(CI_WORK)/function

signoff-early:
	signoff run signoff/tct.toml --early $(PLACED) --out $(CI_WORK)/early

# layout targets, and a bad layout that must fail them
CHECK_ENV = CHECK_FLOORPLAN=$(RESULTS)/2_floorplan.odb \
	CHECK_LAYERS="$(call orfs_value,MIN_ROUTING_LAYER) $(call orfs_value,MAX_ROUTING_LAYER)" \
	CHECK_WAYS=$(TCT_WAYS)

check-layout:
	$(CHECK_ENV) CHECK_PLACED=$(PLACED) $(OPENROAD) scripts/check_layout.tcl

check-layout-bad:
	@mkdir -p $(CI_WORK)/cases
	CASE_INPUT=$(PLACED) CASE_OUTPUT=$(CI_WORK)/cases/layout_bad.odb $(OPENROAD) tests/cases/layout_bad.tcl
	@if $(CHECK_ENV) CHECK_PLACED=$(CI_WORK)/cases/layout_bad.odb $(OPENROAD) scripts/check_layout.tcl \
		> $(CI_WORK)/cases/layout_bad.log 2>&1; then \
		echo "check_layout passed a bad layout"; exit 1; fi
	@grep -q 'oriented R180' $(CI_WORK)/cases/layout_bad.log || { echo "turned macro not reported"; exit 1; }
	@grep -q 'reserved M7 tracks are not blocked' $(CI_WORK)/cases/layout_bad.log || { echo "open M7 track not reported"; exit 1; }
	@echo "check_layout rejects the bad layout"

# any flow target, for example 'make orfs-do-3_3_place_gp'
orfs-%:
	$(ORFS) $*

# hand-off views of a final database
VIEWS ?= $(ROOT)/build/views
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_GDS_WORK = $(VIEWS)/gds
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_OUT=$(VIEWS) \
	PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) RCX_RULES=$(call orfs_value,RCX_RULES)

views:
	@mkdir -p $(VIEWS) $(VIEWS_GDS_WORK)/results/asap7/tct/base $(VIEWS_GDS_WORK)/logs/asap7/tct/base
	$(VIEWS_ENV) VIEWS_STEP=layout $(OPENROAD) scripts/views.tcl
	$(VIEWS_ENV) VIEWS_STEP=slow VIEWS_LIBS="$(call orfs_value,SLOW_LIB_FILES)" $(OPENROAD) scripts/views.tcl
	$(VIEWS_ENV) VIEWS_STEP=typical VIEWS_LIBS="$(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
		$(OPENROAD) scripts/views.tcl
	$(VIEWS_ENV) VIEWS_STEP=fast VIEWS_LIBS="$(call orfs_value,FAST_LIB_FILES)" $(OPENROAD) scripts/views.tcl
	$(VIEWS_ENV) VIEWS_STEP=shift VIEWS_LIBS="$(call orfs_value,SLOW_LIB_FILES)" $(OPENROAD) scripts/views.tcl
	mv $(VIEWS)/tct.def $(VIEWS_GDS_WORK)/results/asap7/tct/base/6_final.def
	$(ORFS) WORK_HOME=$(VIEWS_GDS_WORK) do-klayout_tech do-klayout do-gds-merged
	cp $(VIEWS_GDS_WORK)/results/asap7/tct/base/6_1_merged.gds $(VIEWS)/tct.gds

# targets of the final layout that sign-off does not measure, and a layout that must fail them
TARGETS_DB ?= $(RESULTS)/6_final.odb
TARGETS_SPEF ?= $(wildcard $(dir $(TARGETS_DB))6_final.spef)
TARGETS_CASES = $(CI_WORK)/cases
TARGETS_FLOORPLAN ?= $(dir $(TARGETS_DB))2_floorplan.odb
TARGETS_ENV = CHECK_FLOORPLAN=$(TARGETS_FLOORPLAN) CHECK_SDC=constraints/tct_func.sdc \
	CHECK_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" CHECK_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)" \
	PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR)

check-targets:
	$(TARGETS_ENV) CHECK_FINAL=$(TARGETS_DB) CHECK_SPEF="$(TARGETS_SPEF)" CHECK_PIN_DOC=doc/integration.rst \
		CHECK_PIN_ORDER=$(VIEWS)/tct_pins.txt $(OPENROAD) scripts/check_targets.tcl

check-targets-bad:
	@mkdir -p $(TARGETS_CASES)
	VIEWS_DB=$(TARGETS_DB) VIEWS_OUT=$(TARGETS_CASES) VIEWS_STEP=layout $(OPENROAD) scripts/views.tcl
	CASE_INPUT=$(TARGETS_DB) CASE_OUTPUT=$(TARGETS_CASES)/targets_bad.odb $(OPENROAD) tests/cases/targets_bad.tcl
	@if $(TARGETS_ENV) CHECK_FINAL=$(TARGETS_CASES)/targets_bad.odb CHECK_PIN_DOC=tests/cases/integration_bad.rst \
		CHECK_PIN_ORDER=$(TARGETS_CASES)/tct_pins.txt $(OPENROAD) scripts/check_targets.tcl \
		> $(TARGETS_CASES)/targets_bad.log 2>&1; then \
		echo "check_targets passed a bad layout"; exit 1; fi
	@for fault in 'SLVT cells are' 'cross the centre line of a reserved M7 track' 'of a reserved M7 track.s centre' \
		'follows bit 4 of tx_axis_tdata' 'along the north edge is core_clk, the documentation gives tod_time' \
		'scan_en on the west edge' 'in the pin order file' 'mean register latency is' \
		'core_clk skew at the slow corner' 'ctl_clk insertion delay at the slow corner' \
		'SRAM input hold at the fast corner of'; do \
		grep -q "$$fault" $(TARGETS_CASES)/targets_bad.log || { echo "not reported: $$fault"; exit 1; }; done
	@echo "check_targets rejects the bad layout"

# hold buffers of the final layout by the endpoints they delay, and a buffer that reaches none
HOLD_DB ?= $(RESULTS)/6_final.odb
HOLD_WORK = $(CI_WORK)/hold

hold-count:
	@mkdir -p $(HOLD_WORK)
	HOLD_DB=$(HOLD_DB) HOLD_LIST=$(HOLD_WORK)/$(notdir $(basename $(HOLD_DB)))_$(if $(findstring /eco/,$(HOLD_DB)),eco,frozen).txt \
		$(OPENROAD) scripts/hold_count.tcl

hold-count-bad:
	@mkdir -p $(HOLD_WORK)
	CASE_INPUT=$(HOLD_DB) CASE_OUTPUT=$(HOLD_WORK)/hold_bad.odb $(OPENROAD) tests/cases/hold_count_bad.tcl
	@if HOLD_DB=$(HOLD_WORK)/hold_bad.odb $(OPENROAD) scripts/hold_count.tcl > $(HOLD_WORK)/hold_bad.log 2>&1; then \
		echo "hold_count passed a hold buffer that reaches no endpoint"; exit 1; fi
	@grep -q 'reaches no register, latch, clock gate, macro or output port' $(HOLD_WORK)/hold_bad.log || \
		{ echo "unconnected hold buffer not reported"; exit 1; }
	@echo "hold_count rejects the unconnected hold buffer"

# scan shift simulation through every chain, and two broken chains that must fail it
SCAN_ODB ?= $(PLACED)
SCAN_WORK = $(CI_WORK)/scan
RESET_WORK = $(CI_WORK)/reset

scan-shift:
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --work $(SCAN_WORK)/good

scan-shift-bad:
	@mkdir -p $(SCAN_WORK)
	CASE_INPUT=$(SCAN_ODB) CASE_OUTPUT=$(SCAN_WORK)/swap_bad.odb $(OPENROAD) tests/cases/scan_swap_bad.tcl
	@if python3 scripts/scan_shift.py --odb $(SCAN_WORK)/swap_bad.odb --work $(SCAN_WORK)/swap_bad \
		> $(SCAN_WORK)/swap_bad.log 2>&1; then echo "scan shift passed a cut chain"; exit 1; fi
	@grep -q '100 scan flops are on no chain' $(SCAN_WORK)/swap_bad.log || { echo "cut chain not reported"; exit 1; }
	CASE_INPUT=$(SCAN_ODB) CASE_OUTPUT=$(SCAN_WORK)/enable_bad.odb $(OPENROAD) tests/cases/scan_enable_bad.tcl
	@if python3 scripts/scan_shift.py --odb $(SCAN_WORK)/enable_bad.odb --work $(SCAN_WORK)/enable_bad \
		> $(SCAN_WORK)/enable_bad.log 2>&1; then echo "scan shift passed a flop without scan enable"; exit 1; fi
	@grep -q 'FAIL: chain 6 cycle' $(SCAN_WORK)/enable_bad.log || { echo "flop without scan enable not reported"; exit 1; }
	@echo "scan shift rejects both broken chains"

# the scan order's own check (flow/scripts/scan_order.tcl) on a moved functional input
TREE_ODB ?= $(RESULTS)/4_1_tree.odb

scan-order-bad:
	@mkdir -p $(SCAN_WORK)
	@if CASE_INPUT=$(TREE_ODB) $(OPENROAD) tests/cases/scan_order_bad.tcl > $(SCAN_WORK)/order_bad.log 2>&1; then \
		echo "scan order check passed a moved functional input"; exit 1; fi
	@grep -q 'FLW-0927.*changed the logical driver of 1 functional inputs' $(SCAN_WORK)/order_bad.log || \
		{ echo "moved functional input not reported"; exit 1; }
	@echo "scan order check rejects the moved functional input"

# four-state simulation of the reset, and a lost reset that must fail it
reset-xcheck:
	python3 scripts/reset_xcheck.py --ways $(TCT_WAYS) --work $(RESET_WORK)/good

reset-xcheck-bad:
	@mkdir -p $(RESET_WORK)
	@if python3 scripts/reset_xcheck.py --ways $(TCT_WAYS) --work $(RESET_WORK)/bad \
		--edit rtl/tct_ctl.sv tests/cases/reset_xcheck_bad.sed > $(RESET_WORK)/bad.log 2>&1; then \
		echo "reset check passed a lost reset"; exit 1; fi
	@grep -q 's_axil_rvalid is x' $(RESET_WORK)/bad.log || { echo "lost reset not reported"; exit 1; }
	@echo "reset check rejects the lost reset"

# valid flops of the table that a core reset leaves unknown, seen only by the lookup after it
reset-lookup-bad:
	@mkdir -p $(RESET_WORK)
	@if python3 scripts/reset_xcheck.py --ways $(TCT_WAYS) --work $(RESET_WORK)/lookup_bad \
		--edit rtl/tct_table.sv tests/cases/reset_lookup_bad.sed > $(RESET_WORK)/lookup_bad.log 2>&1; then \
		echo "reset check passed unknown valid bits"; exit 1; fi
	@grep -q 'FAIL: duplicate (0x08c) is' $(RESET_WORK)/lookup_bad.log || { echo "unknown valid bits not reported"; exit 1; }
	@echo "reset check rejects the unknown valid bits"

# The bench with the RTL's concurrent assertions evaluated, which sign-off's build leaves out,
# and a lost queue that overflows, which must fire lost_never_full
BENCH_WORK ?= $(ROOT)/build/bench-assert

bench-assert:
	python3 scripts/bench_assert.py --work $(BENCH_WORK)/good --jobs 4

bench-assert-bad:
	@mkdir -p $(BENCH_WORK)
	@if python3 scripts/bench_assert.py --work $(BENCH_WORK)/bad --jobs 4 \
		--edit rtl/tct_stats.sv tests/cases/bench_assert_bad.sed > $(BENCH_WORK)/bad.log 2>&1; then \
		echo "bench assertion check passed an overflowing lost queue"; exit 1; fi
	@grep -q 'assertion .*lost_never_full.* fired' $(BENCH_WORK)/bad.log || \
		{ echo "overflowing lost queue not reported by its assertion"; cat $(BENCH_WORK)/bad.log; exit 1; }
	@echo "bench assertion check rejects the overflowing lost queue"

# DF and Identification ECO: the frozen sources stay as they are, and the patch goes onto a copy
ECO_SRC ?= $(ROOT)/build/eco/src
ECO_WORK ?= $(ROOT)/build/eco

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch_file in eco/*.patch; do \
		patch -p1 -F0 --batch --no-backup-if-mismatch -d $(ECO_SRC) < $$patch_file || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json

eco-function: eco-src
	signoff run signoff/tct_eco.toml -D eco_src=$(ECO_SRC) --only lock,design,bench,mutants,coverage \
		--out $(ECO_WORK)/function -j 4

# the reset check on the patched copy, and the same unknown valid bits there
eco-reset-xcheck:
	python3 scripts/reset_xcheck.py --source $(ECO_SRC) --ways $(TCT_WAYS) --work $(RESET_WORK)/eco

eco-reset-xcheck-bad:
	@mkdir -p $(RESET_WORK)
	@if python3 scripts/reset_xcheck.py --source $(ECO_SRC) --ways $(TCT_WAYS) --work $(RESET_WORK)/eco_lookup_bad \
		--edit rtl/tct_table.sv tests/cases/reset_lookup_bad.sed > $(RESET_WORK)/eco_lookup_bad.log 2>&1; then \
		echo "reset check passed unknown valid bits in the patched copy"; exit 1; fi
	@grep -q 'FAIL: duplicate (0x08c) is' $(RESET_WORK)/eco_lookup_bad.log || \
		{ echo "unknown valid bits in the patched copy not reported"; exit 1; }
	@echo "reset check rejects the unknown valid bits in the patched copy"

# The patched copy's RTL is synthesized as the frozen one, then edited into the frozen
# database
ECO_RTL ?= $(ECO_SRC)/rtl
ECO_FLOW_WORK ?= $(ECO_WORK)/flow
ECO_VARIANT ?= eco
ECO_SYNTH = $(ECO_FLOW_WORK)/results/asap7/tct/base/1_2_yosys.v
ECO_RESULTS = $(ECO_FLOW_WORK)/results/asap7/tct/$(ECO_VARIANT)
ECO_LOGS = $(ECO_FLOW_WORK)/logs/asap7/tct/$(ECO_VARIANT)
FROZEN_DB ?= $(RESULTS)/6_final.odb
FROZEN_SYNTH ?= $(dir $(FROZEN_DB))1_2_yosys.v
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_FLOW_WORK) TCT_RTL=$(ECO_RTL)
ECO_STAGE = $(ECO_ORFS) FLOW_VARIANT=$(ECO_VARIANT)

# ABC maps the whole flat design in one run, so the patch reshapes XOR trees far from
# it, and the equivalence check cannot match those against the frozen gates that the
# layout keeps. Registers whose logic before mapping is unchanged therefore take the
# frozen gates in the netlist that sign-off compares with.
ECO_MAPPED = $(dir $(ECO_SYNTH))1_2_yosys_mapped.v

eco-synth:
	@test -d $(ECO_RTL) || { echo "no patched RTL in $(ECO_RTL)"; exit 1; }
	rm -f $(ECO_SYNTH)
	$(ECO_ORFS) $(ECO_SYNTH)
	mv $(ECO_SYNTH) $(ECO_MAPPED)
	python3 flow/scripts/eco_reuse.py --frozen $(FROZEN_SYNTH) --frozen-coarse $(dir $(FROZEN_SYNTH))mem.json \
		--patched $(ECO_MAPPED) --patched-coarse $(dir $(ECO_SYNTH))mem.json \
		--lef $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS) \
		--liberty $(call orfs_value,LIB_FILES) \
		--out $(ECO_SYNTH).new
	mv $(ECO_SYNTH).new $(ECO_SYNTH)

# a frozen netlist with the gate that drives u_expect.digest[0] inverted, which the reuse
# must not hand on
eco-synth-bad:
	@mkdir -p $(ECO_WORK)/cases
	python3 tests/cases/eco_reuse_bad.py $(FROZEN_SYNTH) 'u_expect.digest[0]' $(ECO_WORK)/cases/frozen_bad.v
	@if cmp -s $(FROZEN_SYNTH) $(ECO_WORK)/cases/frozen_bad.v; then echo "the bad netlist equals the frozen one"; exit 1; fi
	@if python3 flow/scripts/eco_reuse.py --frozen $(ECO_WORK)/cases/frozen_bad.v \
		--frozen-coarse $(dir $(FROZEN_SYNTH))mem.json \
		--patched $(ECO_MAPPED) --patched-coarse $(dir $(ECO_SYNTH))mem.json \
		--lef $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS) \
		--liberty $(call orfs_value,LIB_FILES) \
		--out $(ECO_WORK)/cases/synth_bad.v > $(ECO_WORK)/cases/synth_bad.log 2>&1; then \
		echo "eco_reuse passed an inverted frozen gate"; exit 1; fi
	@grep -q 'FAIL.*u_expect.insert_entry\[56\]' $(ECO_WORK)/cases/synth_bad.log || \
		{ echo "inverted frozen gate not reported"; exit 1; }
	@echo "eco_reuse rejects the inverted frozen gate"

# The flow's loader reads from the variant's own folder, so the frozen database is linked
# in there under a name of its own.
eco-layout:
	$(MAKE) eco-edit
	$(MAKE) eco-route

eco-edit:
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	python3 flow/scripts/eco_diff.py --frozen $(FROZEN_SYNTH) --patched $(ECO_SYNTH) \
		--final $(dir $(FROZEN_DB))6_final.v \
		--lef $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS) \
		--liberty $(call orfs_value,LIB_FILES) \
		--cuts eco/tct_eco.cuts --out $(ECO_RESULTS)/eco_patch.tcl > $(ECO_LOGS)/eco_diff.log; \
		status=$$?; cat $(ECO_LOGS)/eco_diff.log; exit $$status
	ln -sf $(FROZEN_DB) $(ECO_RESULTS)/eco_frozen.odb
	cp $(dir $(FROZEN_DB))6_final.sdc $(ECO_RESULTS)/eco_frozen.sdc
	$(ECO_STAGE) RUN_SCRIPT=$(ROOT)/flow/scripts/eco_layout.tcl RUN_LOG_NAME_STEM=eco_1_edit \
		ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl run

eco-route:
	rm -f $(ECO_RESULTS)/eco_blocked_pins.txt
	for attempt in 1 2; do \
		$(ECO_STAGE) RUN_SCRIPT=$(ROOT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=eco_2_route_$$attempt run && exit 0; \
		grep -q 'FLW-0966' $(ECO_LOGS)/eco_2_route_$$attempt.log || exit 1; \
	done; exit 1
	$(MAKE) eco-rewire
	$(MAKE) eco-final

# signal nets that the route left without wires, routed again (flow/scripts/eco_rewire.tcl)
eco-rewire:
	$(ECO_STAGE) RUN_SCRIPT=$(ROOT)/flow/scripts/eco_rewire.tcl RUN_LOG_NAME_STEM=eco_2_rewire run

# nets that share a cell's name renamed (flow/scripts/eco_names.tcl), then the final
# database, parasitics and GDS
eco-final:
	$(ECO_STAGE) RUN_SCRIPT=$(ROOT)/flow/scripts/eco_names.tcl RUN_LOG_NAME_STEM=eco_3_names run
	$(ECO_STAGE) do-6_report do-gds

# hand-off views of the ECO's layout, which the chip uses
eco-views:
	$(MAKE) views VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS=$(ECO_WORK)/views

# sign-off of the ECO's layout, then its own cell count
signoff-eco:
	status=0; \
	signoff run signoff/tct_eco.toml -D eco_src=$(ECO_SRC) -D work=$(FLOW_WORK) -D eco_work=$(ECO_WORK) \
		--out $(ECO_WORK)/signoff --record || status=1; \
	$(MAKE) eco-count || status=1; \
	exit $$status

# the targets that sign-off does not measure, and the scan shift through every chain, on
# the ECO's final layout; the floorplan that the outline is held to is the frozen one, and
# the pin order file is the ECO's view. The bad inputs of both checks are the frozen ones.
eco-check-targets:
	$(MAKE) check-targets TARGETS_DB=$(ECO_RESULTS)/6_final.odb TARGETS_FLOORPLAN=$(dir $(FROZEN_DB))2_floorplan.odb \
		VIEWS=$(ECO_WORK)/views

eco-scan-shift:
	python3 scripts/scan_shift.py --odb $(ECO_RESULTS)/6_final.odb --work $(SCAN_WORK)/eco

eco-hold-count:
	$(MAKE) hold-count HOLD_DB=$(ECO_RESULTS)/6_final.odb

# the ECO's changed instances against 2% of the frozen design's, and the cases that check
# the count: each bad case fails on one kind of change, and the split case (a buffer that
# takes one load, a renamed net) must pass
ECO_COUNT_BAD = eco_count_bad eco_count_removed eco_count_resized eco_count_moved eco_count_reconnected \
	eco_count_syntax

eco-count:
	python3 scripts/eco_count.py --frozen $(dir $(FROZEN_DB))6_final.def --eco $(ECO_RESULTS)/6_final.def \
		--list $(ECO_WORK)/eco_changed.txt \
		$(if $(wildcard $(ECO_WORK)/signoff/report.json),--report $(ECO_WORK)/signoff/report.json)

eco-count-bad:
	@mkdir -p $(CI_WORK)
	@for case in $(ECO_COUNT_BAD) eco_count_split; do \
		(cd tests/cases/$$case && python3 $(ROOT)/scripts/eco_count.py --frozen frozen.def --eco eco.def) \
			> $(CI_WORK)/$$case.log 2>&1; \
		status=$$?; \
		if [ $$case = eco_count_split ]; then want=0; else want=1; fi; \
		if [ $$status -ne $$want ]; then echo "eco_count: $$case exits $$status, not $$want"; cat $(CI_WORK)/$$case.log; exit 1; fi; \
		grep -qxFf tests/cases/$$case/expected.txt $(CI_WORK)/$$case.log || \
			{ echo "eco_count: $$case does not print '$$(cat tests/cases/$$case/expected.txt)'"; cat $(CI_WORK)/$$case.log; exit 1; }; \
		echo "$$case: $$(cat tests/cases/$$case/expected.txt)"; \
	done
