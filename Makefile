SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

# Cores for every tool run by this file. Placement and routing repeat exactly only at one count,
# and every recorded run used eight.
THREADS ?= 8
export THREADS

export FLOW := $(CURDIR)/flow
export CONSTRAINTS := $(CURDIR)/constraints
export STDCELL_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CLOCK_NS := 7.142
# ABC can hang under a long TMPDIR.
export TMPDIR := /tmp

LEVELS := baq_lane baq_top
OPENROAD := openroad -no_init -no_splash -exit
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_baq_lane := $(call json_files,baq_lane)
RTL_baq_top := $(call json_files,baq_top)

.PHONY: all lane top synth place cts route gds views cells abstract ci quick status-bench early check-floorplan check-floorplan-top check-floorplan-bad scan-shift scan-shift-bad xcheck xcheck-bad flat flat-bad antenna-strict antenna-strict-bad ir-endfed coder-width-4 clock-report clock-report-bad clock-picture handoff handoff-bad handoff-sdc handoff-sdc-bad signoff clean FORCE
all: place

# STAGE KEYS
# A stage's key holds the digests of its input files and the text of its sections of the
# level's setup.tcl. It is rewritten only when that content changes, so make restarts the flow
# from the first stage whose inputs changed, whatever the files' dates.
section = awk '/^\# [A-Z ]+$$/ {on = index(" $(2) ", " " $$2 " ")} on' flow/$(1)/setup.tcl
define update_key
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(1); $(call section,$*,LEVEL $(2)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

COMMON := flow/common/util.tcl
LANE_VIEWS := build/baq_lane/baq_lane.lef $(foreach corner,slow fast typ,build/baq_lane/baq_lane_$(corner).lib)
VIEWS_baq_top := $(LANE_VIEWS)
$(foreach stage,floorplan place repair detail cts,build/baq_top/$(stage).key): $(LANE_VIEWS)

# Each stage runs in its own session, with its log, its time and peak memory, and the database
# it leaves behind. The SDC must match: a name that matched nothing leaves a warning in the
# log, which stops the flow.
run = DESIGN=$* BUILD=build/$* BLOCK_VIEWS=build/baq_lane /usr/bin/time -f '%e s, %M kB' -o build/$*/logs/$(1).time
define stage
	$(call run,$(1)) $(OPENROAD) flow/common/$(2).tcl 2>&1 | tee build/$*/logs/$(1).log
	! grep -E 'WARNING (STA|ORD)-[0-9]+.*(not found|no valid objects)' build/$*/logs/$(1).log
endef

# SYNTHESIS
build/%/synth.key: FORCE
	$(call update_key,$(RTL_$*) designs/$*.json flow/common/synth.tcl,SYNTHESIS)

build/%/1_synth.v: build/%/synth.key
	RTL="$(RTL_$*)" $(call run,1_synth) yosys -c flow/common/synth.tcl -l build/$*/logs/1_synth.log > /dev/null
	python3 flow/common/count_cells.py build/$*/synth_stat.json | tee build/$*/reports/cells.txt

# FLOORPLAN
build/%/floorplan.key: build/%/1_synth.v FORCE
	$(call update_key,$< $(COMMON) flow/common/floorplan.tcl flow/common/tracks.tcl flow/$*/floorplan.tcl constraints/$*.func.sdc $(VIEWS_$*),FLOORPLAN)

build/%/2_floorplan.odb: build/%/floorplan.key
	$(call stage,2_floorplan,floorplan)

# GLOBAL PLACEMENT AND SCAN CHAINS
build/%/place.key: build/%/2_floorplan.odb FORCE
	$(call update_key,$< $(COMMON) flow/common/place.tcl flow/common/scan.tcl constraints/$*.func.sdc $(VIEWS_$*),PLACEMENT)

build/%/3_1_place.odb: build/%/place.key
	$(call stage,3_1_place,place)

# REPAIR
build/%/repair.key: build/%/3_1_place.odb FORCE
	$(call update_key,$< $(COMMON) flow/common/repair.tcl flow/$*/eco.tcl constraints/$*.func.sdc $(VIEWS_$*),REPAIR)

build/%/3_2_repair.odb: build/%/repair.key
	$(call stage,3_2_repair,repair)

# DETAILED PLACEMENT
build/%/detail.key: build/%/3_2_repair.odb FORCE
	$(call update_key,$< $(COMMON) flow/common/detail.tcl constraints/$*.func.sdc $(VIEWS_$*),PLACEMENT)

build/%/3_3_detail.odb: build/%/detail.key
	$(call stage,3_3_detail,detail)

# CLOCK TREES
build/%/cts.key: build/%/3_3_detail.odb FORCE
	$(call update_key,$< $(COMMON) flow/common/cts.tcl flow/$*/clock.tcl constraints/$*.func.sdc $(VIEWS_$*),CLOCK REPAIR)

build/%/4_cts.odb: build/%/cts.key
	$(call stage,4_cts,cts)

# GLOBAL ROUTE
# A block's diodes, pin access and global routes, judged for overflow and slack before detailed
# routing starts.
ROUTED := flow/common/routed.tcl
build/%/grt.key: build/%/4_cts.odb FORCE
	$(call update_key,$< $(COMMON) $(ROUTED) flow/common/global_route.tcl constraints/$*.func.sdc $(VIEWS_$*),PLACEMENT)

# Detailed routing starts only from global routes without overflow. An overflowed database is
# kept under another name for a look at the congested places.
build/%/5_1_grt.odb: build/%/grt.key
	rm -f build/$*/reports/5_1_grt.congestion.rpt
	$(call stage,5_1_grt,global_route)
	if test -s build/$*/reports/5_1_grt.congestion.rpt; then \
		mv $@ build/$*/5_1_grt.overflow.odb; echo "$@: global route overflow"; exit 1; fi

# REPAIR ON THE GLOBAL ROUTES
build/%/route_repair.key: build/%/5_1_grt.odb FORCE
	$(call update_key,$< $(COMMON) $(ROUTED) flow/common/route_repair.tcl constraints/$*.func.sdc $(VIEWS_$*),PLACEMENT REPAIR)

build/%/5_2_repair.odb: build/%/route_repair.key
	$(call stage,5_2_repair,route_repair)

# ANTENNAS
build/%/antenna.key: build/%/5_2_repair.odb FORCE
	$(call update_key,$< $(COMMON) $(ROUTED) flow/common/antenna.tcl constraints/$*.func.sdc $(VIEWS_$*),PLACEMENT)

build/%/5_3_antenna.odb: build/%/antenna.key
	$(call stage,5_3_antenna,antenna)

# DETAILED ROUTE
build/%/droute.key: build/%/5_3_antenna.odb FORCE
	$(call update_key,$< $(COMMON) $(ROUTED) flow/common/detail_route.tcl constraints/$*.func.sdc $(VIEWS_$*),PLACEMENT)

build/%/5_4_route.odb: build/%/droute.key
	$(call stage,5_4_route,detail_route)

# ECO
# Sizing and hold repair on extracted wires, only where misses are left.
build/%/eco.key: build/%/5_4_route.odb FORCE
	$(call update_key,$< $(COMMON) $(ROUTED) flow/common/route_eco.tcl flow/common/extract.tcl constraints/$*.func.sdc $(VIEWS_$*),PLACEMENT REPAIR)

build/%/5_5_eco.odb: build/%/eco.key
	$(call stage,5_5_eco,route_eco)

# FILL, FINAL DATABASE, DEF, NETLIST AND PARASITICS
build/%/final.key: build/%/5_5_eco.odb FORCE
	$(call update_key,$< $(COMMON) $(ROUTED) flow/common/final.tcl constraints/$*.func.sdc $(VIEWS_$*),)

build/%/6_final.odb: build/%/final.key
	$(call stage,6_final,final)

# GDS
# Streamed by KLayout from the DEF, with the kit's layer map and the cells' own GDS.
GDS_BLOCKS_baq_top := baq_lane
build/baq_top/6_final.gds: build/baq_lane/6_final.gds
build/%/6_final.gds: build/%/6_final.odb flow/common/gds.py
	BLOCK_VIEWS=build/baq_lane /usr/bin/time -f '%e s, %M kB' -o build/$*/logs/6_gds.time \
		python3 flow/common/gds.py $* build/$* $(GDS_BLOCKS_$*) 2>&1 | tee build/$*/logs/6_gds.log

# TIMING VIEWS
# From each level's routed database and extracted wires: LEF once, and Liberty in one session for
# each corner. The lane's views serve the top, and the top's the chip.
build/%/abstract.key: build/%/6_final.odb FORCE
	$(call update_key,$< $(foreach corner,slow fast typ,build/$*/$*_$(corner).spef) $(COMMON) flow/common/abstract.tcl constraints/$*.func.sdc $(VIEWS_$*),)

define level_abstract
build/$(1)/$(1)_%.lib: build/$(1)/abstract.key
	DESIGN=$(1) BUILD=build/$(1) BLOCK_VIEWS=build/baq_lane CORNER=$$* /usr/bin/time -f '%e s, %M kB' \
		-o build/$(1)/logs/abstract_$$*.time $(OPENROAD) flow/common/abstract.tcl 2>&1 | tee build/$(1)/logs/abstract_$$*.log

build/$(1)/$(1).lef: build/$(1)/$(1)_slow.lib
	test -s $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_abstract,$(level))))
TOP_VIEWS := build/baq_top/baq_top.lef $(foreach corner,slow fast typ,build/baq_top/baq_top_$(corner).lib)
ABSTRACT_baq_lane := $(LANE_VIEWS)
ABSTRACT_baq_top := $(TOP_VIEWS)

# HAND-OFF VIEWS
# GDS, LEF, Liberty and parasitics for each corner, netlist and SDC of both levels.
VIEWS := build/views
define level_views
$(VIEWS)/$(1)/.done: build/$(1)/6_final.gds $(ABSTRACT_$(1))
	@mkdir -p $(VIEWS)/$(1)
	cp build/$(1)/6_final.gds $(VIEWS)/$(1)/$(1).gds
	cp build/$(1)/6_final.v $(VIEWS)/$(1)/$(1).v
	cp build/$(1)/6_final.def $(VIEWS)/$(1)/$(1).def
	$(foreach corner,slow typ fast,cp build/$(1)/$(1)_$(corner).spef $(VIEWS)/$(1)/$(1)_$(corner).spef;)
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(VIEWS)/$(1)/
	cp $(ABSTRACT_$(1)) $(VIEWS)/$(1)/
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# LEVEL TARGETS
synth: $(LEVELS:%=build/%/1_synth.v)
lane: build/baq_lane/3_3_detail.odb
abstract: $(LANE_VIEWS) $(TOP_VIEWS)
top: build/baq_top/3_3_detail.odb
cts: $(LEVELS:%=build/%/4_cts.odb)
route: $(LEVELS:%=build/%/6_final.odb)
gds: $(LEVELS:%=build/%/6_final.gds)
views: $(LEVELS:%=$(VIEWS)/%/.done)
place: lane top

# UNIT CELL COUNTS
# Each unit synthesized alone and flat, counted without buffers and ties.
UNITS := baq_range_lift baq_tile_buffer baq_azimuth_lift baq_subband_stats baq_bitplane_coder baq_tile_control \
	baq_ring_node baq_input_stage baq_budget_dist baq_out_buffer baq_merger baq_downlink_stage
ALL_RTL := $(sort $(wildcard rtl/*.sv))
build/units/%/synth_stat.json: $(ALL_RTL) flow/common/synth.tcl
	@mkdir -p $(@D)/logs
	@echo "synthesis of $*"
	@UNIT=$* BUILD=$(@D) MACROS="RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist" RTL="$(ALL_RTL)" \
		/usr/bin/time -f '%e s, %M kB' -o $(@D)/logs/synth.time yosys -c flow/common/synth.tcl -l $(@D)/logs/synth.log > /dev/null
cells: $(foreach unit,$(UNITS),$(if $(wildcard rtl/$(unit).sv),build/units/$(unit)/synth_stat.json))
	python3 flow/common/count_cells.py $^ | grep -v '(total)' | awk 'NR == 1 || !seen[$$1]++'

# CODER WIDTH
# The lane synthesized once more with a four-coefficient coder, for its cell count only. The
# parameter reaches read_slang among the file names, so the level's synthesis script serves.
CODER4 := build/variants/baq_lane_coder4
coder-width-4: $(CODER4)/reports/cells.txt
$(CODER4)/reports/cells.txt: $(RTL_baq_lane) designs/baq_lane.json flow/common/synth.tcl
	@mkdir -p $(CODER4)/logs $(CODER4)/reports
	DESIGN=baq_lane BUILD=$(CODER4) RTL="-G CODER_WIDTH=4 $(RTL_baq_lane)" \
		/usr/bin/time -f '%e s, %M kB' -o $(CODER4)/logs/1_synth.time \
		yosys -c flow/common/synth.tcl -l $(CODER4)/logs/1_synth.log > /dev/null
	python3 flow/common/count_cells.py $(CODER4)/synth_stat.json | tee $@.new
	mv $@.new $@

# FLOORPLAN AND SCAN CHECK
# The lane on its placed database. The top's floorplan is built on a lane abstract from that
# database, since the routed lane's views take hours; its chains are checked once it is placed.
CHECK_TOP := build/check_top
$(CHECK_TOP)/baq_lane.lef: build/baq_lane/3_1_place.odb scripts/placed_abstract.tcl
	@mkdir -p $(@D)
	LANE_PLACED=$< LANE_LEF=$@ $(OPENROAD) scripts/placed_abstract.tcl > $(@D)/abstract.log 2>&1

$(CHECK_TOP)/2_floorplan.odb: $(CHECK_TOP)/baq_lane.lef build/baq_top/1_synth.v scripts/top_floorplan.tcl \
		flow/baq_top/floorplan.tcl flow/baq_top/setup.tcl flow/common/tracks.tcl
	CHECK_OUT=$(@D) LANE_LEF=$< TOP_NETLIST=build/baq_top/1_synth.v $(OPENROAD) scripts/top_floorplan.tcl \
		> $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }

check-floorplan: build/baq_lane/3_1_place.odb $(CHECK_TOP)/2_floorplan.odb
	status=0; \
	DESIGN=baq_lane CHECK_INPUT=build/baq_lane/3_1_place.odb $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	DESIGN=baq_top CHECK_STAGE=floorplan BLOCK_VIEWS=$(CHECK_TOP) CHECK_INPUT=$(CHECK_TOP)/2_floorplan.odb \
		$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# The placed top with its chains, on the routed lane's views.
check-floorplan-top: build/baq_top/3_1_place.odb
	DESIGN=baq_top CHECK_INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a lane whose ports and banks break the floorplan, and on a top with the
# wide spine, banks in two columns, facing banks and pins off their sides.
check-floorplan-bad: $(CHECK_TOP)/baq_lane.lef
	@mkdir -p build/check_floorplan_bad
	for level in lane top; do \
		if DESIGN=baq_$$level BLOCK_VIEWS=$(CHECK_TOP) CHECK_INPUT=tests/cases/floorplan_bad/$$level.def \
			$(OPENROAD) scripts/check_floorplan.tcl > build/check_floorplan_bad/$$level.log 2>&1; then \
			cat build/check_floorplan_bad/$$level.log; echo "check_floorplan passed a bad $$level floorplan"; exit 1; fi; \
		echo "check_floorplan rejects tests/cases/floorplan_bad/$$level.def, as it must:"; \
		grep -E '^FAIL' build/check_floorplan_bad/$$level.log; \
	done

# CONTINUOUS INTEGRATION
# Coverage runs at both levels since RTL freeze. Mutants run at the top only: its draw covers
# the lane's modules too, and one draw takes about twelve minutes.
# CORNER RULES
# Sign-off's slow and fast corners read each level's own rules, which the flow writes at global
# route. Checks that run before routing need the files too.
CORNER_RULES := $(foreach level,$(LEVELS),build/$(level)/rcx_max.rules build/$(level)/rcx_min.rules)
build/%/rcx_max.rules build/%/rcx_min.rules: flow/common/routed.tcl scripts/corner_rules.tcl
	@mkdir -p build/$*
	tclsh scripts/corner_rules.tcl build/$*

quick: $(CORNER_RULES)
	status=0; \
	signoff run -j $(THREADS) signoff/baq_lane.toml --only lock,design,bench,coverage --out build/signoff/lane_quick || status=1; \
	signoff run -j $(THREADS) signoff/baq_top.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/top_quick || status=1; \
	exit $$status

early: build/baq_lane/3_1_place.odb build/baq_top/1_synth.v $(CORNER_RULES)
	status=0; \
	signoff run -j $(THREADS) signoff/baq_lane.toml --early build/baq_lane/3_1_place.odb || status=1; \
	signoff run -j $(THREADS) signoff/baq_top.toml --early build/baq_top/1_synth.v || status=1; \
	exit $$status

# Every step runs, and the summary counts those that failed.
CI_STEPS := quick early check-floorplan check-floorplan-bad handoff-bad
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SCAN SHIFT
# A pattern shifted through every chain of both levels, on the databases after the clock tree.
scan-shift: build/baq_lane/4_cts.odb build/baq_top/4_cts.odb
	scripts/scan_shift.sh

# The shift must fail on a lane whose chain 1 skips 100 flops.
scan-shift-bad: build/baq_lane/4_cts.odb
	@mkdir -p build/scan
	if scripts/scan_shift.sh --level baq_lane --lane-edit tests/cases/scan_bad/swap_links.tcl --out build/scan/bad \
		> build/scan/bad.log 2>&1; then cat build/scan/bad.log; echo "scan_shift passed a broken chain"; exit 1; fi
	@echo "scan_shift rejects tests/cases/scan_bad/swap_links.tcl, as it must:"
	@grep -E 'FAIL chain|^SCAN SHIFT' build/scan/bad.log

# STATUS BENCH
# The top's second bench alone (signoff's [[extra_bench]]), which sign-off's coverage and mutants
# also run. Its fault, tests/cases/faults/running_reset.patch, makes it fail.
status-bench:
	scripts/status_bench.sh

# FOUR-STATE RUN
xcheck:
	scripts/xcheck.sh +cycles=4000

# The run must fail when the downlink's ready input is left unknown.
xcheck-bad:
	@mkdir -p build
	if scripts/xcheck.sh +bad_input=dl_ready > build/xcheck_bad.log 2>&1; then \
		cat build/xcheck_bad.log; echo "xcheck passed an unknown input"; exit 1; fi
	@echo "xcheck rejects +bad_input=dl_ready, as it must:"
	@grep -E '^(FAIL|INFO)' build/xcheck_bad.log | head -5

# STRICT ANTENNAS
# A stricter copy of the kit's antenna deck (scripts/antenna_strict.sh) on each level's GDS. The
# top's GDS holds its lanes, so nets across a lane's edge are judged there with the lane's gates.
antenna-strict: build/baq_lane/6_final.gds build/baq_top/6_final.gds
	status=0; \
	for level in $(LEVELS); do \
		scripts/antenna_strict.sh build/$$level/6_final.gds $$level build/antenna/$$level || status=1; \
	done; \
	exit $$status

# The check must fail on a gate that only a long Metal2 wire joins. It must also fail, naming
# Ant.a, on a deck that reports Ant.a only when it finds something, though the gate with a 5 um
# wire that it judges passes with every rule of the kit's deck.
antenna-strict-bad:
	@mkdir -p build/antenna/bad build/antenna/short build/antenna/skipped
	python3 tests/cases/antenna_bad/make_gds.py build/antenna/bad/antenna_bad.gds
	if scripts/antenna_strict.sh build/antenna/bad/antenna_bad.gds antenna_bad build/antenna/bad \
		> build/antenna/bad.log 2>&1; then cat build/antenna/bad.log; echo "antenna_strict passed a bad gate"; exit 1; fi
	@echo "antenna_strict rejects tests/cases/antenna_bad, as it must:"
	@grep '^ANTENNA STRICT' build/antenna/bad.log
	python3 tests/cases/antenna_bad/make_gds.py build/antenna/short/antenna_short.gds 5
	if ! scripts/antenna_strict.sh build/antenna/short/antenna_short.gds antenna_bad build/antenna/short \
		> build/antenna/short.log 2>&1; then cat build/antenna/short.log; echo "antenna_strict failed a short wire"; exit 1; fi
	if scripts/antenna_strict.sh --deck-edit tests/cases/antenna_skipped/report_if_found.sed \
		build/antenna/short/antenna_short.gds antenna_bad build/antenna/skipped \
		> build/antenna/skipped.log 2>&1; then cat build/antenna/skipped.log; echo "antenna_strict passed a skipped Ant.a"; exit 1; fi
	@grep -q '^FAIL: Ant.a did not run' build/antenna/skipped.log || \
		{ cat build/antenna/skipped.log; echo "antenna_strict failed without naming the skipped Ant.a"; exit 1; }
	@echo "antenna_strict rejects tests/cases/antenna_skipped, as it must:"
	@grep -E '^(FAIL|ANTENNA STRICT)' build/antenna/skipped.log

# FLAT TIMING
# Both levels' final netlists and extracted parasitics, timed together in each mode at the slow
# and the fast corner, setup and hold at each.
flat: build/baq_lane/6_final.odb build/baq_top/6_final.odb
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=build/flat \
		LANE_NETLIST=build/baq_lane/6_final.v TOP_NETLIST=build/baq_top/6_final.v \
		LANE_SPEF=build/baq_lane/baq_lane_$$corner.spef TOP_SPEF=build/baq_top/baq_top_$$corner.spef \
		sta -no_splash -exit scripts/flat_timing.tcl || status=1; \
	done; done; \
	exit $$status

# The flat run must fail when 1.5 ns of uncertainty is taken from every setup check.
flat-bad: build/baq_lane/6_final.odb build/baq_top/6_final.odb
	@mkdir -p build/flat_bad
	if FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=build/flat_bad FLAT_EXTRA=tests/cases/flat_bad/tight_clock.tcl \
		LANE_NETLIST=build/baq_lane/6_final.v TOP_NETLIST=build/baq_top/6_final.v \
		LANE_SPEF=build/baq_lane/baq_lane_slow.spef TOP_SPEF=build/baq_top/baq_top_slow.spef \
		sta -no_splash -exit scripts/flat_timing.tcl > build/flat_bad/flat.log 2>&1; then \
		cat build/flat_bad/flat.log; echo "flat_timing passed a clock it can't meet"; exit 1; fi
	@echo "flat_timing rejects tests/cases/flat_bad/tight_clock.tcl, as it must:"
	@grep '^FLAT' build/flat_bad/flat.log

# CLOCK ARRIVALS
# clk across the flat top at each corner, counted from the mean arrival of the lanes' own
# registers, with every stage from the pin to each lane and to the front-end registers, held
# to the distribution's targets (doc/spec.rst, Clocks and the SRAM read path).
CLOCK_FLAT = LANE_NETLIST=build/baq_lane/6_final.v TOP_NETLIST=build/baq_top/6_final.v \
	LANE_SPEF=build/baq_lane/baq_lane_$(1).spef TOP_SPEF=build/baq_top/baq_top_$(1).spef CLOCK_CORNER=$(1)
clock-report: build/baq_lane/6_final.odb build/baq_top/6_final.odb
	status=0; \
	for corner in slow fast; do \
		$(call CLOCK_FLAT,$$corner) CLOCK_OUT=build/clock sta -no_splash -exit scripts/clock_report.tcl \
			> build/clock_$$corner.log 2>&1 || status=1; \
		grep -E '^CLOCK' build/clock_$$corner.log || { tail -5 build/clock_$$corner.log; status=1; }; \
		grep -q "^CLOCK TARGETS $$corner" build/clock_$$corner.log || status=1; \
	done; \
	exit $$status

# The report must fail when one lane's clock pin comes 0.5 ns late.
clock-report-bad: build/baq_lane/6_final.odb build/baq_top/6_final.odb
	@mkdir -p build/clock_bad
	if $(call CLOCK_FLAT,slow) CLOCK_OUT=build/clock_bad CLOCK_EXTRA=tests/cases/clock_bad/late_lane.tcl \
		sta -no_splash -exit scripts/clock_report.tcl > build/clock_bad/report.log 2>&1; then \
		grep '^CLOCK' build/clock_bad/report.log; echo "clock_report passed a late lane"; exit 1; fi
	@grep -q '^CLOCK TARGETS slow MISS' build/clock_bad/report.log || \
		{ tail -5 build/clock_bad/report.log; echo "clock_report stopped before judging the late lane"; exit 1; }
	@echo "clock_report rejects tests/cases/clock_bad/late_lane.tcl, as it must:"
	@grep -E '^CLOCK (TARGETS|slow miss)' build/clock_bad/report.log

# Clock nets of a database as a picture, with the scripted distribution drawn over the trees.
CLOCK_DB ?= build/baq_top/4_cts.odb
CLOCK_PNG ?= build/clock/baq_top_clock.png
clock-picture:
	@mkdir -p build/clock
	DESIGN=baq_top BUILD=build/baq_top BLOCK_VIEWS=build/baq_lane CLOCK_DB=$(CLOCK_DB) CLOCK_TSV=build/clock/nets.tsv \
		$(OPENROAD) scripts/clock_nets.tcl
	$(PYTHON_EXE) scripts/clock_picture.py build/clock/nets.tsv $(CLOCK_PNG)

# HAND-OFF
# What the chip receives, in one folder with a manifest: both levels' views and the flat timing
# reports with their port slack tables. The flat run is remade when a level's database changes.
HANDOFF := build/handoff
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach kind,paths_$(mode)_$(corner)_max.rpt \
	paths_$(mode)_$(corner)_min.rpt ports_$(mode)_$(corner).tsv,build/flat/$(kind))))
$(FLAT_REPORTS) &: build/baq_lane/6_final.odb build/baq_top/6_final.odb scripts/flat_timing.tcl
	$(MAKE) --no-print-directory flat

handoff: views $(FLAT_REPORTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/baq_lane $(HANDOFF)/baq_top $(HANDOFF)/flat
	cp $(VIEWS)/baq_lane/* $(HANDOFF)/baq_lane/
	cp $(VIEWS)/baq_top/* $(HANDOFF)/baq_top/
	cp $(FLAT_REPORTS) $(HANDOFF)/flat/
	$(MAKE) --no-print-directory handoff-sdc
	python3 scripts/handoff_manifest.py $(HANDOFF)

# The manifest must refuse a folder with a file missing or empty.
handoff-bad:
	@rm -rf build/handoff_bad
	@mkdir -p build/handoff_bad/baq_lane build/handoff_bad/baq_top build/handoff_bad/flat
	@touch build/handoff_bad/baq_lane/baq_lane.gds
	if python3 scripts/handoff_manifest.py build/handoff_bad > build/handoff_bad/check.log 2>&1; then \
		echo "handoff_manifest passed an incomplete folder"; exit 1; fi
	@echo "handoff_manifest rejects an incomplete folder, as it must:"
	@cut -c 1-160 build/handoff_bad/check.log

# RESOLVED CONSTRAINTS
# Each level's SDCs with every port budget's reference pin written out, for a timer without
# sign-off's sdc.tcl. The pins are those that at_mean_arrival chooses on the final layout, in one
# session a level, mode and corner, as sign-off reads them. The check times the delivered netlist
# and parasitics with the source SDC, read in OpenROAD as sign-off reads it, and with the
# resolved SDC in OpenSTA alone. The two must agree within 1 ps.
RESOLVE_FROM := build
RESOLVE_LOGS := build/resolved
handoff-sdc:
	@mkdir -p $(RESOLVE_LOGS)
	for level in $(LEVELS); do for mode in func shift; do for corner in slow fast typ; do \
		DESIGN=$$level MODE=$$mode CORNER=$$corner SOURCE=$(RESOLVE_FROM) $(OPENROAD) scripts/reference_pins.tcl \
			> $(RESOLVE_LOGS)/$$level.$$mode.$$corner.log 2>&1; \
		grep '^REFERENCE' $(RESOLVE_LOGS)/$$level.$$mode.$$corner.log; \
	done; done; done
	for level in $(LEVELS); do for mode in func shift; do \
		python3 scripts/resolve_sdc.py constraints/$$level.$$mode.sdc $(RESOLVE_LOGS)/$$level.$$mode.*.log \
			--layout $(RESOLVE_FROM)/$$level/6_final.odb --out $(HANDOFF)/$$level; \
	done; done
	python3 scripts/check_resolved_sdc.py --views $(VIEWS) --resolved $(HANDOFF) --out $(RESOLVE_LOGS)/check

# The check must fail on a resolved lane SDC whose sample inputs have another budget.
SDC_BAD := build/handoff_sdc_bad
handoff-sdc-bad:
	@rm -rf $(SDC_BAD)
	@mkdir -p $(SDC_BAD)/baq_lane
	for file in $(HANDOFF)/baq_lane/baq_lane*.func.resolved.sdc; do \
		sed -f tests/cases/sdc_bad/sample_budget.sed $$file > $(SDC_BAD)/baq_lane/$$(basename $$file); \
	done
	if python3 scripts/check_resolved_sdc.py --views $(VIEWS) --resolved $(SDC_BAD) --out $(SDC_BAD)/check \
		--level baq_lane --mode func --corner slow > $(SDC_BAD)/check.log 2>&1; then \
		cat $(SDC_BAD)/check.log; echo "check_resolved_sdc passed a changed budget"; exit 1; fi
	@echo "check_resolved_sdc rejects tests/cases/sdc_bad/sample_budget.sed, as it must:"
	@cat $(SDC_BAD)/check.log

# Static IR drop with each level fed only where its supply really arrives (doc/integration.rst, Power):
# the top's TopMetal2 straps only at the die edge, as the chip can reach them only from its own TopMetal2
# around the block, and each lane instance only at the top's vias onto its TopMetal1 pins. Sign-off holds
# the supply pins ideal over their whole length; these are stricter cases.
# The top's run takes each lane's power from the lane's own sign-off report. Without that report the lanes draw
# nothing, and the top's drop read 0.350% where it is 0.684% (clean-5), so the target stops instead.
ir-endfed: build/baq_top/6_final.odb build/baq_lane/6_final.odb
	@test -s $(SIGNOFF_OUT)/baq_lane/report.json || \
		{ echo "ir-endfed: $(SIGNOFF_OUT)/baq_lane/report.json is missing; run the lane's sign-off first"; exit 1; }
	openroad -no_init -exit scripts/strap_ends.tcl
	openroad -no_init -exit scripts/lane_feeds.tcl
	status=0; \
	signoff run -j $(THREADS) build/signoff_cfg/baq_top_endfed.toml --only ir --out build/signoff/top_endfed || status=1; \
	for lane in 0 1 2 3; do \
		signoff run -j $(THREADS) build/signoff_cfg/baq_lane_fed_u_lane$$lane.toml --only ir \
			--out build/signoff/lane_fed_u_lane$$lane || status=1; \
	done; \
	exit $$status

SIGNOFF_OUT := build/signoff

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command at each level, and the project's own
# checks. It takes hours and runs outside CI.
signoff: views $(CORNER_RULES)
	status=0; \
	signoff run -j $(THREADS) signoff/baq_lane.toml --out $(SIGNOFF_OUT)/baq_lane || status=1; \
	signoff run -j $(THREADS) signoff/baq_top.toml --out $(SIGNOFF_OUT)/baq_top || status=1; \
	$(MAKE) --no-print-directory flat || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top || status=1; \
	scripts/scan_shift.sh --stage 6_final || status=1; \
	$(MAKE) --no-print-directory scan-shift-bad xcheck-bad xcheck antenna-strict antenna-strict-bad flat-bad || status=1; \
	exit $$status

clean:
	rm -rf build/baq_lane build/baq_top build/units build/check_floorplan_bad $(CHECK_TOP)
