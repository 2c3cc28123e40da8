SHELL     := /bin/bash
DESIGN    := xcdr
BUILD     ?= build/$(DESIGN)
THREADS   ?= 4
TRAP_PAR  ?= 40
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
# m32 is repaired again last, because the later modes' hold buffers cost it slack.
REPAIR_ORDER := m32 m16 shift m32
SDC_FILES := $(wildcard flow/sdc/$(DESIGN)_*.sdc)
FLOW_LIB  := $(wildcard flow/lib/*.tcl)
OR_RUN     = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan place cts route close finish ci ci-function ci-place ci-early check-floorplan check-floorplan-bad eco clean FORCE

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).gds

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, not when a file is only touched.
# Each stage names the flow library files that its scripts source.
define stamp
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^) | md5sum; echo "$(1)"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

$(BUILD)/synth/inputs.md5: $(RTL_FILES) design.json flow/settings.tcl flow/synth.tcl FORCE
	$(call stamp,TRAP_PAR=$(TRAP_PAR) RTL=$(RTL_FILES))

$(BUILD)/floorplan/inputs.md5: $(BUILD)/synth/$(DESIGN).v flow/settings.tcl flow/setup.tcl \
		flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/lib/odb.tcl flow/lib/pins.tcl FORCE
	$(call stamp)

$(BUILD)/place/inputs.md5: $(BUILD)/floorplan/$(DESIGN).odb flow/settings.tcl flow/setup.tcl \
		flow/place.tcl flow/scan.tcl flow/lib/odb.tcl flow/lib/timing.tcl flow/lib/nets.tcl $(SDC_FILES) FORCE
	$(call stamp)

$(BUILD)/cts/inputs.md5: $(BUILD)/place/$(DESIGN).odb flow/settings.tcl flow/cts.tcl $(FLOW_LIB) $(SDC_FILES) FORCE
	$(call stamp,REPAIR_ORDER=$(REPAIR_ORDER))

ROUTE_ORDER := m16 shift m32

$(BUILD)/route/inputs.md5: $(BUILD)/cts/$(DESIGN).odb flow/settings.tcl flow/route.tcl $(FLOW_LIB) $(SDC_FILES) FORCE
	$(call stamp,ROUTE_ORDER=$(ROUTE_ORDER))

$(BUILD)/final/inputs.md5: $(BUILD)/close/$(DESIGN).odb flow/settings.tcl flow/finish.tcl $(FLOW_LIB) $(SDC_FILES) FORCE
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
# all six side by side on two threads each.
REPORT_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads 2 -exit

define mode_reports
	for mode in $(MODES); do \
		for corner in slow fast; do \
			REPORT_MODE=$$mode REPORT_CORNER=$$corner $(REPORT_RUN) $(1) > $(2)/report_$${mode}_$$corner.log 2>&1 & \
		done; \
	done; \
	wait; \
	for mode in $(MODES); do \
		for corner in slow fast; do head -4 $(2)/timing_$${mode}_$$corner.rpt || exit 1; done; \
	done
endef

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.md5
	time CTS_STEP=tree $(OR_RUN) flow/cts.tcl > $(BUILD)/cts/tree.log 2>&1 || { tail -20 $(BUILD)/cts/tree.log; exit 1; }
	time CTS_STEP=balance $(OR_RUN) flow/cts.tcl > $(BUILD)/cts/balance.log 2>&1 || { tail -20 $(BUILD)/cts/balance.log; exit 1; }
	grep "scan_clk balance" $(BUILD)/cts/balance.log | tail -1
	time CTS_STEP=trim $(OR_RUN) flow/cts.tcl > $(BUILD)/cts/trim.log 2>&1 || { tail -20 $(BUILD)/cts/trim.log; exit 1; }
	grep "trim pass" $(BUILD)/cts/trim.log
	first=1; pass=1; for mode in $(REPAIR_ORDER); do \
		log=$(BUILD)/cts/repair_$${pass}_$$mode.log; \
		time CTS_STEP=repair REPAIR_MODE=$$mode REPAIR_FIRST=$$first $(OR_RUN) flow/cts.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep "after repair" $$log; first=0; pass=$$((pass + 1)); \
	done
	$(call mode_reports,flow/cts.tcl,$(BUILD)/cts)

# Detailed routing may take more threads than the other stages when the machine is quiet.
DRT_THREADS ?= $(THREADS)
export DRT_THREADS

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.md5
	first=1; for mode in $(ROUTE_ORDER); do \
		log=$(BUILD)/route/global_$$mode.log; \
		time ROUTE_STEP=global ROUTE_MODE=$$mode ROUTE_FIRST=$$first $(OR_RUN) flow/route.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
		grep "global route:\|after repair:" $$log; first=0; \
	done
	time ROUTE_STEP=detailed $(OR_RUN) flow/route.tcl > $(BUILD)/route/route.log 2>&1 || { tail -20 $(BUILD)/route/route.log; exit 1; }
	$(call mode_reports,flow/route.tcl,$(BUILD)/route)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.md5
	time $(OR_RUN) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 || { tail -20 $(BUILD)/final/finish.log; exit 1; }
	$(call mode_reports,flow/finish.tcl,$(BUILD)/final)

# CI GATE
# Synthesis, floorplan and global placement (without the timing-driven mode, as the gate
# judges no slack), failing on unconstrained endpoints, unmatched SDC objects, illegal
# macros and unconnected supplies. The mode reports run side by side. Shift is left out
# of the endpoint check: OpenSTA passes no clock through an ICG whose SE is held
# at 1, so every gated register reads as unconstrained there.
ci-place: $(BUILD)/floorplan/$(DESIGN).odb
	@mkdir -p $(BUILD)/ci; rm -f $(BUILD)/ci/report_*.status
	@status=0; \
	time PLACE_STOP=global $(OR_RUN) scripts/ci_place.tcl > $(BUILD)/ci/place.log 2>&1 || status=1; \
	grep -h "^FAIL" $(BUILD)/ci/place.log; \
	for mode in $(MODES); do \
		( PLACE_STOP=global REPORT_MODE=$$mode $(OR_RUN) flow/place.tcl > $(BUILD)/ci/report_$$mode.log 2>&1 \
			|| echo "FAIL report $$mode" > $(BUILD)/ci/report_$$mode.status ) & \
	done; \
	wait; \
	if cat $(BUILD)/ci/report_*.status 2>/dev/null | grep FAIL; then status=1; fi; \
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

# ECO
# Rounds on the routed database, each on the last one's database and SPEF: the clock
# insertion trim, then timing repair one mode a round. A timing round with nothing to mend
# passes the database on. ECO_SCRIPT names edits for the first round in place of these.
# The finish stage reports the result, since fill changes no timing.
ECO_SCRIPT ?=
# m16 follows the clock round, since r14 missed m16 setup once routed. Only the last round
# runs the detailed route, for the changes of all four.
ECO_MODES  ?= clocks m16 shift m32
# The last round routes every net again from its guides (flow/eco.tcl, DETAILED ROUTE): an
# incremental route stopped on DRT-1231 in r14, r15, r22 and trials on r20's database, and a
# full route of r22's edits took 62 minutes on 8 threads, with no marker left.
ECO_FULL_ROUTE ?= 1
export ECO_SCRIPT

$(BUILD)/eco/inputs.md5: $(BUILD)/route/$(DESIGN).odb flow/settings.tcl flow/eco.tcl $(FLOW_LIB) $(SDC_FILES) $(ECO_SCRIPT) FORCE
	$(call stamp,ECO_SCRIPT=$(ECO_SCRIPT) ECO_MODES=$(ECO_MODES) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE))

# eco_rounds: input database, modes, stage folder, database passed on if its route stops
# on DRT-1231, and an optional shell prefix. Each round works on the last one's database
# and SPEF; the last round routes.
define eco_rounds
	@$(5) db=$(1); round=1; last=$(lastword $(2)); \
	for mode in $(2); do \
		out=$(3)/round$$round/$(DESIGN).odb; mkdir -p $$(dirname $$out); \
		route=0; test $$mode = $$last && route=1; \
		time ECO_MODE=$$mode ECO_ROUTE=$$route ECO_IN=$$db ECO_SPEF=$${db%.odb}.spef ECO_OUT=$$out \
			ECO_FALLBACK=$(4) \
			$(OR_RUN) flow/eco.tcl > $(3)/round$${round}_$$mode.log 2>&1 || { tail -20 $(3)/round$${round}_$$mode.log; exit 1; }; \
		grep -h "before the edits\|nothing to mend\|nets touched\|ECO abandoned" $(3)/round$${round}_$$mode.log; \
		db=$$out; round=$$((round + 1)); ECO_SCRIPT=; \
	done; \
	cp $$db $(3)/$(DESIGN).odb; cp $${db%.odb}.spef $(3)/$(DESIGN).spef
endef

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.md5
	$(call eco_rounds,$(BUILD)/route/$(DESIGN).odb,$(ECO_MODES),$(BUILD)/eco,$(BUILD)/route/$(DESIGN).odb,ECO_FULL_ROUTE=$(ECO_FULL_ROUTE); export ECO_FULL_ROUTE;)

# CLOSING ROUNDS
# Threshold swaps on the ECO stage's routed and extracted database, one mode a round, with no
# route (ECO_SWAP_ONLY, flow/eco.tcl SWAP-ONLY ROUNDS): a first session chooses the swaps on
# the routed wires and writes them to swaps.txt, and a second puts them onto the input
# database with nothing else loaded, so every wire stays and the routed SPEF stays valid (the
# kit's flavours of a cell share one layout). Drivers of nets over the slew limit take the
# fastest flavour first. Until run r24 these rounds could add cells, and their last round
# routed: the swapped cells' nets lost their wires at the incremental global route, r23's
# closing route drew a 101-pin net again (m32 +0.26 ps, -12.2 ps in trial T6 on the same
# edits), and r24's stopped on DRT-1231, drew everything again from the guides, ended with
# 266 markers and gave its edits up, which left m32 at -10.4 ps. On r23's final database the
# swap-only m32 round took m32 from +0.26 to +15.2 ps, extracted afterwards (trial T8).
CLOSE_MODES ?= m16 m32

define swap_rounds
	@db=$(1); round=1; \
	for mode in $(2); do \
		out=$(3)/round$$round/$(DESIGN).odb; mkdir -p $$(dirname $$out); rm -f $$(dirname $$out)/swaps.txt; \
		time ECO_SCRIPT= ECO_VT_ONLY=1 ECO_SWAP_ONLY=1 ECO_MODE=$$mode ECO_IN=$$db ECO_SPEF=$${db%.odb}.spef \
			ECO_OUT=$$out $(OR_RUN) flow/eco.tcl > $(3)/round$${round}_$$mode.log 2>&1 \
			|| { tail -20 $(3)/round$${round}_$$mode.log; exit 1; }; \
		if [ -f $$(dirname $$out)/swaps.txt ]; then \
			ECO_SWAP_LIST=$$(dirname $$out)/swaps.txt ECO_IN=$$db ECO_SPEF=$${db%.odb}.spef ECO_OUT=$$out \
				$(OR_RUN) flow/eco.tcl > $(3)/round$${round}_$${mode}_apply.log 2>&1 \
				|| { tail -20 $(3)/round$${round}_$${mode}_apply.log; exit 1; }; \
		fi; \
		grep -h "before the edits\|nothing to mend\|slew limit\|swapped\|after the swaps\|swaps applied" \
			$(3)/round$${round}_$$mode*.log; \
		db=$$out; round=$$((round + 1)); \
	done; \
	cp $$db $(3)/$(DESIGN).odb; cp $${db%.odb}.spef $(3)/$(DESIGN).spef
endef

$(BUILD)/close/inputs.md5: $(BUILD)/eco/$(DESIGN).odb flow/settings.tcl flow/eco.tcl $(FLOW_LIB) $(SDC_FILES) FORCE
	$(call stamp,CLOSE_MODES=$(CLOSE_MODES) ECO_SWAP_ONLY=1)

$(BUILD)/close/$(DESIGN).odb: $(BUILD)/close/inputs.md5
	$(call swap_rounds,$(BUILD)/eco/$(DESIGN).odb,$(CLOSE_MODES),$(BUILD)/close)

close: $(BUILD)/close/$(DESIGN).odb

eco: $(BUILD)/eco/$(DESIGN).odb

# CI
# Each step runs even when an earlier one fails; the last line counts them.
SIGNOFF   ?= signoff
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

ci-function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out build/ci/function -j $(THREADS)

ci-early:
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/ci/$(DESIGN).odb --out build/ci/early -j $(THREADS)

# The function checks, then the bench at TRAP_PAR 48, run beside the placement chain, each
# with its own threads and log.
CI_FUNCTION_THREADS ?= 8
CI_LOGS := $(BUILD)/ci-logs

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.status
	@( $(MAKE) --no-print-directory ci-function THREADS=$(CI_FUNCTION_THREADS) > $(CI_LOGS)/ci-function.log 2>&1; \
		echo $$? > $(CI_LOGS)/ci-function.status; \
		$(MAKE) --no-print-directory bench-trap48 THREADS=$(CI_FUNCTION_THREADS) > $(CI_LOGS)/bench-trap48.log 2>&1; \
		echo $$? > $(CI_LOGS)/bench-trap48.status ) & \
	( $(MAKE) --no-print-directory ci-place > $(CI_LOGS)/ci-place.log 2>&1; echo $$? > $(CI_LOGS)/ci-place.status; \
		( $(MAKE) --no-print-directory ci-early > $(CI_LOGS)/ci-early.log 2>&1; echo $$? > $(CI_LOGS)/ci-early.status ) & \
		( $(MAKE) --no-print-directory check-floorplan-bad CHECK_ODB=$(BUILD)/ci/$(DESIGN).odb \
			> $(CI_LOGS)/check-floorplan-bad.log 2>&1; echo $$? > $(CI_LOGS)/check-floorplan-bad.status ) & \
		wait ) & \
	wait; \
	passed=0; failed=0; \
	for step in ci-function bench-trap48 ci-place ci-early check-floorplan-bad; do \
		echo "== $$step"; tail -15 $(CI_LOGS)/$$step.log; \
		if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then \
			echo "PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "FAIL $$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/ci $(BUILD)/bad $(BUILD)/eco \
		$(BUILD)/cts $(BUILD)/route $(BUILD)/close $(BUILD)/final $(BUILD)/views $(BUILD)/views_bad

include mk/sim.mk mk/reports.mk mk/views.mk mk/bench.mk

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

# SIGN-OFF
# Rebuilds the block to GDS and runs the signoff command whole. Beside it run every own
# check and its planted fault, three at a time. A check's fault follows the check, and the
# activity dumps come before the standby check that reads them. Every step runs even when
# an earlier one fails; the summary lists them all.
OWN_CHECKS := check-scan check-xprop check-switch check-latency check-pin-ports \
	check-clocks check-cells check-utilization power-activity,check-standby
SIGNOFF_OUT := build/signoff/$(DESIGN)

.PHONY: signoff signoff-run own-checks

signoff-run: finish
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --record > $(BUILD)/signoff.log 2>&1; \
	status=$$?; tail -1 $(BUILD)/signoff.log; exit $$status

own-checks: finish
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/summary.txt; \
	for job in $(OWN_CHECKS); do \
		echo $$job | sed 's/\([^,]*\)/\1,\1-bad/g'; \
	done | xargs -P 3 -I{} sh -c 'for step in $$(echo {} | tr , " "); do \
		if $(MAKE) --no-print-directory $$step SIM_STAGE=final PIN_ODB=$(BUILD)/final/$(DESIGN).odb \
				> $(CHECKS)/$$step.log 2>&1; then echo "PASS $$step"; else echo "FAIL $$step"; fi; \
	done' | tee $(CHECKS)/summary.txt

# The views and their planted fault run beside them too.
signoff: finish
	@status=0; rm -f $(BUILD)/signoff-run.status $(BUILD)/views.status; \
	( $(MAKE) --no-print-directory signoff-run; echo $$? > $(BUILD)/signoff-run.status ) & \
	( $(MAKE) --no-print-directory views > $(BUILD)/views.log 2>&1 \
		&& $(MAKE) --no-print-directory check-views-bad > $(BUILD)/check-views-bad.log 2>&1; \
		echo $$? > $(BUILD)/views.status ) & \
	$(MAKE) --no-print-directory own-checks; \
	wait; \
	test "$$(cat $(BUILD)/views.status)" = 0 || status=1; \
	tail -1 $(BUILD)/views.log $(BUILD)/check-views-bad.log; \
	test "$$(cat $(BUILD)/signoff-run.status)" = 0 || status=1; \
	grep -q "^FAIL" $(CHECKS)/summary.txt && status=1; \
	tail -1 $(BUILD)/signoff.log; sort -k2 $(CHECKS)/summary.txt; \
	exit $$status
