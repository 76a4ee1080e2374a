# RETRY ECO (REV B)
# Rev B is rev A's final database, as signed off (with rev A's swaps), with the changed registers' cones copied
# in from rev B's own synthesis.
# ECO_START, ECO_START_SDC and ECO_SRC can name another start database, its constraints or another source folder.
ECO_WORK ?= $(abspath build/flow/revb)
ECO_VARIANT = revb
ECO_RESULTS = $(ECO_WORK)/results/asap7/rds_scanner/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK)/reports
ECO_STAMPS = $(ECO_WORK)/stamps
ECO_SRC ?= build/revb/src/rtl
ECO_SRC_TARGET ?= revb-src
ECO_START ?= $(RESULTS)/6_final.odb
ECO_START_SDC ?= $(RESULTS)/6_final.sdc
ECO_NETLIST ?= $(ECO_RESULTS)/1_2_yosys.v
ECO_NETLIST_DB ?= $(ECO_RESULTS)/1_synth.odb

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
	BANKS=$(BANKS) VERILOG_FILES="$$(echo $(abspath $(ECO_SRC))/*.sv)" DONT_USE_CELLS="$(DONT_USE)"
ECO_ORFS_ROUTE = $(subst flow/config.mk,flow/route.mk,$(ECO_ORFS))
ECO_VARS = $(ECO_WORK)/objects/asap7/rds_scanner/$(ECO_VARIANT)/vars.sh
ECO_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

PATCH_INPUTS = flow/config.mk flow/route.mk flow/eco_patch.tcl flow/eco_logic.tcl flow/eco_equiv.tcl flow/eco_load.tcl
ECO_ROUTE_INPUTS = flow/config.mk flow/route.mk flow/eco_route.sh flow/eco_route.tcl flow/held_route.tcl
ECO_HOLD_INPUTS = flow/config.mk flow/route.mk flow/rds_scanner.sdc flow/derates.tcl flow/via_resistance.tcl flow/eco_hold.tcl \
	flow/eco_route.sh flow/eco_route.tcl flow/held_route.tcl flow/eco_load.tcl

define eco_stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(2)'; sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: eco eco-synth eco-patch eco-route eco-hold check-eco check-eco-cases

eco: $(ECO_REPORTS)/final_summary.txt
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_RESULTS)/5_1_eco.odb
eco-route: $(ECO_RESULTS)/5_2_eco.odb
eco-hold: $(ECO_RESULTS)/5_route.odb

# ECO SYNTHESIS
# The patched RTL goes through rev A's own synthesis settings, in a variant folder of its own.
$(ECO_STAMPS)/synth.sha: $(ECO_SRC_TARGET) FORCE
	$(call eco_stamp,$@,BANKS=$(BANKS) DONT_USE=$(DONT_USE),$(ECO_SRC)/*.sv flow/config.mk flow/rds_scanner.sdc flow/synth.tcl)

$(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_synth.odb &: $(ECO_STAMPS)/synth.sha
	$(ECO_ORFS) do-yosys-canonicalize
	$(ECO_ORFS) do-yosys
	$(ECO_ORFS) do-1_synth

# PATCH AND INCREMENTAL GLOBAL ROUTE
# One session copies the changed cones into rev A's routed database, places and legalises the new cells with
# the others held, joins the new registers to clock leaves and scan chains, and routes the changed nets
# globally. The report lists every added and removed cell and the chain lengths.
# Hold margin in ps of the new scan links on the global route's estimates, at SS and FF (flow/eco_patch.tcl).
ECO_LINK_MARGIN = 15

$(ECO_STAMPS)/patch.sha: $(ECO_START) $(ECO_NETLIST_DB) FORCE
	$(call eco_stamp,$@,LINK_MARGIN=$(ECO_LINK_MARGIN),$(PATCH_INPUTS) $(ECO_START) $(ECO_START_SDC) $(ECO_NETLIST_DB))

$(ECO_RESULTS)/5_1_eco.odb: $(ECO_STAMPS)/patch.sha
	@mkdir -p $(ECO_REPORTS)
	$(ECO_ORFS_ROUTE) vars >/dev/null
	. $(ECO_VARS) && RDS_ECO_START=$(ECO_START) RDS_ECO_SDC=$(ECO_START_SDC) RDS_ECO_NETLIST_DB=$(ECO_NETLIST_DB) \
		RDS_ECO_REPORT=$(ECO_REPORTS)/eco_patch.txt RDS_ECO_CELLS=$(ECO_REPORTS)/eco_patch_cells.txt RDS_ECO_LINK_MARGIN=$(ECO_LINK_MARGIN) RDS_ECO_JOBS=$(NUM_CORES) RDS_ECO_OUTPUT=$@ \
		$(ECO_OPENROAD) flow/eco_patch.tcl > $(ECO_REPORTS)/eco_patch.log 2>&1 \
		|| { tail -n 30 $(ECO_REPORTS)/eco_patch.log; exit 1; }
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_1_eco.sdc
	grep '^eco:' $(ECO_REPORTS)/eco_patch.log | grep -v ': clock: \|: scan: '

# Rev A's final database and constraints come with its GDS.
$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.gds ;

# DETAILED ROUTE
# Only the changed nets are routed, beside rev A's held wires (flow/eco_route.tcl). The router is stopped when
# the machine's available memory falls below ECO_DRT_FREE_GB, and, where ECO_DRT_FLAG names a file, whenever
# that file is missing; either stop fails the target with its reason. make signoff runs rev B after rev A's
# sign-off run, so neither should trip there.
ECO_DRT_FLAG ?=
ECO_DRT_FREE_GB ?= 4

define eco_guarded
	@if [ -n "$(ECO_DRT_FLAG)" ] && [ ! -e "$(ECO_DRT_FLAG)" ]; then echo "eco: $(ECO_DRT_FLAG) is missing, so the detailed route waits"; exit 1; fi
	. $(ECO_VARS) && { $(1) > $(2) 2>&1 & }; router=$$!; \
	while kill -0 $$router 2>/dev/null; do \
		if [ -n "$(ECO_DRT_FLAG)" ] && [ ! -e "$(ECO_DRT_FLAG)" ]; then kill $$router; echo "eco: $(ECO_DRT_FLAG) went away, detailed route stopped"; exit 1; fi; \
		if [ $$(free -g | awk '/^Mem:/ {print $$7}') -lt $(ECO_DRT_FREE_GB) ]; then kill $$router; echo "eco: under $(ECO_DRT_FREE_GB) GB available, detailed route stopped"; exit 1; fi; \
		sleep 10; \
	done; \
	wait $$router || { tail -n 30 $(2); exit 1; }
endef

$(ECO_STAMPS)/route.sha: $(ECO_RESULTS)/5_1_eco.odb FORCE
	$(call eco_stamp,$@,NUM_CORES=$(NUM_CORES) REROUTE=$(ECO_REROUTE) HALO=$(ECO_HALO) PASSES=$(ECO_PASSES) ITERATIONS=$(ECO_PASS_ITERATIONS) MARKER_HALO=$(ECO_MARKER_HALO) CHECK=$(ECO_CHECK_GCELLS)/$(ECO_CHECK_STRIP) KEEPOUT=$(ECO_CLOCK_KEEPOUT),$(ECO_ROUTE_INPUTS) $(ECO_RESULTS)/5_1_eco.odb $(ECO_RESULTS)/5_1_eco.sdc)

$(ECO_RESULTS)/5_2_eco.odb: $(ECO_STAMPS)/route.sha
	$(ECO_ORFS_ROUTE) vars >/dev/null
	$(call eco_guarded,RDS_ECO_INPUT=$(ECO_RESULTS)/5_1_eco.odb RDS_ECO_SDC=$(ECO_RESULTS)/5_1_eco.sdc \
		RDS_ECO_REPORTS=$(ECO_REPORTS) RDS_ECO_CELLS=$(ECO_REPORTS)/eco_patch_cells.txt RDS_ECO_HALO=$(ECO_HALO) \
		RDS_ECO_PASSES=$(ECO_PASSES) RDS_ECO_PASS_ITERATIONS=$(ECO_PASS_ITERATIONS) RDS_ECO_MARKER_HALO=$(ECO_MARKER_HALO) RDS_ECO_CHECK_GCELLS=$(ECO_CHECK_GCELLS) RDS_ECO_CHECK_STRIP=$(ECO_CHECK_STRIP) RDS_ECO_CLOCK_KEEPOUT=$(ECO_CLOCK_KEEPOUT) RDS_ECO_SUMMARY=$(ECO_REPORTS)/route_summary.txt RDS_ECO_OUTPUT=$(ECO_RESULTS)/5_2_eco.tmp.odb \
		$(if $(ECO_REROUTE),RDS_ECO_REROUTE="$(ECO_REROUTE)") flow/eco_route.sh $(NUM_CORES),$(ECO_REPORTS)/eco_route.log)
	cat $(ECO_REPORTS)/route_summary.txt
	grep -q '^checks: all passed' $(ECO_REPORTS)/route_summary.txt
	mv $(ECO_RESULTS)/5_2_eco.tmp.odb $@

# Nets routed again beside the held wires, besides those that the patch changed and the held nets with an M1
# shape or a via from M1 within ECO_HALO um of a cell that the patch added or moved (flow/eco_route.tcl). The
# route runs in up to ECO_PASSES passes of at most ECO_PASS_ITERATIONS router iterations; each later pass routes
# again only the nets that the markers left by the pass before name or that have a wire within ECO_MARKER_HALO
# um of one, and holds the rest. A pass that ends with no router marker is checked by the router's checker over
# the whole die, with every wire regular, on a grid of ECO_CHECK_GCELLS of the route's grid cells a side and in
# strips ECO_CHECK_STRIP um wide; the nets that its markers name are the next pass's (a marker that names none
# adds the nets within ECO_MARKER_HALO um). Rev B's hold repair routes its delay cells' nets so too. Trial
# keepout-1 (clock keep-out, 8 threads) needed all six passes of the limit that stood before, the sixth's check
# ending at 0 markers, so the limit is eight.
ECO_REROUTE ?=
ECO_HALO = 0.1
ECO_PASSES = 8
ECO_PASS_ITERATIONS = 10
ECO_MARKER_HALO = 0.3
ECO_CHECK_GCELLS = 5
ECO_CHECK_STRIP = 30
# Held clock wires on this routing level and above keep the next track free of the wires that the route lays
# (flow/held_route.tcl); 0 lays no keep-out. On clean-1's patch, trial keepout-1 (8 threads) read core_clk skew
# 78.6 ps at SS on the route's extraction, against 80.0 ps without the keep-out (runs/eco_revb_held.rst).
ECO_CLOCK_KEEPOUT = 4

# HOLD REPAIR ON THE ROUTED WIRES
# As rev A's post-route repair, on rev B's own extraction: delay cells where hold slack lies under
# ECO_HOLD_MARGIN ps at the slow or the fast corner, and only their nets routed again (flow/eco_hold.tcl). The
# extraction is sign-off's own (rev A's post-route repair read the same worst hold to 0.1 fs), and only the
# delay cells' nets change after it, so the margin is small: rev A's final layout holds +1.5 ps at FF on paths
# that rev B keeps, which a margin above that would buffer.
ECO_HOLD_MARGIN = 1
ECO_HOLD_SETUP_MARGIN = 5

$(ECO_RESULTS)/5_2_eco.spef: $(ECO_RESULTS)/5_2_eco.odb flow/extract.tcl flow/via_resistance.tcl
	. $(ECO_VARS) && RDS_ODB=$< RDS_SPEF=$@ $(ECO_OPENROAD) flow/extract.tcl \
		> $(basename $@)_extract.log 2>&1 || { tail -n 30 $(basename $@)_extract.log; exit 1; }

$(ECO_STAMPS)/hold.sha: $(ECO_RESULTS)/5_2_eco.odb FORCE
	$(call eco_stamp,$@,NUM_CORES=$(NUM_CORES) HOLD=$(ECO_HOLD_MARGIN) SETUP=$(ECO_HOLD_SETUP_MARGIN) HALO=$(ECO_HALO) PASSES=$(ECO_PASSES) ITERATIONS=$(ECO_PASS_ITERATIONS) MARKER_HALO=$(ECO_MARKER_HALO) CHECK=$(ECO_CHECK_GCELLS)/$(ECO_CHECK_STRIP) KEEPOUT=$(ECO_CLOCK_KEEPOUT),$(ECO_HOLD_INPUTS) $(ECO_RESULTS)/5_2_eco.odb $(ECO_RESULTS)/5_1_eco.sdc)

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/hold.sha $(ECO_RESULTS)/5_2_eco.spef
	rm -f $(ECO_RESULTS)/5_2_hold.odb $(ECO_RESULTS)/5_route.tmp.odb $(ECO_REPORTS)/eco_hold_cells.txt \
		$(ECO_REPORTS)/eco_hold_route_nets.txt $(ECO_REPORTS)/eco_hold_route_summary.txt
	$(call eco_guarded,RDS_HOLD_INPUT=$(ECO_RESULTS)/5_2_eco.odb RDS_HOLD_SDC=$(ECO_RESULTS)/5_1_eco.sdc \
		RDS_HOLD_SPEF=$(ECO_RESULTS)/5_2_eco.spef RDS_HOLD_REPORTS=$(ECO_REPORTS) RDS_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		RDS_SETUP_MARGIN=$(ECO_HOLD_SETUP_MARGIN) RDS_HOLD_OUTPUT=$(ECO_RESULTS)/5_route.tmp.odb \
		RDS_HOLD_ROUTE_INPUT=$(ECO_RESULTS)/5_2_hold.odb RDS_HOLD_CELLS=$(ECO_REPORTS)/eco_hold_cells.txt \
		$(ECO_OPENROAD) flow/eco_hold.tcl,$(ECO_REPORTS)/eco_hold.log)
	grep '^eco hold' $(ECO_REPORTS)/eco_hold.log
	$(call eco_guarded,RDS_ECO_INPUT=$(ECO_RESULTS)/5_2_hold.odb RDS_ECO_INPUT_OPTIONAL=1 RDS_ECO_PREFIX=eco_hold_route \
		RDS_ECO_SDC=$(ECO_RESULTS)/5_1_eco.sdc RDS_ECO_REPORTS=$(ECO_REPORTS) RDS_ECO_CELLS=$(ECO_REPORTS)/eco_hold_cells.txt \
		RDS_ECO_HALO=$(ECO_HALO) RDS_ECO_PASSES=$(ECO_PASSES) RDS_ECO_PASS_ITERATIONS=$(ECO_PASS_ITERATIONS) \
		RDS_ECO_MARKER_HALO=$(ECO_MARKER_HALO) RDS_ECO_CHECK_GCELLS=$(ECO_CHECK_GCELLS) RDS_ECO_CHECK_STRIP=$(ECO_CHECK_STRIP) RDS_ECO_CLOCK_KEEPOUT=$(ECO_CLOCK_KEEPOUT) RDS_ECO_SUMMARY=$(ECO_REPORTS)/eco_hold_route_summary.txt \
		RDS_ECO_OUTPUT=$(ECO_RESULTS)/5_route.tmp.odb flow/eco_route.sh $(NUM_CORES),$(ECO_REPORTS)/eco_hold_route.log)
	if [ -e $(ECO_RESULTS)/5_2_hold.odb ]; then \
		cat $(ECO_REPORTS)/eco_hold_route_summary.txt; \
		grep -q '^checks: all passed' $(ECO_REPORTS)/eco_hold_route_summary.txt; \
	else \
		: > $(ECO_REPORTS)/eco_hold_route_nets.txt; \
	fi
	cp $(ECO_RESULTS)/5_1_eco.sdc $(ECO_RESULTS)/5_route.sdc
	mv $(ECO_RESULTS)/5_route.tmp.odb $@

# FILL, FINAL REPORT AND GDS
# The flow's own finishing writes rev B's database, netlist, SPEF and GDS in its variant folder, as for rev A.
# Rev B's own swaps on its routed layout, as for rev A, but with its clock cells left as they are, since the
# ECO keeps rev A's clock tree.
# Then rev B's setup swaps (flow/setup_swap.tcl): cells on the data paths of endpoints under
# ECO_SETUP_SWAP_MARGIN ps of setup slack at SS take their LVT flavour of the same metal layout, since rev B
# keeps rev A's clock tree and wires and so can mend setup only on the cells.
ECO_SETUP_SWAP_MARGIN = 2

$(ECO_STAMPS)/swaps.sha: $(ECO_RESULTS)/5_route.odb FORCE
	$(call eco_stamp,$@,HOLD_SWAP_MARGIN=$(HOLD_SWAP_MARGIN) SETUP_SWAP_MARGIN=$(ECO_SETUP_SWAP_MARGIN),$(SWAP_INPUTS) flow/setup_swap.tcl $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc)

$(ECO_RESULTS)/5_route.spef: $(ECO_RESULTS)/5_route.odb flow/extract.tcl flow/via_resistance.tcl
	. $(ECO_VARS) && RDS_ODB=$< RDS_SPEF=$@ $(ECO_OPENROAD) flow/extract.tcl \
		> $(basename $@)_extract.log 2>&1 || { tail -n 30 $(basename $@)_extract.log; exit 1; }

$(ECO_RESULTS)/5_route_swaps.txt: $(ECO_STAMPS)/swaps.sha $(ECO_RESULTS)/5_route.spef
	. $(ECO_VARS) && RDS_HOLD_ODB=$(ECO_RESULTS)/5_route.odb \
		RDS_HOLD_SDC=$(ECO_RESULTS)/5_route.sdc RDS_HOLD_SPEF=$(ECO_RESULTS)/5_route.spef RDS_SWAP_CLOCK=0 \
		RDS_HOLD_SWAP_MARGIN=$(HOLD_SWAP_MARGIN) RDS_HOLD_SWAPS=$(ECO_RESULTS)/5_route_hold_swaps.txt $(ECO_OPENROAD) flow/hold_swap.tcl \
		> $(ECO_REPORTS)/hold_swap.log 2>&1 || { tail -n 30 $(ECO_REPORTS)/hold_swap.log; exit 1; }
	grep '^hold swap' $(ECO_REPORTS)/hold_swap.log
	. $(ECO_VARS) && RDS_SWAP_ODB=$(ECO_RESULTS)/5_route.odb RDS_SWAP_SDC=$(ECO_RESULTS)/5_route.sdc \
		RDS_SWAP_SPEF=$(ECO_RESULTS)/5_route.spef RDS_SETUP_SWAP_MARGIN=$(ECO_SETUP_SWAP_MARGIN) \
		RDS_SWAPS_IN=$(ECO_RESULTS)/5_route_hold_swaps.txt RDS_SWAPS_OUT=$@ $(ECO_OPENROAD) flow/setup_swap.tcl \
		> $(ECO_REPORTS)/setup_swap.log 2>&1 || { tail -n 30 $(ECO_REPORTS)/setup_swap.log; exit 1; }
	grep '^setup swap' $(ECO_REPORTS)/setup_swap.log

$(ECO_STAMPS)/final.sha: $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route_swaps.txt FORCE
	$(call eco_stamp,$@,,$(FINAL_INPUTS) $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route_swaps.txt)

$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef &: $(ECO_STAMPS)/final.sha
	RDS_HOLD_SWAPS=$(ECO_RESULTS)/5_route_swaps.txt $(ECO_ORFS_ROUTE) do-finish
	RDS_HOLD_SWAPS=$(ECO_RESULTS)/5_route_swaps.txt $(ECO_ORFS_ROUTE) do-gds

$(ECO_REPORTS)/final_summary.txt: $(ECO_RESULTS)/6_final.gds
	. $(ECO_VARS) && \
		RDS_ODB=$(ECO_RESULTS)/6_final.odb RDS_SPEF=$(ECO_RESULTS)/6_final.spef RDS_SDC=flow/rds_scanner.sdc \
		SIGNOFF_MODE=shift RDS_SUMMARY=$(ECO_REPORTS)/final_summary_shift.txt $(ECO_OPENROAD) flow/final_report.tcl
	. $(ECO_VARS) && \
		RDS_ODB=$(ECO_RESULTS)/6_final.odb RDS_SPEF=$(ECO_RESULTS)/6_final.spef RDS_SDC=flow/rds_scanner.sdc \
		SIGNOFF_MODE=func RDS_SUMMARY=$@ $(ECO_OPENROAD) flow/final_report.tcl
	printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* DECAP* TAPCELL*} %s\n' $(ECO_RESULTS)/6_final.odb \
		$(ECO_RESULTS)/6_final_logic.v > $(ECO_WORK)/write_final_netlist.tcl
	$(ECO_OPENROAD) $(ECO_WORK)/write_final_netlist.tcl
	cat $(ECO_REPORTS)/final_summary_shift.txt $@

# The routed layout's picture for the run records
$(ECO_REPORTS)/final.png: $(ECO_REPORTS)/final_summary.txt flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen RDS_ODB=$(ECO_RESULTS)/6_final.odb RDS_PICTURE=$@ $(ECO_OPENROAD) flow/final_picture.tcl

# INSTANCE BUDGET
# At most 2% of rev A's standard cells added or moved, and every new register on a clock leaf of rev A and on a
# scan chain. ECO_CHECK_ODB names the database to check, rev B's final one unless given.
ECO_CHECK_ODB ?= $(ECO_RESULTS)/6_final.odb
CHECK_ECO = $(ECO_OPENROAD) scripts/eco_budget.tcl

check-eco: $(ECO_CHECK_ODB)
	RDS_ECO_ODB=$(ECO_CHECK_ODB) RDS_ECO_START=$(ECO_START) $(CHECK_ECO)

# The check passes on the patched database and must fail on each of four copies that the case script spoils:
# too many moved cells, a new register on a clock net of its own, a new register off its chain, and a moved
# macro.
ECO_CASES = tests/cases/eco_budget
ECO_CASES_RUN = $(ECO_WORK)/eco_budget_cases
ECO_CASE_ODB ?= $(ECO_RESULTS)/5_1_eco.odb

check-eco-cases: $(ECO_CASE_ODB)
	@rm -rf $(ECO_CASES_RUN)
	@mkdir -p $(ECO_CASES_RUN)
	RDS_ECO_ODB=$(ECO_CASE_ODB) RDS_ECO_START=$(ECO_START) $(CHECK_ECO) > $(ECO_CASES_RUN)/good.log 2>&1
	grep '^eco_budget: PASS' $(ECO_CASES_RUN)/good.log
	for case in moved clock chain macro; do \
		RDS_CASE=$$case RDS_CASE_ODB=$(ECO_CASES_RUN)/$$case.odb RDS_ECO_ODB=$(ECO_CASE_ODB) RDS_ECO_START=$(ECO_START) \
			$(ECO_OPENROAD) $(ECO_CASES)/bad_database.tcl > $(ECO_CASES_RUN)/$$case.make.log 2>&1 \
			|| { tail -n 20 $(ECO_CASES_RUN)/$$case.make.log; exit 1; }; \
	done
	! RDS_ECO_ODB=$(ECO_CASES_RUN)/moved.odb RDS_ECO_START=$(ECO_START) $(CHECK_ECO) > $(ECO_CASES_RUN)/moved.log 2>&1
	grep 'FAIL eco_budget instance budget' $(ECO_CASES_RUN)/moved.log
	! RDS_ECO_ODB=$(ECO_CASES_RUN)/clock.odb RDS_ECO_START=$(ECO_START) $(CHECK_ECO) > $(ECO_CASES_RUN)/clock.log 2>&1
	grep 'FAIL eco_budget clock: .* which rev A lacks' $(ECO_CASES_RUN)/clock.log
	! RDS_ECO_ODB=$(ECO_CASES_RUN)/chain.odb RDS_ECO_START=$(ECO_START) $(CHECK_ECO) > $(ECO_CASES_RUN)/chain.log 2>&1
	grep 'FAIL eco_budget scan: new register .* is on no chain' $(ECO_CASES_RUN)/chain.log
	! RDS_ECO_ODB=$(ECO_CASES_RUN)/macro.odb RDS_ECO_START=$(ECO_START) $(CHECK_ECO) > $(ECO_CASES_RUN)/macro.log 2>&1
	grep 'FAIL eco_budget macro: .* changed its master, place or orientation' $(ECO_CASES_RUN)/macro.log

# FORMAL COMPARISON WITH REV B'S NETLIST
# Every register, SRAM, clock gate and output port input of rev B's final layout against rev B's own synthesis,
# exhaustively (scripts/eco_equiv.tcl), in NUM_CORES yosys runs side by side. The case check runs the same
# comparison on rev A's final layout, which lacks rev B's changes, and must fail there, at ring_dirty's input
# among others.
EQUIV_ODB ?= $(ECO_RESULTS)/6_final.odb
EQUIV_RUN = $(ECO_WORK)/equiv
CHECK_EQUIV = $(ECO_OPENROAD) scripts/eco_equiv.tcl

.PHONY: check-eco-equiv check-eco-equiv-cases

check-eco-equiv: $(EQUIV_ODB) $(ECO_NETLIST_DB)
	. $(ECO_VARS) && RDS_ECO_ODB=$(EQUIV_ODB) RDS_ECO_NETLIST_DB=$(ECO_NETLIST_DB) RDS_EQUIV_DIR=$(EQUIV_RUN)/final \
		NUM_CORES=$(NUM_CORES) $(CHECK_EQUIV) > $(EQUIV_RUN).final.log 2>&1; rc=$$?; grep '^eco_equiv: [0-9PF]' $(EQUIV_RUN).final.log; \
		grep '^eco_equiv: differs' $(EQUIV_RUN).final.log | head -n 20; exit $$rc

check-eco-equiv-cases: $(ECO_START) $(ECO_NETLIST_DB)
	. $(ECO_VARS) && RDS_ECO_ODB=$(ECO_START) RDS_ECO_NETLIST_DB=$(ECO_NETLIST_DB) RDS_EQUIV_DIR=$(EQUIV_RUN)/reva \
		RDS_EQUIV_EXPECT_FAIL=1 NUM_CORES=$(NUM_CORES) $(CHECK_EQUIV) > $(EQUIV_RUN).reva.log 2>&1
	grep '^eco_equiv: FAIL' $(EQUIV_RUN).reva.log
	grep -x 'eco_equiv: differs in:ring_dirty/D' $(EQUIV_RUN).reva.log

# SIGN-OFF OF REV B
ECO_SIGNOFF_CONFIG = signoff/rds_scanner_eco.toml

.PHONY: signoff-eco

signoff-eco: eco-final-checks
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD) --out build/signoff/rds_scanner_eco

# HAND-OFF VIEWS OF REV B
# The views rules of rev A, on rev B's final results, into rev B's own folder.
ECO_VIEWS = VIEWS=$(ECO_WORK)/views VIEWS_RUN=$(ECO_WORK)/views_run VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_VARS=$(ECO_VARS)

.PHONY: views-eco check-views-eco

views-eco: $(ECO_REPORTS)/final_summary.txt
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

check-views-eco: views-eco
	$(MAKE) --no-print-directory check-views $(ECO_VIEWS)


# PROJECT CHECKS OF REV B
# Rev A's own checks on rev B's final layout, under keys of their own in signoff/pending. The starting
# utilization is rev A's floorplan, which the ECO keeps.
ECO_FINAL_ODB = $(ECO_RESULTS)/6_final.odb
ECO_FINAL_NETLIST = $(ECO_RESULTS)/6_final_logic.v
ECO_FINAL_CHECKS = eco_skew:check-skew eco_clock_slew:check-slew eco_utilization:utilization \
	eco_slvt_share:slvt-share eco_scan_shift:scan-shift eco_four_state:four-state eco_idle_power:idle-power \
	eco_views:check-views-eco eco_budget:check-eco eco_equiv:check-eco-equiv eco_equiv_cases:check-eco-equiv-cases
ECO_CHECK_VARS = CHECK_ODB=$(ECO_FINAL_ODB) CHECK_SPEF=$(ECO_RESULTS)/6_final.spef NETLIST=$(ECO_FINAL_NETLIST) \
	CHECK_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb CHECK_SYNTH_ODB=$(ECO_RESULTS)/1_synth.odb \
	CLOCK_CHECK_ODB=$(ECO_FINAL_ODB) CLOCK_CHECK_SPEF=$(ECO_RESULTS)/6_final.spef

.PHONY: eco-final-checks

eco-final-checks: $(ECO_REPORTS)/final_summary.txt $(ECO_REPORTS)/final.png
	@mkdir -p $(ECO_REPORTS)/final_checks
	@failed=0; \
	for entry in $(ECO_FINAL_CHECKS); do \
		key=$${entry%%:*}; target=$${entry#*:}; \
		if $(MAKE) --no-print-directory $$target $(ECO_CHECK_VARS) > $(ECO_REPORTS)/final_checks/$$key.log 2>&1; then \
			echo "PASS  $$key"; \
		elif grep -q "^$$key " signoff/pending; then \
			echo "OPEN  $$key (listed in signoff/pending)"; \
		else \
			echo "FAIL  $$key, see $(ECO_REPORTS)/final_checks/$$key.log"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# REV A AGAINST REV B
# Slack at every endpoint of both final layouts, setup at SS and hold at FF in both modes, each in a session of
# its own, and the two compared at the endpoints whose paths rev B leaves as rev A laid them
# (scripts/revision_slack.tcl, scripts/compare_revisions.tcl). The sessions can run side by side (make -j4).
COMPARE = $(ECO_REPORTS)/compare
COMPARE_CASES = WC_func WC_shift BC_func BC_shift
COMPARE_ROUTED = $(ECO_REPORTS)/eco_route_nets.txt $(ECO_REPORTS)/eco_hold_nets.txt $(ECO_REPORTS)/eco_hold_route_nets.txt

.PHONY: compare-revisions
# Rev A's files are kept: make would delete them as intermediates of rev B's.
.SECONDARY: $(foreach case,$(COMPARE_CASES),$(COMPARE)/reva_$(case).txt)

$(COMPARE)/reva_%.txt: $(RESULTS)/6_final.odb scripts/revision_slack.tcl | $(FLOW_VARS)
	@mkdir -p $(COMPARE)
	. $(FLOW_VARS) && RDS_ODB=$(RESULTS)/6_final.odb RDS_SPEF=$(RESULTS)/6_final.spef RDS_CORNER=$(word 1,$(subst _, ,$*)) \
		RDS_MODE=$(word 2,$(subst _, ,$*)) RDS_OUT=$@ openroad -no_init -threads 1 -exit scripts/revision_slack.tcl \
		> $(COMPARE)/reva_$*.log 2>&1 || { tail -n 20 $(COMPARE)/reva_$*.log; exit 1; }

$(COMPARE)/revb_%.txt: $(ECO_RESULTS)/6_final.odb $(COMPARE)/reva_%.txt scripts/revision_slack.tcl
	. $(ECO_VARS) && RDS_ODB=$(ECO_RESULTS)/6_final.odb RDS_SPEF=$(ECO_RESULTS)/6_final.spef RDS_CORNER=$(word 1,$(subst _, ,$*)) \
		RDS_MODE=$(word 2,$(subst _, ,$*)) RDS_REFERENCE=$(COMPARE)/reva_$*.txt RDS_ROUTED_AGAIN="$(COMPARE_ROUTED)" \
		RDS_OUT=$@ openroad -no_init -threads 1 -exit scripts/revision_slack.tcl \
		> $(COMPARE)/revb_$*.log 2>&1 || { tail -n 20 $(COMPARE)/revb_$*.log; exit 1; }

compare-revisions: $(foreach case,$(COMPARE_CASES),$(COMPARE)/revb_$(case).txt)
	@rm -f $(COMPARE)/summary.txt
	@for case in $(COMPARE_CASES); do \
		tclsh scripts/compare_revisions.tcl $$case $(COMPARE)/reva_$$case.txt $(COMPARE)/revb_$$case.txt \
			>> $(COMPARE)/summary.txt || { cat $(COMPARE)/summary.txt; exit 1; }; \
	done
	cat $(COMPARE)/summary.txt
