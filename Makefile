SHELL     := /bin/bash
DESIGN    := xcdr
BUILD     ?= build/$(DESIGN)
THREADS   ?= 4
TRAP_PAR  ?= 48
STUB      ?=
YOSYS     ?= yosys
OPENROAD  ?= openroad
export THREADS TRAP_PAR
export BUILD_DIR := $(BUILD)

RTL_LIST  := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# STUB names a folder of stand-in units that take the place of RTL files while those are written.
RTL_FILES := $(foreach f,$(RTL_LIST),$(or $(if $(STUB),$(wildcard $(STUB)/$(notdir $(f)))),$(wildcard $(f))))
export RTL_FILES

MODES     := m32 m16 shift
SDC_FILES := $(wildcard flow/sdc/$(DESIGN)_*.sdc)
FLOW_LIB  := $(wildcard flow/lib/*.tcl)
OR_RUN     = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan place cts route finish ci ci-function ci-place ci-early check-floorplan check-floorplan-bad eco clean FORCE

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).gds

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not when a file is only touched.
define stamp
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^) | md5sum; echo "$(1)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(BUILD)/synth/inputs.md5: $(RTL_FILES) design.json flow/settings.tcl flow/synth.tcl FORCE
	$(call stamp,TRAP_PAR=$(TRAP_PAR) RTL=$(RTL_FILES))

$(BUILD)/floorplan/inputs.md5: $(BUILD)/synth/$(DESIGN).v flow/settings.tcl flow/setup.tcl \
		flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(FLOW_LIB) FORCE
	$(call stamp)

$(BUILD)/place/inputs.md5: $(BUILD)/floorplan/$(DESIGN).odb flow/settings.tcl flow/setup.tcl \
		flow/place.tcl flow/scan.tcl $(FLOW_LIB) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/cts/inputs.md5: $(BUILD)/place/$(DESIGN).odb flow/settings.tcl flow/cts.tcl $(FLOW_LIB) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/route/inputs.md5: $(BUILD)/cts/$(DESIGN).odb flow/settings.tcl flow/route.tcl $(FLOW_LIB) $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/final/inputs.md5: $(BUILD)/route/$(DESIGN).odb flow/settings.tcl flow/finish.tcl $(FLOW_LIB) $(SDC_FILES) FORCE
	$(call stamp)

# STAGES
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.md5
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	time $(YOSYS) -c flow/synth.tcl > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "^(cells|SLVT)" $(BUILD)/synth/vt.txt

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.md5
	time $(OR_RUN) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.md5
	time $(OR_RUN) flow/place.tcl > $(BUILD)/place/place.log 2>&1 || { tail -20 $(BUILD)/place/place.log; exit 1; }
	for mode in $(MODES); do \
		REPORT_MODE=$$mode $(OR_RUN) flow/place.tcl > $(BUILD)/place/report_$$mode.log 2>&1 || exit 1; \
		head -1 $(BUILD)/place/timing_$$mode.rpt; \
	done

# Each stage is reported in one session per mode and corner (setup at slow, hold at fast),
# the two corners of a mode side by side.
define mode_reports
	for mode in $(MODES); do \
		for corner in slow fast; do \
			REPORT_MODE=$$mode REPORT_CORNER=$$corner $(OR_RUN) $(1) > $(2)/report_$${mode}_$$corner.log 2>&1 & \
		done; \
		wait; \
		for corner in slow fast; do head -4 $(2)/timing_$${mode}_$$corner.rpt || exit 1; done; \
	done
endef

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.md5
	time CTS_STEP=tree $(OR_RUN) flow/cts.tcl > $(BUILD)/cts/tree.log 2>&1 || { tail -20 $(BUILD)/cts/tree.log; exit 1; }
	for mode in $(MODES); do \
		time CTS_STEP=repair REPAIR_MODE=$$mode $(OR_RUN) flow/cts.tcl > $(BUILD)/cts/repair_$$mode.log 2>&1 || { tail -20 $(BUILD)/cts/repair_$$mode.log; exit 1; }; \
		grep "after repair" $(BUILD)/cts/repair_$$mode.log; \
	done
	$(call mode_reports,flow/cts.tcl,$(BUILD)/cts)

# Detailed routing may take more threads than the other stages when the machine is quiet.
DRT_THREADS ?= $(THREADS)
export DRT_THREADS

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.md5
	time ROUTE_STEP=global $(OR_RUN) flow/route.tcl > $(BUILD)/route/global.log 2>&1 || { tail -20 $(BUILD)/route/global.log; exit 1; }
	time ROUTE_STEP=detailed $(OR_RUN) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -20 $(BUILD)/route/route.log; exit 1; }
	$(call mode_reports,flow/route.tcl,$(BUILD)/route)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.md5
	time $(OR_RUN) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 || { tail -20 $(BUILD)/final/finish.log; exit 1; }
	$(call mode_reports,flow/finish.tcl,$(BUILD)/final)

# CI GATE
# Synthesis, floorplan and global placement, failing on unconstrained endpoints,
# unmatched SDC objects, illegal macros and unconnected supplies. Shift is left out
# of the endpoint check: OpenSTA passes no clock through an ICG whose SE is held
# at 1, so every gated register reads as unconstrained there.
ci-place: $(BUILD)/floorplan/$(DESIGN).odb
	@mkdir -p $(BUILD)/ci
	@status=0; \
	time PLACE_STOP=global $(OR_RUN) flow/place.tcl > $(BUILD)/ci/place.log 2>&1 || status=1; \
	grep -h "^FAIL" $(BUILD)/ci/place.log; \
	for mode in $(MODES); do \
		PLACE_STOP=global REPORT_MODE=$$mode $(OR_RUN) flow/place.tcl > $(BUILD)/ci/report_$$mode.log 2>&1 || status=1; \
	done; \
	if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(BUILD)/ci/*.log; then \
		echo "FAIL SDC objects that match nothing"; status=1; \
	fi; \
	if grep -H "unconstrained endpoint" $(BUILD)/ci/check_setup_m32.rpt $(BUILD)/ci/check_setup_m16.rpt; then \
		echo "FAIL unconstrained endpoints"; status=1; \
	fi; \
	ODB=$(BUILD)/ci/$(DESIGN).odb FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb \
		$(OR_RUN) scripts/check_floorplan.tcl > $(BUILD)/ci/check_floorplan.log 2>&1 || status=1; \
	grep -h "^FAIL\|^check_floorplan" $(BUILD)/ci/check_floorplan.log; \
	exit $$status

check-floorplan: $(BUILD)/place/$(DESIGN).odb
	ODB=$< FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb $(OR_RUN) scripts/check_floorplan.tcl

# The check must fail on a copy with one macro turned R90.
CHECK_ODB ?= $(BUILD)/place/$(DESIGN).odb
check-floorplan-bad:
	@mkdir -p $(BUILD)/bad
	@echo 'set inst [[ord::get_db_block] findInst u_egf0]; $$inst setPlacementStatus PLACED; $$inst setOrient R90' > $(BUILD)/bad/rotate.tcl
	ECO_IN=$(CHECK_ODB) ECO_OUT=$(BUILD)/bad/$(DESIGN).odb ECO_SCRIPT=$(BUILD)/bad/rotate.tcl \
		$(OR_RUN) flow/eco.tcl > $(BUILD)/bad/eco.log 2>&1
	@if ODB=$(BUILD)/bad/$(DESIGN).odb FLOORPLAN_ODB=$(BUILD)/floorplan/$(DESIGN).odb \
		$(OR_RUN) scripts/check_floorplan.tcl > $(BUILD)/bad/check.log 2>&1; then \
		echo "check_floorplan passed a rotated macro"; exit 1; \
	else grep FAIL $(BUILD)/bad/check.log; echo "check_floorplan failed as expected"; fi

# ECO on the final database. ECO_SCRIPT names the edits; without it the round repairs
# timing in ECO_MODE.
ECO_SCRIPT ?=
ECO_MODE  ?= m32
export ECO_SCRIPT ECO_MODE

$(BUILD)/eco/inputs.md5: $(BUILD)/final/$(DESIGN).gds flow/settings.tcl flow/eco.tcl $(FLOW_LIB) $(SDC_FILES) $(ECO_SCRIPT) FORCE
	$(call stamp,ECO_SCRIPT=$(ECO_SCRIPT) ECO_MODE=$(ECO_MODE))

eco: $(BUILD)/eco/inputs.md5
	time $(OR_RUN) flow/eco.tcl > $(BUILD)/eco/eco.log 2>&1 || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	$(call mode_reports,flow/eco.tcl,$(BUILD)/eco)

# CI
# Each step runs even when an earlier one fails; the last line counts them.
SIGNOFF   ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants

ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out build/ci/function -j $(THREADS)

ci-early:
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/ci/$(DESIGN).odb --out build/ci/early -j $(THREADS)

ci:
	@passed=0; failed=0; \
	for step in ci-function ci-place ci-early check-floorplan-bad; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step CHECK_ODB=$(BUILD)/ci/$(DESIGN).odb; then \
			echo "PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/ci $(BUILD)/bad $(BUILD)/eco \
		$(BUILD)/cts $(BUILD)/route $(BUILD)/final

# SIMULATION CHECKS
# Each check writes $(CHECKS)/NAME/result.txt: FIGURE lines, then PASS or FAIL. The
# netlist comes from the final database; SIM_STAGE=place runs them before routing.
# Each -bad target plants a fault in a copy and passes only if the check fails on it.
SIM_STAGE  ?= final
SIM_ODB    ?= $(BUILD)/$(SIM_STAGE)/$(DESIGN).odb
SIM_CHAINS ?= $(BUILD)/place/scan_chains.txt
CHECKS     := $(BUILD)/checks
SIM_NET    := --odb $(SIM_ODB) --netlist-folder $(CHECKS)/netlist

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-switch check-switch-bad \
	check-latency check-latency-bad

define expect_fail
	@if $(2); then echo "$(1) passed a planted fault"; exit 1; fi
	@tail -1 $(CHECKS)/$(1)/result.txt | grep -q "^FAIL: .*$(3)" || { echo "$(1) failed for another reason"; exit 1; }
	@echo "$(1) failed as expected"
endef

check-scan:
	python3 scripts/sim/check_scan.py $(SIM_NET) --chains $(SIM_CHAINS) --out $(CHECKS)/scan

check-scan-bad:
	$(call expect_fail,scan_bad,python3 scripts/sim/check_scan.py $(SIM_NET) --chains $(SIM_CHAINS) \
		--fault tests/cases/scan_cut.txt --out $(CHECKS)/scan_bad,chain 5)

check-xprop:
	python3 scripts/sim/check_xprop.py $(SIM_NET) --case tests/cases/xprop_reset.txt --out $(CHECKS)/xprop

check-xprop-bad:
	$(call expect_fail,xprop_bad,python3 scripts/sim/check_xprop.py $(SIM_NET) --case tests/cases/xprop_reset.txt \
		--fault tests/cases/xprop_xsource.txt --out $(CHECKS)/xprop_bad,ln_tx_valid=x)

check-switch:
	python3 scripts/sim/check_switch.py $(SIM_NET) --case tests/cases/switch_20.txt --out $(CHECKS)/switch

check-switch-bad:
	$(call expect_fail,switch_bad,python3 scripts/sim/check_switch.py $(SIM_NET) --case tests/cases/switch_bad.txt \
		--fault tests/cases/switch_or.txt --out $(CHECKS)/switch_bad,mux phases under)

check-latency:
	python3 scripts/sim/check_latency.py --case tests/cases/latency_m16.txt --trap-par $(TRAP_PAR) --out $(CHECKS)/latency

# TRAP_PAR 32 misses the bound in the cycle table. The RTL's 6-bit search count also
# wraps at its 66 cycles, so the run fails on corrupted superblocks as well.
check-latency-bad:
	$(call expect_fail,latency_bad,python3 scripts/sim/check_latency.py --case tests/cases/latency_m16.txt \
		--trap-par 32 --out $(CHECKS)/latency_bad,\(over the bound\|corrupted\))

# PIN-CLOCK PORT CHECK
# The west ports against the pin clocks behind the client bank's tree, one session per
# functional mode and corner on a database with a clock tree. Two sessions run at a time.
PIN_ODB     ?= $(BUILD)/cts/$(DESIGN).odb
PIN_RUN      = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads 2 -exit

.PHONY: check-pin-ports check-pin-ports-bad

define pin_ports
	mkdir -p $(2); rm -f $(2)/figures_*.txt $(2)/result.txt; \
	for mode in m32 m16; do \
		for corner in slow fast; do \
			PIN_ODB=$(PIN_ODB) PIN_OUT=$(2) CLIENT_LATENCY=$(1) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
				$(PIN_RUN) scripts/check_pin_ports.tcl > $(2)/$${mode}_$$corner.log 2>&1 & \
		done; \
		wait; \
	done; \
	PIN_OUT=$(2) CLIENT_LATENCY=$(1) $(PIN_RUN) scripts/check_pin_ports.tcl > $(2)/verdict.log 2>&1; \
	cat $(2)/result.txt && test "$$(tail -1 $(2)/result.txt)" = PASS
endef

check-pin-ports:
	@$(call pin_ports,350,$(CHECKS)/pin_ports)

# A client tree of 450 ps moves the bank's edges later, which must cost cl_tx hold or cl_rx setup.
check-pin-ports-bad:
	$(call expect_fail,pin_ports_bad,$(call pin_ports,450,$(CHECKS)/pin_ports_bad),\(cl_tx hold\|cl_rx setup\) -[0-9])
