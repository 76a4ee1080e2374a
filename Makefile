BANKS ?= 16
# The thread count of every stage. The router's result depends on it, and every recorded route ran at 12, so
# it is the default and it is written into the route stages' stamps. A command that names another NUM_CORES
# therefore routes again, whatever its target: a check on the final layout takes a thread count of its own.
NUM_CORES ?= 12
VARIANT ?= banks$(BANKS)
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
RTL ?= $(sort $(wildcard rtl/*.sv))

# FLOW
WORK := $(abspath build/flow/$(VARIANT))
RESULTS := $(WORK)/results/asap7/rds_scanner/$(VARIANT)
REPORTS := $(WORK)/reports
STAMPS := $(WORK)/stamps

# The platform sets its own list of cells that are not used, so the whole list is given on the command line.
# DFFHQx4 has no scan twin, which leaves DFFHQNx1 for the plain flops.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
	BANKS=$(BANKS) VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)"
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# From the clock tree on, the flow reads route.mk, which adds the corners and the later stages' hooks.
ORFS_ROUTE = $(subst flow/config.mk,flow/route.mk,$(ORFS))

SYNTH_INPUTS = $(RTL) flow/config.mk flow/rds_scanner.sdc flow/synth.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/rds_scanner.sdc flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/pdn.tcl flow/pdn_checks.tcl flow/port_names.tcl
PLACE_INPUTS = flow/config.mk flow/rds_scanner.sdc flow/constraints.tcl flow/scan_stitch.tcl flow/supplies.tcl
REPORT_INPUTS = flow/place_report.tcl flow/rds_scanner.sdc
CTS_INPUTS = flow/config.mk flow/route.mk flow/rds_scanner.sdc flow/clock_tree.tcl flow/clock_repair.tcl \
	flow/stage_figures.tcl
GRT_INPUTS = flow/config.mk flow/route.mk flow/rds_scanner.sdc flow/derates.tcl flow/grt_setup.tcl flow/route_check.tcl \
	flow/stage_figures.tcl
ROUTE_INPUTS = flow/config.mk flow/route.mk flow/route_figures.tcl
REPAIR_INPUTS = flow/config.mk flow/route.mk flow/rds_scanner.sdc flow/derates.tcl flow/via_resistance.tcl flow/extract.tcl \
	flow/routed_repair.tcl flow/repair_steps.tcl
FINAL_INPUTS = flow/config.mk flow/route.mk flow/rds_scanner.sdc flow/derates.tcl flow/via_resistance.tcl \
	flow/final_setup.tcl flow/final_report.tcl

# The flow's own make is called once a stage, and with -j1, so that its stages, and the steps that one of its
# targets runs (do-finish: fill, then the final report), run in order whatever the top make's -j.

# A stage runs again when the content of its inputs changes. Each stamp holds the inputs' hashes and settings,
# and is rewritten only when they differ, so make's dates follow content.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(3); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan place cts route final channels check-floorplan check-clocks clean-flow FORCE
.DELETE_ON_ERROR:

synth: $(WORK)/synth_stats.txt
floorplan: $(RESULTS)/2_floorplan.odb
place: $(REPORTS)/place_summary.txt
cts: $(REPORTS)/cts_summary.txt
route: $(REPORTS)/route_summary.txt
final: $(REPORTS)/final_summary.txt

# SYNTHESIS
$(STAMPS)/synth.sha: FORCE
	$(call stamp,$@,BANKS=$(BANKS) DONT_USE=$(DONT_USE),$(SYNTH_INPUTS))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize
	$(ORFS) do-yosys
	$(ORFS) do-1_synth

$(WORK)/synth_stats.txt: $(RESULTS)/1_synth.odb flow/synth_stats.tcl
	RDS_ODB=$< RDS_STATS=$@ $(OPENROAD) flow/synth_stats.tcl
	cat $@

# FLOORPLAN
$(STAMPS)/floorplan.sha: $(WORK)/synth_stats.txt FORCE
	$(call stamp,$@,,$(FLOORPLAN_INPUTS) $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# PLACEMENT
$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$@,,$(PLACE_INPUTS) $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

$(STAMPS)/report.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$@,,$(REPORT_INPUTS) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc)

$(REPORTS)/place_summary.txt: $(STAMPS)/report.sha
	@mkdir -p $(REPORTS)
	$(ORFS) vars >/dev/null
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && \
		QT_QPA_PLATFORM=offscreen RDS_ODB=$(RESULTS)/3_place.odb RDS_SDC=flow/rds_scanner.sdc RDS_REPORTS=$(REPORTS) \
		$(OPENROAD) flow/place_report.tcl
	cat $@

# CLOCK TREE
# The stage's own hook writes the summary, with the tree built and repaired at both corners.
$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$@,,$(CTS_INPUTS) $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	@mkdir -p $(REPORTS)
	RDS_SUMMARY=$(REPORTS)/cts_summary.txt $(ORFS_ROUTE) do-cts

$(REPORTS)/cts_summary.txt: $(RESULTS)/4_cts.odb
	cat $@

# GLOBAL ROUTE
# Detailed routing starts only from a global route without overflow and with setup nearly met, which the
# summary's checks decide.
$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,,$(GRT_INPUTS) $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	RDS_SUMMARY=$(REPORTS)/grt_summary.txt $(ORFS_ROUTE) do-grt

$(REPORTS)/grt_summary.txt: $(RESULTS)/5_1_grt.odb
	cat $@
	grep -q '^checks: all passed' $@

# DETAILED ROUTE
$(STAMPS)/route.sha: $(REPORTS)/grt_summary.txt FORCE
	$(call stamp,$@,NUM_CORES=$(NUM_CORES),$(ROUTE_INPUTS) $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc)

$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sha
	RDS_SUMMARY=$(REPORTS)/route_summary.txt $(ORFS_ROUTE) do-5_2_route
	RDS_SUMMARY=$(REPORTS)/route_summary.txt $(ORFS_ROUTE) do-5_3_fillcell
	RDS_SUMMARY=$(REPORTS)/route_summary.txt $(ORFS_ROUTE) do-5_route.sdc

$(REPORTS)/route_summary.txt: $(RESULTS)/5_route.odb
	cat $@

$(RESULTS)/5_%.spef: $(RESULTS)/5_%.odb flow/extract.tcl flow/via_resistance.tcl
	$(ORFS_ROUTE) vars >/dev/null
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && RDS_ODB=$< RDS_SPEF=$@ $(OPENROAD) flow/extract.tcl \
		> $(basename $@)_extract.log 2>&1 || { tail -n 30 $(basename $@)_extract.log; exit 1; }

# POST-ROUTE REPAIR
# The clock leaves are levelled, and slew, setup and hold repaired, once more on the extraction of the routed
# wires, vias with their resistance, and the nets that changed are routed again. The routed leaves differ from
# the global route's estimate by up to 120 ps (run route-b16-5), so only this extraction can level them. On route-b16-4 this extraction gave the
# worst hold at FF to 0.1 fs of sign-off's (-3.459 ps at the same scan input), so the margins only cover the
# rerouted nets' own change. Without a miss the routed database passes unchanged.
REPAIR_HOLD_MARGIN = 3
REPAIR_SETUP_MARGIN = 5
# REPAIR_STEP = none hands the detailed route on unchanged. The stage's routing, which in runs repair-b16-6
# and repair-b16-7 ended with 1,881 router markers, now destroys every signal wire before the router's pin
# access (flow/repair_steps.tcl), which repeated the first detailed route in run drt-session-1.
REPAIR_STEP ?= clock repair

$(STAMPS)/repair.sha: $(RESULTS)/5_3_fillcell.odb FORCE
	$(call stamp,$@,NUM_CORES=$(NUM_CORES) STEP=$(REPAIR_STEP) HOLD=$(REPAIR_HOLD_MARGIN) SETUP=$(REPAIR_SETUP_MARGIN),$(REPAIR_INPUTS) $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc)

$(RESULTS)/5_route.odb: $(STAMPS)/repair.sha $(RESULTS)/5_3_fillcell.spef
ifeq ($(REPAIR_STEP),none)
	cp $(RESULTS)/5_3_fillcell.odb $@
	echo 'repair: none, the detailed route is handed on unchanged' > $(REPORTS)/repair.log
else
	$(ORFS_ROUTE) vars >/dev/null
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && RDS_REPAIR_STEP="$(REPAIR_STEP)" \
		RDS_REPAIR_INPUT=$(RESULTS)/5_3_fillcell.odb RDS_REPAIR_SPEF=$(RESULTS)/5_3_fillcell.spef \
		RDS_REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) RDS_REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) \
		RDS_REPAIR_OUTPUT=$@ $(OPENROAD) flow/routed_repair.tcl > $(REPORTS)/repair.log 2>&1 || \
		{ tail -n 30 $(REPORTS)/repair.log; exit 1; }
endif
	grep '^repair' $(REPORTS)/repair.log

# FILL, FINAL REPORT AND GDS
# Swaps on the routed layout (flow/hold_swap.tcl): hold buffers to delay cells of the same outline where an
# endpoint misses hold by less than HOLD_SWAP_MARGIN ps at any corner, small clock leaves and slow drivers to
# their LVT flavour; no wire changes. The final report's PRE hook (flow/final_setup.tcl) applies the list.
HOLD_SWAP_MARGIN ?= 3
SWAP_INPUTS = flow/hold_swap.tcl flow/derates.tcl flow/rds_scanner.sdc

$(STAMPS)/swaps.sha: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$@,HOLD_SWAP_MARGIN=$(HOLD_SWAP_MARGIN),$(SWAP_INPUTS) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc)

$(RESULTS)/5_route_swaps.txt: $(STAMPS)/swaps.sha $(RESULTS)/5_route.spef
	$(ORFS_ROUTE) vars >/dev/null
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && RDS_HOLD_ODB=$(RESULTS)/5_route.odb \
		RDS_HOLD_SDC=$(RESULTS)/5_route.sdc RDS_HOLD_SPEF=$(RESULTS)/5_route.spef RDS_SWAP_CLOCK=1 \
		RDS_HOLD_SWAP_MARGIN=$(HOLD_SWAP_MARGIN) RDS_HOLD_SWAPS=$@ $(OPENROAD) flow/hold_swap.tcl \
		> $(REPORTS)/hold_swap.log 2>&1 || { tail -n 30 $(REPORTS)/hold_swap.log; exit 1; }
	grep '^hold swap' $(REPORTS)/hold_swap.log

$(STAMPS)/final.sha: $(RESULTS)/5_route.odb $(RESULTS)/5_route_swaps.txt FORCE
	$(call stamp,$@,,$(FINAL_INPUTS) $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/5_route_swaps.txt)

$(RESULTS)/6_final.gds: $(STAMPS)/final.sha
	RDS_HOLD_SWAPS=$(RESULTS)/5_route_swaps.txt $(ORFS_ROUTE) do-finish
	RDS_HOLD_SWAPS=$(RESULTS)/5_route_swaps.txt $(ORFS_ROUTE) do-gds

# The final figures in sign-off's two modes, each in a session of its own.
$(REPORTS)/final_summary.txt: $(RESULTS)/6_final.gds
	$(ORFS_ROUTE) vars >/dev/null
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && \
		RDS_ODB=$(RESULTS)/6_final.odb RDS_SPEF=$(RESULTS)/6_final.spef RDS_SDC=flow/rds_scanner.sdc \
		SIGNOFF_MODE=shift RDS_SUMMARY=$(REPORTS)/final_summary_shift.txt $(OPENROAD) flow/final_report.tcl
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && \
		RDS_ODB=$(RESULTS)/6_final.odb RDS_SPEF=$(RESULTS)/6_final.spef RDS_SDC=flow/rds_scanner.sdc \
		SIGNOFF_MODE=func RDS_SUMMARY=$@ $(OPENROAD) flow/final_report.tcl
	cat $(REPORTS)/final_summary_shift.txt $@

# The routed layout's picture for the run records.
$(REPORTS)/final.png: $(REPORTS)/final_summary.txt flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen RDS_ODB=$(RESULTS)/6_final.odb RDS_PICTURE=$@ $(OPENROAD) flow/final_picture.tcl

# CHECKS
check-floorplan: $(RESULTS)/3_place.odb
	RDS_ODB=$(RESULTS)/3_place.odb RDS_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl

# The clock checks of the routed design: skew of core_clk and the slew on every clock-tree pin, each corner
# in a session of its own.
# CLOCK_CHECK_ODB and CLOCK_CHECK_SPEF name another final layout, such as rev B's.
CLOCK_CHECK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_CHECK_SPEF ?= $(RESULTS)/6_final.spef

.PHONY: check-skew check-slew
check-clocks: check-skew check-slew

check-skew: $(REPORTS)/final_summary.txt
	$(ORFS_ROUTE) vars >/dev/null
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && \
		RDS_ODB=$(CLOCK_CHECK_ODB) RDS_SPEF=$(CLOCK_CHECK_SPEF) RDS_SDC=flow/rds_scanner.sdc \
		openroad -no_init -threads $(NUM_CORES) -exit scripts/clock_skew.tcl

check-slew: $(REPORTS)/final_summary.txt
	$(ORFS_ROUTE) vars >/dev/null
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && \
		RDS_ODB=$(CLOCK_CHECK_ODB) RDS_SPEF=$(CLOCK_CHECK_SPEF) RDS_SDC=flow/rds_scanner.sdc \
		openroad -no_init -threads $(NUM_CORES) -exit scripts/clock_slew.tcl

# Skew at each corner as each stage predicts it, for the run records: placement estimate after the tree, the
# global route's estimate after its levelling, and the extraction of the detailed route, of the post-route
# repair and of the final layout. A stage whose three corners give no result line stops the target.
SKEW_STAGES = 4_cts.odb: 5_1_grt.odb:global_route 5_3_fillcell.odb:5_3_fillcell.spef 6_final.odb:6_final.spef

# Its own thread count, since NUM_CORES=N on its command line would route again (see NUM_CORES).
SKEW_THREADS ?= 4
.PHONY: skew-stages
skew-stages: $(REPORTS)/final_summary.txt
	$(ORFS_ROUTE) vars >/dev/null
	@for stage in $(SKEW_STAGES); do \
		odb=$${stage%%:*}; parasitics=$${stage#*:}; spef=""; mode=""; \
		case $$parasitics in global_route) mode=global_route ;; ?*) spef=$(RESULTS)/$$parasitics ;; esac; \
		echo "=== $$odb $${parasitics:-placement}"; \
		. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && RDS_ODB=$(RESULTS)/$$odb RDS_SPEF=$$spef \
			RDS_PARASITICS=$$mode RDS_SDC=flow/rds_scanner.sdc openroad -no_init -threads $(SKEW_THREADS) -exit \
			scripts/clock_skew.tcl > $(REPORTS)/skew_$${odb%.odb}.txt 2>&1; \
		grep -E '^clock_skew (WC|TC|BC)|registers on port paths' $(REPORTS)/skew_$${odb%.odb}.txt; \
		test $$(grep -cE '^clock_skew (WC|TC|BC) (PASS|FAIL)' $(REPORTS)/skew_$${odb%.odb}.txt) -eq 3 || exit 1; \
	done

# Congestion and pin-access figures of the lane and epoch channels, from the placed design.
channels: $(RESULTS)/3_place.odb
	$(ORFS) vars >/dev/null
	. $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh && \
		QT_QPA_PLATFORM=offscreen RDS_ODB=$(RESULTS)/3_place.odb RDS_REPORTS=$(REPORTS)/channels \
		$(OPENROAD) flow/channel_report.tcl

clean-flow:
	rm -rf $(WORK)

# SIGN-OFF AND CI
SIGNOFF_CONFIG = signoff/rds_scanner.toml
PLACED = $(RESULTS)/3_place.odb

.PHONY: bench early ci model

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/bench

early: $(REPORTS)/place_summary.txt
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED) --out build/signoff/early

# The checks run in this order and each must pass; the last line counts them for the CI log.
ci:
	@passed=0; failed=0; \
	for step in bench place early check-floorplan check-views-cases; do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
		if [ $$failed -ne 0 ]; then break; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

model:
	command -v rumur >/dev/null || apt-get install -y rumur
	bash model/murphi/run.sh

# PROJECT CHECKS
# Each takes the placed database unless CHECK_ODB names another (the final one, say), and NETLIST adds a
# netlist to the four-state run or replaces the written one in the scan shift.
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_FLOORPLAN_ODB ?= $(dir $(CHECK_ODB))2_1_floorplan.odb
CHECK_SYNTH_ODB ?= $(dir $(CHECK_ODB))1_synth.odb
CHECK_OPENROAD = openroad -no_init -threads 3 -exit

.PHONY: four-state scan-shift slvt-share utilization bumps idle-power

four-state:
	FLOW_HOME=$(FLOW_HOME) NETLIST="$(NETLIST)" scripts/four_state.sh

scan-shift:
	FLOW_HOME=$(FLOW_HOME) ODB=$(CHECK_ODB) NETLIST="$(NETLIST)" scripts/scan_shift.sh

slvt-share:
	RDS_ODB=$(CHECK_ODB) $(CHECK_OPENROAD) scripts/slvt_share.tcl

utilization:
	RDS_ODB=$(CHECK_ODB) RDS_FLOORPLAN_ODB=$(CHECK_FLOORPLAN_ODB) RDS_SYNTH_ODB=$(CHECK_SYNTH_ODB) \
		$(CHECK_OPENROAD) scripts/utilization.tcl

# Idle standard-cell power against full load, from the workload's two windows on the netlist. CHECK_SPEF is
# the parasitics beside CHECK_ODB unless given, and CHECK_SPEF=none runs a placed database without them.
CHECK_SPEF ?=

idle-power:
	FLOW_HOME=$(FLOW_HOME) ODB=$(CHECK_ODB) SPEF="$(CHECK_SPEF)" NETLIST="$(NETLIST)" scripts/idle_power.sh

# The IR-drop feed points of the bump sites, written from the placed database's M9 straps.
bumps: $(RESULTS)/3_place.odb
	RDS_ODB=$< RDS_SOURCES=signoff/rds_scanner.bumps.toml $(OPENROAD) scripts/bump_sources.tcl

# SIGN-OFF RUN
# One command rebuilds every result from the committed files: the flow to GDS, the project's own checks on the
# final layout and a whole sign-off run in both modes. A project check that fails counts as open when
# signoff/pending lists its key, as the sign-off run counts its own rows; any other failure fails the target.
# RECORD=--record renews runs/signoff.csv.
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final_logic.v
FINAL_CHECKS = skew:check-skew clock_slew:check-slew utilization:utilization slvt_share:slvt-share \
	scan_shift:scan-shift four_state:four-state idle_power:idle-power views:check-views
RECORD ?=

.PHONY: signoff final-checks

# The final netlist for simulation, without fill, decap and tap cells, which have no function.
$(FINAL_NETLIST): $(REPORTS)/final_summary.txt
	printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* DECAP* TAPCELL*} %s\n' $(FINAL_ODB) $@ \
		> $(WORK)/write_final_netlist.tcl
	$(CHECK_OPENROAD) $(WORK)/write_final_netlist.tcl

final-checks: $(REPORTS)/final_summary.txt $(REPORTS)/final.png $(FINAL_NETLIST)
	@mkdir -p $(REPORTS)/final_checks
	@failed=0; \
	for entry in $(FINAL_CHECKS); do \
		key=$${entry%%:*}; target=$${entry#*:}; \
		if $(MAKE) --no-print-directory $$target CHECK_ODB=$(FINAL_ODB) CHECK_SPEF=$(RESULTS)/6_final.spef \
			NETLIST=$(FINAL_NETLIST) > $(REPORTS)/final_checks/$$key.log 2>&1; then \
			echo "PASS  $$key"; \
		elif grep -q "^$$key " signoff/pending; then \
			echo "OPEN  $$key (listed in signoff/pending)"; \
		else \
			echo "FAIL  $$key, see $(REPORTS)/final_checks/$$key.log"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# The sign-off run's jobs each load the whole layout, so their count is kept below NUM_CORES to bound memory.
SIGNOFF_JOBS ?= 6

# Rev B's ECO starts from rev A's routed database. The two revisions run one after the other, rev A's chain to
# its sign-off run and then rev B's, so that no detailed route shares the machine's 48 GB with a sign-off run
# or with another route, whatever the top make's -j.
.PHONY: signoff-reva
signoff:
	$(MAKE) --no-print-directory signoff-reva
	$(MAKE) --no-print-directory signoff-eco

signoff-reva: final-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(RECORD) --out build/signoff/rds_scanner

# HAND-OFF VIEWS
# The views of the final layout for chip integration. VIEWS_RESULTS can name the results of a kept run, whose
# views are then written without the flow, and VIEWS_VARS the flow variables of another build.
VIEWS = $(WORK)/views
VIEWS_RUN = $(WORK)/views_run
VIEWS_RESULTS ?= $(RESULTS)
FLOW_VARS = $(WORK)/objects/asap7/rds_scanner/$(VARIANT)/vars.sh
VIEWS_VARS ?= $(FLOW_VARS)
VIEWS_OPENROAD = openroad -no_init -threads 2 -exit
VIEWS_FINAL = $(VIEWS_RESULTS)/6_final.gds
VIEWS_ODB = $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF = $(VIEWS_RESULTS)/6_final.spef
VIEW_FILES = $(addprefix $(VIEWS)/rds_scanner,.lef .v _pins.csv .sdc _shift.sdc .spef .gds _SS.lib _TT.lib _FF.lib)

# Cell libraries of each corner, by their name in the flow variables
CORNER_LIBS_SS = WC_NLDM_LIB_FILES
CORNER_LIBS_TT = TC_NLDM_LIB_FILES
CORNER_LIBS_FF = BC_NLDM_LIB_FILES

.PHONY: views check-views check-views-cases

views: $(VIEW_FILES)

$(FLOW_VARS): flow/config.mk flow/route.mk
	$(ORFS_ROUTE) vars >/dev/null

# The netlist leaves out the fill, decap and tap cells, which have no function, and the supply ports, which the
# abstract gives as the M9 straps.
$(VIEWS)/rds_scanner.lef $(VIEWS)/rds_scanner.v $(VIEWS)/rds_scanner_pins.csv &: $(VIEWS_FINAL) flow/views_layout.tcl
	@mkdir -p $(VIEWS) $(VIEWS_RUN)
	RDS_ODB=$(VIEWS_ODB) RDS_VIEWS=$(VIEWS) $(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_RUN)/layout.log 2>&1 \
		|| { tail -n 20 $(VIEWS_RUN)/layout.log; exit 1; }

# The constraints as handed over, one file a mode (func, shift), written out with their reference pins resolved.
$(VIEWS)/rds_scanner.sdc: $(VIEWS_FINAL) flow/rds_scanner.sdc flow/views_timing.tcl | $(VIEWS_VARS)
	@mkdir -p $(VIEWS) $(VIEWS_RUN)
	. $(VIEWS_VARS) && RDS_LIBS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" SIGNOFF_MODE=func \
		RDS_ODB=$(VIEWS_ODB) RDS_SPEF=$(VIEWS_SPEF) RDS_SDC=flow/rds_scanner.sdc RDS_HANDOFF_SDC=$@ \
		$(VIEWS_OPENROAD) flow/views_timing.tcl > $(VIEWS_RUN)/sdc.log 2>&1 || { tail -n 20 $(VIEWS_RUN)/sdc.log; exit 1; }

$(VIEWS)/rds_scanner_shift.sdc: $(VIEWS_FINAL) flow/rds_scanner.sdc flow/views_timing.tcl | $(VIEWS_VARS)
	@mkdir -p $(VIEWS) $(VIEWS_RUN)
	. $(VIEWS_VARS) && RDS_LIBS="$$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS" SIGNOFF_MODE=shift \
		RDS_ODB=$(VIEWS_ODB) RDS_SPEF=$(VIEWS_SPEF) RDS_SDC=flow/rds_scanner.sdc RDS_HANDOFF_SDC=$@ \
		$(VIEWS_OPENROAD) flow/views_timing.tcl > $(VIEWS_RUN)/sdc_shift.log 2>&1 || \
		{ tail -n 20 $(VIEWS_RUN)/sdc_shift.log; exit 1; }

# write_timing_model counts the input ports' driving cell into every arc, so the models are written from a copy of
# the SDC without set_driving_cell.
$(VIEWS_RUN)/model.sdc: flow/rds_scanner.sdc
	@mkdir -p $(VIEWS_RUN)
	sed '/^set_driving_cell /d' $< > $@
	! grep -q set_driving_cell $@

# One session a corner, with only that corner's Liberty loaded
$(VIEWS)/rds_scanner_%.lib: $(VIEWS_FINAL) $(VIEWS_RUN)/model.sdc flow/views_timing.tcl | $(VIEWS_VARS)
	@mkdir -p $(VIEWS)
	. $(VIEWS_VARS) && RDS_LIBS="$${$(CORNER_LIBS_$*)} $$ADDITIONAL_LIBS" RDS_CORNER=$* SIGNOFF_MODE=func \
		RDS_ODB=$(VIEWS_ODB) RDS_SPEF=$(VIEWS_SPEF) RDS_SDC=$(VIEWS_RUN)/model.sdc RDS_MODEL=$@ \
		$(VIEWS_OPENROAD) flow/views_timing.tcl > $(VIEWS_RUN)/model_$*.log 2>&1 \
		|| { tail -n 20 $(VIEWS_RUN)/model_$*.log; exit 1; }

# The flow extracts one SPEF with the kit's single rule set, and it serves every corner.
$(VIEWS)/rds_scanner.spef: $(VIEWS_FINAL)
	@mkdir -p $(VIEWS)
	cp $(VIEWS_SPEF) $@

$(VIEWS)/rds_scanner.gds: $(VIEWS_FINAL)
	@mkdir -p $(VIEWS)
	cp $< $@

check-views: views
	RDS_ODB=$(VIEWS_ODB) RDS_VIEWS=$(VIEWS) $(VIEWS_OPENROAD) scripts/check_views.tcl

# The check on inputs of its own, with no flow result, so that CI can run it. The case passes as written, and
# fails once its LEF loses a pin, once its LEF obstructs an implant layer and once its FF model is a copy of the
# SS one.
VIEWS_CASES = tests/cases/views
VIEWS_CASES_RUN = $(WORK)/views_cases
CHECK_VIEWS_CASE = RDS_DEF=$(VIEWS_CASES)/die.def RDS_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(VIEWS_OPENROAD) scripts/check_views.tcl

check-views-cases:
	@rm -rf $(VIEWS_CASES_RUN)
	@mkdir -p $(VIEWS_CASES_RUN)
	cp -r $(VIEWS_CASES) $(VIEWS_CASES_RUN)/pin_missing
	sed -i '/^  PIN refresh_ready$$/,/^  END refresh_ready$$/d' $(VIEWS_CASES_RUN)/pin_missing/rds_scanner.lef
	cp -r $(VIEWS_CASES) $(VIEWS_CASES_RUN)/implant_obstructed
	sed -i 's/^  OBS$$/  OBS\n    LAYER SLVTN ;\n     RECT  0 0 20 30 ;/' $(VIEWS_CASES_RUN)/implant_obstructed/rds_scanner.lef
	cp -r $(VIEWS_CASES) $(VIEWS_CASES_RUN)/fast_is_slow
	cp $(VIEWS_CASES)/rds_scanner_SS.lib $(VIEWS_CASES_RUN)/fast_is_slow/rds_scanner_FF.lib
	RDS_VIEWS=$(VIEWS_CASES) $(CHECK_VIEWS_CASE)
	! RDS_VIEWS=$(VIEWS_CASES_RUN)/pin_missing $(CHECK_VIEWS_CASE) > $(VIEWS_CASES_RUN)/pin_missing.log 2>&1
	grep 'FAIL views pins: LEF lacks refresh_ready (input)' $(VIEWS_CASES_RUN)/pin_missing.log
	! RDS_VIEWS=$(VIEWS_CASES_RUN)/implant_obstructed $(CHECK_VIEWS_CASE) > $(VIEWS_CASES_RUN)/implant_obstructed.log 2>&1
	grep 'FAIL views obstructions: the LEF obstructs SLVTN, a layer of type IMPLANT' $(VIEWS_CASES_RUN)/implant_obstructed.log
	! RDS_VIEWS=$(VIEWS_CASES_RUN)/fast_is_slow $(CHECK_VIEWS_CASE) > $(VIEWS_CASES_RUN)/fast_is_slow.log 2>&1
	grep 'FAIL views corners: FF model' $(VIEWS_CASES_RUN)/fast_is_slow.log
	grep 'FAIL views clock_to_output' $(VIEWS_CASES_RUN)/fast_is_slow.log

# REV B
# The retry ECO: its patched sources, and the ECO on rev A's routed database with its checks and sign-off.
include eco/revb.mk
include eco/flow.mk

# INTEGRATION FIGURES
# Clock latencies, port budgets and scan chains of each revision's final layout at every corner, each corner in
# a session of its own, written as the generated tables that the integration notes include. CHECK_ODB names
# another final layout, and CHECK_SPEF its parasitics where they do not lie beside it.
INTEGRATION_FIGURES = RDS_SDC=flow/rds_scanner.sdc NUM_CORES=2 openroad -no_init -threads 1 -exit \
	scripts/integration_figures.tcl
INTEGRATION_RST_A ?= doc/integration_figures_reva.rst
INTEGRATION_RST_B ?= doc/integration_figures_revb.rst

.PHONY: integration-figures integration-figures-eco check-integration-cases

integration-figures: CHECK_ODB = $(RESULTS)/6_final.odb
integration-figures: CHECK_SPEF = $(basename $(CHECK_ODB)).spef
integration-figures: $(REPORTS)/final_summary.txt
	$(ORFS_ROUTE) vars >/dev/null
	. $(FLOW_VARS) && RDS_ODB=$(CHECK_ODB) RDS_SPEF=$(CHECK_SPEF) RDS_REVISION="rev A" \
		RDS_FIGURES=$(REPORTS)/integration_figures.txt RDS_FIGURES_RST=$(INTEGRATION_RST_A) $(INTEGRATION_FIGURES)

integration-figures-eco: $(ECO_REPORTS)/final_summary.txt
	$(ECO_ORFS_ROUTE) vars >/dev/null
	. $(ECO_VARS) && RDS_ODB=$(ECO_FINAL_ODB) RDS_SPEF=$(ECO_RESULTS)/6_final.spef RDS_REVISION="rev B" \
		RDS_FIGURES=$(ECO_REPORTS)/integration_figures.txt RDS_FIGURES_RST=$(INTEGRATION_RST_B) $(INTEGRATION_FIGURES)

# The figures must pass on the final layout at one corner, and fail on a SPEF that does not exist, on a database
# cut short, so that its session stops, and on a copy whose ring_clk registers have their clock pins disconnected.
INTEGRATION_CASES = tests/cases/integration
INTEGRATION_CASES_RUN = $(WORK)/integration_cases
INTEGRATION_CASE_ODB ?= $(RESULTS)/6_final.odb
INTEGRATION_CASE_SPEF ?= $(basename $(INTEGRATION_CASE_ODB)).spef

check-integration-cases: | $(FLOW_VARS)
	@rm -rf $(INTEGRATION_CASES_RUN)
	@mkdir -p $(INTEGRATION_CASES_RUN)
	. $(FLOW_VARS) && RDS_CORNERS=TC RDS_ODB=$(INTEGRATION_CASE_ODB) RDS_SPEF=$(INTEGRATION_CASE_SPEF) \
		$(INTEGRATION_FIGURES) > $(INTEGRATION_CASES_RUN)/good.log 2>&1 || { tail -n 20 $(INTEGRATION_CASES_RUN)/good.log; exit 1; }
	grep '^integration: PASS' $(INTEGRATION_CASES_RUN)/good.log
	. $(FLOW_VARS) && ! RDS_ODB=$(INTEGRATION_CASE_ODB) RDS_SPEF=$(INTEGRATION_CASES_RUN)/missing.spef \
		$(INTEGRATION_FIGURES) > $(INTEGRATION_CASES_RUN)/missing_spef.log 2>&1
	grep 'FAIL integration inputs: SPEF .*/missing.spef does not exist' $(INTEGRATION_CASES_RUN)/missing_spef.log
	head -c 20000000 $(INTEGRATION_CASE_ODB) > $(INTEGRATION_CASES_RUN)/truncated.odb
	. $(FLOW_VARS) && ! RDS_CORNERS=TC RDS_ODB=$(INTEGRATION_CASES_RUN)/truncated.odb RDS_SPEF=$(INTEGRATION_CASE_SPEF) \
		$(INTEGRATION_FIGURES) > $(INTEGRATION_CASES_RUN)/truncated.log 2>&1
	grep 'FAIL integration TT: the session failed' $(INTEGRATION_CASES_RUN)/truncated.log
	RDS_CASE_INPUT=$(INTEGRATION_CASE_ODB) RDS_CASE_OUTPUT=$(INTEGRATION_CASES_RUN)/unclocked.odb \
		openroad -no_init -threads 1 -exit $(INTEGRATION_CASES)/unclocked.tcl > $(INTEGRATION_CASES_RUN)/unclocked_case.log 2>&1 \
		|| { tail -n 20 $(INTEGRATION_CASES_RUN)/unclocked_case.log; exit 1; }
	. $(FLOW_VARS) && ! RDS_CORNERS=TC RDS_ODB=$(INTEGRATION_CASES_RUN)/unclocked.odb RDS_SPEF=$(INTEGRATION_CASE_SPEF) \
		$(INTEGRATION_FIGURES) > $(INTEGRATION_CASES_RUN)/unclocked.log 2>&1
	grep 'FAIL integration TT ring_clk: no register clock pin reached by the clock' $(INTEGRATION_CASES_RUN)/unclocked.log
	grep 'FAIL integration TT registers: [0-9]* register clock pins reached by no clock' $(INTEGRATION_CASES_RUN)/unclocked.log
