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
SDC_FILES := $(wildcard flow/sdc/$(DESIGN)_*.sdc)
FLOW_LIB  := $(wildcard flow/lib/*.tcl)
OR_RUN     = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan place ci ci-function ci-place ci-early check-floorplan check-floorplan-bad eco clean FORCE

all: place

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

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

eco:
	$(OR_RUN) flow/eco.tcl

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
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/ci $(BUILD)/bad $(BUILD)/eco
