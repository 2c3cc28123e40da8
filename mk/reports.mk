# REPORT CHECKS
# Clocks, cell mix, utilization and standby power of the final database. Each writes
# $(CHECKS)/NAME/result.txt as the simulation checks do, and each -bad target passes only
# if its check fails on a planted fault. Sessions that run in pairs take two threads each.
FINAL_ODB  ?= $(BUILD)/final/$(DESIGN).odb
REPORT_RUN  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads 2 -exit
SINGLE_RUN  = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: check-clocks check-clocks-bad check-cells check-cells-bad check-utilization \
	check-utilization-bad check-standby check-standby-bad

define report_verdict
	cat $(1)/result.txt && test "$$(tail -1 $(1)/result.txt)" = PASS
endef

# Copy of a database with an edit applied: FAULT_IN, FAULT_SCRIPT, FAULT_OUT.
define fault_copy
read_db $$::env(FAULT_IN)
source $$::env(FAULT_SCRIPT)
write_db $$::env(FAULT_OUT)
endef
export fault_copy

define planted_fault
	mkdir -p $(1); \
	printf '%s\n' "$$fault_copy" > $(1)/fault_copy.tcl; \
	printf '%s\n' "$$$(2)" > $(1)/fault.tcl; \
	FAULT_IN=$(3) FAULT_SCRIPT=$(1)/fault.tcl FAULT_OUT=$(1)/$(DESIGN).odb \
		$(SINGLE_RUN) $(1)/fault_copy.tcl > $(1)/fault.log 2>&1 || { tail -5 $(1)/fault.log; exit 1; }
endef

# CLOCKS
# Insertion and skew per clock, one session per mode and corner, the two corners of a
# mode side by side. A routed database is extracted first, into the check's folder.
CLOCK_ODB     ?= $(FINAL_ODB)
CLOCK_MODES   ?= m32 m16 shift
CLOCK_CORNERS ?= slow fast

define clock_check
	mkdir -p $(1); rm -f $(1)/figures_*.txt $(1)/result.txt; \
	export CLOCK_ODB=$(CLOCK_ODB) CLOCK_OUT=$(1) CLOCK_MODES="$(2)" CLOCK_CORNERS="$(CLOCK_CORNERS)" $(3); \
	CLOCK_STEP=extract $(SINGLE_RUN) scripts/check_clocks.tcl > $(1)/extract.log 2>&1; \
	for mode in $(2); do \
		for corner in $(CLOCK_CORNERS); do \
			CLOCK_STEP=report CHECK_MODE=$$mode CHECK_CORNER=$$corner \
				$(REPORT_RUN) scripts/check_clocks.tcl > $(1)/$${mode}_$$corner.log 2>&1 & \
		done; \
		wait; \
	done; \
	CLOCK_STEP=verdict $(REPORT_RUN) scripts/check_clocks.tcl > $(1)/verdict.log 2>&1; \
	$(call report_verdict,$(1))
endef

check-clocks:
	@$(call clock_check,$(CHECKS)/clocks,$(CLOCK_MODES))

# A leaf buffer of the core tree four times slower delays its registers past the skew limit.
check-clocks-bad:
	$(call expect_fail,clocks_bad,$(call clock_check,$(CHECKS)/clocks_bad,m32,CLOCK_FAULT_DERATE=4),clk_fc32 skew)

# CELL MIX
CELLS_ODB ?= $(FINAL_ODB)

check-cells:
	@mkdir -p $(CHECKS)/cells; \
	CELLS_ODB=$(CELLS_ODB) CELLS_OUT=$(CHECKS)/cells $(SINGLE_RUN) scripts/check_cells.tcl > $(CHECKS)/cells/check.log 2>&1; \
	$(call report_verdict,$(CHECKS)/cells)

# A copy with every LVT and RVT cell swapped to its SLVT twin.
define slvt_swap
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$$} [[$$inst getMaster] getName] -> base]} {
        set twin [[ord::get_db] findMaster $${base}SL]
        if {$$twin ne "NULL"} {
            $$inst swapMaster $$twin
        }
    }
}
endef
export slvt_swap

check-cells-bad:
	@$(call planted_fault,$(CHECKS)/cells_bad,slvt_swap,$(CELLS_ODB))
	$(call expect_fail,cells_bad,CELLS_ODB=$(CHECKS)/cells_bad/$(DESIGN).odb CELLS_OUT=$(CHECKS)/cells_bad \
		$(SINGLE_RUN) scripts/check_cells.tcl > $(CHECKS)/cells_bad/check.log 2>&1,SLVT share)

# UTILIZATION
UTIL_ODB           ?= $(FINAL_ODB)
UTIL_FLOORPLAN_ODB ?= $(BUILD)/floorplan/$(DESIGN).odb

check-utilization:
	@mkdir -p $(CHECKS)/utilization; \
	UTIL_ODB=$(UTIL_ODB) UTIL_FLOORPLAN_ODB=$(UTIL_FLOORPLAN_ODB) UTIL_OUT=$(CHECKS)/utilization \
		$(SINGLE_RUN) scripts/check_utilization.tcl > $(CHECKS)/utilization/check.log 2>&1; \
	$(call report_verdict,$(CHECKS)/utilization)

# A floorplan two rows shorter, as if the core were sized again from a smaller netlist.
define core_shrink
set block [ord::get_db_block]
set core [$$block getCoreArea]
set box [odb::Rect]
$$box init [$$core xMin] [$$core yMin] [$$core xMax] [expr {[$$core yMax] - 8640}]
$$block setCoreArea $$box
endef
export core_shrink

check-utilization-bad:
	@$(call planted_fault,$(CHECKS)/utilization_bad,core_shrink,$(UTIL_FLOORPLAN_ODB))
	$(call expect_fail,utilization_bad,UTIL_ODB=$(UTIL_ODB) UTIL_FLOORPLAN_ODB=$(CHECKS)/utilization_bad/$(DESIGN).odb \
		UTIL_OUT=$(CHECKS)/utilization_bad $(SINGLE_RUN) scripts/check_utilization.tcl \
		> $(CHECKS)/utilization_bad/check.log 2>&1,floorplan core)

# STANDBY POWER
# The netlist simulation leaves m32.vcd, standby.vcd and scope.txt in ACTIVITY.
STANDBY_ODB ?= $(FINAL_ODB)
ACTIVITY    ?= $(CHECKS)/activity

define standby_check
	mkdir -p $(1); rm -f $(1)/figures_*.txt $(1)/result.txt; \
	export STANDBY_ODB=$(STANDBY_ODB) STANDBY_ACTIVITY=$(2) STANDBY_OUT=$(1); \
	for case in m32 standby; do \
		STANDBY_CASE=$$case $(REPORT_RUN) scripts/check_standby.tcl > $(1)/$$case.log 2>&1 & \
	done; \
	wait; \
	$(REPORT_RUN) scripts/check_standby.tcl > $(1)/verdict.log 2>&1; \
	$(call report_verdict,$(1))
endef

check-standby:
	@$(call standby_check,$(CHECKS)/standby,$(ACTIVITY))

# Standby that toggles as M32 load does, as if the root gate never closed.
check-standby-bad:
	@mkdir -p $(CHECKS)/standby_bad/activity
	@cp $(ACTIVITY)/scope.txt $(CHECKS)/standby_bad/activity/
	@ln -sf $(abspath $(ACTIVITY))/m32.vcd $(CHECKS)/standby_bad/activity/m32.vcd
	@ln -sf $(abspath $(ACTIVITY))/m32.vcd $(CHECKS)/standby_bad/activity/standby.vcd
	$(call expect_fail,standby_bad,$(call standby_check,$(CHECKS)/standby_bad,$(CHECKS)/standby_bad/activity),standby standard-cell power)
