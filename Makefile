# ============================================================================
# Makefile: vertex grouper flow, tests and sign-off
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN      := vertex_grouper
BUILD       ?= build/$(DESIGN)
FLOW_HOME   ?= /opt/orfs/flow
NUM_THREADS ?= 8
CPU_SET     ?=
LABEL_DEPTH ?= 192
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF     := signoff/$(DESIGN).toml

include flow/platform.mk

# Run commands on the pinned thread count, and on CPU_SET when given
export OMP_NUM_THREADS := $(NUM_THREADS)
PIN      := $(if $(CPU_SET),taskset -c $(CPU_SET))
OPENROAD := $(PIN) openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
PYROAD   := $(PIN) openroad -no_init -no_splash -exit -threads $(NUM_THREADS) -python
STAMP    := flow/scripts/stamp.sh

# The route and every stage after it run on a thread count of their own: the
# detailed route is the longest step and only one fits in memory at a time.
# On 14 threads (run SO26) the route, base and release 1.5 databases were byte
# for byte those built on 8, although the router's marker counts between its
# passes differed (20,263 after the first pass on 14 threads, 27,372 on 8).
ROUTE_THREADS  ?= 14
ROUTE_CPU_SET  ?= $(CPU_SET)
ROUTE_OPENROAD := env OMP_NUM_THREADS=$(ROUTE_THREADS) $(if $(ROUTE_CPU_SET),taskset -c $(ROUTE_CPU_SET)) \
                  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
ROUTE_PYROAD   := $(ROUTE_OPENROAD) -python
# A Python with the klayout module, for the GDS clips
PYTHON_EXE ?= python3

# Wall time and peak memory of each stage's main step
TIMED = /usr/bin/time -a -o $(BUILD)/stage_times.txt -f "$(@F) on $(NUM_THREADS) threads: %e s, peak %M KB"
ROUTE_TIMED = /usr/bin/time -a -o $(BUILD)/stage_times.txt -f "$(@F) on $(ROUTE_THREADS) threads: %e s, peak %M KB"

# Settings shared by the stage scripts
export DESIGN FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACROS
export SS_LIBS FF_LIBS MACRO_LIBS SITE DONT_USE_CELLS TAP_CELL SCAN_CELL
export RC_TCL TRACKS_TCL LABEL_DEPTH
export FUNC_SDC  := flow/constraints/func.sdc
export SHIFT_SDC := flow/constraints/shift.sdc
export FLOW_SCRIPTS := flow/scripts

# Floorplan targets, held by check_floorplan.py as well
export CORE_UTILIZATION := 52
export CORE_ASPECT      := 4
export LABEL_MODULE     := label_file
export LABEL_SHARE_MAX  := 25
export SLVT_SHARE_MAX   := 35
export MIN_SIGNAL_LAYER := M2
export MAX_SIGNAL_LAYER := M7
export POWER_LAYERS     := M8 M9

# Placement settings
export PLACE_DENSITY    := 0.68
export CELL_PAD_SITES   := 1

# Clock advance of the label file's port gate, off at 0. The read stage lost
# 59 ps to the port gate's late branch (run F5), and the merge stage, which
# ends on the port-gated registers, had 47 ps to give (run P5)
export PORT_GATE_ADVANCE_PS ?= 50

# Repair margins ahead of the route. The placement and global-route estimates
# read the label loop's paths and slews short of the extracted route, so setup
# is repaired to a margin until the route, and slew to a tightened limit at
# placement and again on the global route. The ECO stage times the extracted
# route and keeps a small margin.
export SETUP_MARGIN_PS       := 100
export SLEW_MARGIN_PCT       := 30
export ROUTE_SLEW_MARGIN_PCT := 20
# Longest wire that one driver drives on the global route before repair
# buffers it. Nets of 70 to 90 um across the label file were routed at 1.5 to
# 2.8 times their bounding box, and two of them read 415 and 420 ps of slew
# extracted against 170 and 186 ps on the global route (run SO7), which no
# slew margin reaches.
export MAX_WIRE_LENGTH_UM    := 50
# Hold margin of the route stage's last hold repair, on the final global
# route. Run SO7 read hold at FF +9.8 ps there and +0.4 ps extracted; trials
# G14 and G15 left +6.8 ps there with a margin of 10 and of 20 ps alike, the
# latter with 2,966 more buffers and 12 pins over the slew limit.
export FINAL_HOLD_MARGIN_PS  := 10
# Setup margin of the ECO's threshold swaps at SS. With 10 ps the tool's swap
# stopped at +1.8 ps on run SO19's route; with 20 ps it reached +14.9 ps and
# the ECO's own setup swaps +21.1 ps (trials SU1 and SU2)
export ECO_SETUP_MARGIN_PS   := 20
# Hold buffers in the ECO, inserted only when the extracted route misses hold
# (run SO8: one scan path, -3.6 ps at FF), and their margin. Off by default:
# their incremental detailed route on SO8's route (run SO9) went over the
# whole block again and stopped on pins without access that it had not
# touched, and did not finish within an hour.
export ECO_HOLD_BUFFERS      ?= 0
# The hold margin of the ECO's hold swaps, and the floor that its setup and
# slew swaps keep hold at. A block's own hold can read 4 to 6 ps better than
# the same paths in a flat timing of the chip (sign-off tool's help, topic
# "closing", section "asap7, at 20,000 cells and more"), so the ECO aims at
# 6 ps.
export ECO_HOLD_MARGIN_PS    := 6
# Hold repair in the ECO by threshold swaps on the data path and the capture
# and launch clock branches, which move no pin and need no routing
export ECO_HOLD_SWAPS        ?= 1
# Setup repair in the ECO by threshold swaps, L to SL, of the cells on each
# path under the setup margin at SS, after the tool's own threshold swap
export ECO_SETUP_SWAPS       ?= 1
# Slew repair in the ECO by swapping the driver of each pin over the slew
# limit less this margin to its SL flavour (swaps mode): the final extraction
# and sign-off read a little above the ECO's own
export ECO_SLEW_MARGIN_PCT   := 5

# The ECO's repair: swaps (threshold swaps for setup, which move no pin, with
# no routing unless ECO_HOLD_BUFFERS is 1 and the extracted route misses hold,
# which then gets buffers and their nets routed), or full (slew, setup and hold by any move, with the
# touched nets routed again). Slew and hold are repaired with margins on the global
# route, so that the routed database needs threshold swaps alone; the full
# repair's detailed route stopped twice on a pin left without access (run SO3).
export ECO_REPAIR ?= swaps

# 1 (the default): every setup repair skips the tool's last threshold swap,
# whose visiting order follows memory addresses and numbers the database's
# cell masters by chance (run SO15, probes PL1 to PL7). Its first clean build
# (run SO16) left 13 pins over the slew limit at SS, which the route stage's
# third slew repair and the ECO's slew swaps now take up. 0 gives the setup
# repair of release 1.2, whose databases do not repeat byte for byte.
export SKIP_CRIT_VT_SWAP ?= 1

.PHONY: all synth floorplan global_place place congestion cts route eco base resynth padding final signoff picture eco-picture \
        ci ci-model ci-scripts ci-signoff ci-flow ci-early check-floorplan clean-flow FORCE
all: place

# ============================================================================
# Stage outputs
# ============================================================================

SYNTH_V          := $(BUILD)/synth/synth.v
FLOORPLAN_ODB    := $(BUILD)/floorplan/floorplan.odb
GLOBAL_PLACE_ODB := $(BUILD)/place/global_place.odb
PLACE_ODB        := $(BUILD)/place/place.odb
CTS_ODB          := $(BUILD)/cts/cts.odb
ROUTE_ODB        := $(BUILD)/route/route.odb
ECO_ODB          := $(BUILD)/eco/eco.odb
BASE_FINAL_ODB   := $(BUILD)/final/final.odb
RESYNTH_V        := $(BUILD)/resynth/synth.v
FUNCTION_ECO_DIR := $(BUILD)/function_eco
PADDING_ODB      := $(FUNCTION_ECO_DIR)/final/final.odb
STATUS_SYNTH_V   := $(BUILD)/status_synth/synth.v
STATUS_ECO_DIR   := $(BUILD)/status_eco
FINAL_DIR        := $(STATUS_ECO_DIR)/final
FINAL_ODB        := $(FINAL_DIR)/final.odb

synth:        $(SYNTH_V)
floorplan:    $(FLOORPLAN_ODB)
global_place: $(GLOBAL_PLACE_ODB)
place:        $(PLACE_ODB)
cts:          $(CTS_ODB)
route:        $(ROUTE_ODB)
eco:          $(ECO_ODB)
base:         $(BASE_FINAL_ODB)
resynth:      $(RESYNTH_V)
padding:      $(PADDING_ODB)
final:        $(FINAL_ODB)

# A stage is redone when the content of its inputs or its settings change.
# Each stamp holds one hash of both and is rewritten only when that differs,
# after make has brought the stage before it up to date.
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

# The functional core period of the constraints, for the delay mapping
CLOCK_PERIOD_PS := 1111

# One synthesis: folder, RTL files
define synthesis
	SYNTH_DIR=$(1) RTL_FILES="$(2)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_FLOP_LIB=$(SYNTH_FLOP_LIB) \
	ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) \
	ABC_LOAD_FF=$(ABC_LOAD_FF) TIEHI_CELL="$(TIEHI_CELL)" TIELO_CELL="$(TIELO_CELL)" \
	BUFFER_CELL="$(BUFFER_CELL)" \
	$(TIMED) $(PIN) yosys -q -l $(1)/synth.log -c flow/scripts/synth.tcl
endef

# The base layout is release 1.4's, built from its RTL. Releases 1.5 and 1.6
# are functional ECOs, each on the final database of the release before. rtl/
# holds release 1.6's function, and an earlier release's RTL is a copy of each
# changed file with the later patches reversed, newest first.
PADDING_PATCH := eco/padding_code.patch
STATUS_PATCH  := eco/status_busy.patch

patch_files    = $(shell sed -n 's|^+++ b/||p' $(1))
patched_copies = $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(call patch_files,$(2))),$(1)/$(notdir $(file)),$(file)))

define reverse_patches
	@mkdir -p $(@D)
	cp $< $@.tmp
	for patch in $(1); do \
	  awk '/^--- a\//{keep = ($$2 == "a/$<")} keep' $$patch > $@.patch; \
	  if [ -s $@.patch ]; then patch -R -s --no-backup-if-mismatch -r - $@.tmp < $@.patch; fi; \
	done
	rm $@.patch
	mv $@.tmp $@
endef

BASE_RTL_DIR    := $(BUILD)/base_rtl
BASE_RTL_FILES  := $(call patched_copies,$(BASE_RTL_DIR),$(STATUS_PATCH) $(PADDING_PATCH))
PADDING_RTL_DIR := $(BUILD)/padding_rtl
PADDING_RTL_FILES := $(call patched_copies,$(PADDING_RTL_DIR),$(STATUS_PATCH))

$(BASE_RTL_DIR)/%.sv: rtl/%.sv $(STATUS_PATCH) $(PADDING_PATCH)
	$(call reverse_patches,$(STATUS_PATCH) $(PADDING_PATCH))

$(PADDING_RTL_DIR)/%.sv: rtl/%.sv $(STATUS_PATCH)
	$(call reverse_patches,$(STATUS_PATCH))

SYNTH_INPUTS := $(BASE_RTL_FILES) flow/scripts/synth.tcl
SYNTH_VARS   := $(BASE_RTL_FILES) $(LABEL_DEPTH) $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(CLOCK_PERIOD_PS)

$(BUILD)/synth/inputs.sha: $(BASE_RTL_FILES) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(SYNTH_INPUTS) -- $(SYNTH_VARS)

$(SYNTH_V): $(BUILD)/synth/inputs.sha
	$(call synthesis,$(@D),$(BASE_RTL_FILES))

# ============================================================================
# Floorplan: netlist, scan swap, outline, macros, pins, taps and grid
# ============================================================================

FLOORPLAN_INPUTS := $(SYNTH_V) $(FUNC_SDC) flow/scripts/load.tcl flow/scripts/netlist.tcl \
                    flow/scripts/hierarchy.py flow/scripts/scan_swap.py flow/scripts/floorplan.py flow/scripts/floorplan.tcl \
                    flow/scripts/pdn.tcl flow/scripts/checks.tcl
FLOORPLAN_VARS   := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SS_LIBS) $(MACRO_LIBS) \
                    $(CORE_UTILIZATION) $(CORE_ASPECT) $(LABEL_MODULE) $(LABEL_SHARE_MAX) $(SCAN_CELL)

$(BUILD)/floorplan/inputs.sha: $(SYNTH_V) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(FLOORPLAN_INPUTS) -- $(FLOORPLAN_VARS)

$(FLOORPLAN_ODB): $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) SYNTH_V=$(SYNTH_V) $(OPENROAD) -log $(@D)/netlist.log flow/scripts/netlist.tcl
	$(PYROAD) flow/scripts/scan_swap.py $(@D)/netlist.odb $(@D)/scan.odb $(SYNTH_V) 2>&1 | tee $(@D)/scan_swap.log
	$(PYROAD) flow/scripts/floorplan.py $(@D)/scan.odb $(@D)/outline.odb $(SYNTH_V) 2>&1 | tee $(@D)/floorplan_py.log
	STAGE_DIR=$(@D) $(TIMED) $(OPENROAD) -log $(@D)/floorplan.log flow/scripts/floorplan.tcl

# ============================================================================
# Placement: global (timing driven), then repair and detailed placement at SS
# ============================================================================

GLOBAL_PLACE_INPUTS := $(FLOORPLAN_ODB) $(FUNC_SDC) flow/scripts/load.tcl \
                       flow/scripts/global_place.tcl flow/scripts/checks.tcl
GLOBAL_PLACE_VARS   := $(SS_LIBS) $(MACRO_LIBS) $(PLACE_DENSITY) $(MIN_SIGNAL_LAYER) $(MAX_SIGNAL_LAYER)

$(BUILD)/place/global_inputs.sha: $(FLOORPLAN_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(GLOBAL_PLACE_INPUTS) -- $(GLOBAL_PLACE_VARS)

$(GLOBAL_PLACE_ODB): $(BUILD)/place/global_inputs.sha
	STAGE_DIR=$(@D) $(TIMED) $(OPENROAD) -log $(@D)/global_place.log flow/scripts/global_place.tcl

PLACE_INPUTS := $(GLOBAL_PLACE_ODB) $(FUNC_SDC) flow/scripts/load.tcl \
                flow/scripts/place.tcl flow/scripts/mirror.tcl flow/scripts/checks.tcl
PLACE_VARS   := $(SS_LIBS) $(MACRO_LIBS) $(SETUP_MARGIN_PS) $(SKIP_CRIT_VT_SWAP) $(SLEW_MARGIN_PCT) $(MIN_SIGNAL_LAYER) \
                $(MAX_SIGNAL_LAYER) $(CELL_PAD_SITES)

$(BUILD)/place/inputs.sha: $(GLOBAL_PLACE_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(PLACE_INPUTS) -- $(PLACE_VARS)

$(PLACE_ODB): $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) $(TIMED) $(OPENROAD) -log $(@D)/place.log flow/scripts/place.tcl

# Congestion picture of the placement, from global routing
CONGESTION_PNG := $(BUILD)/place/congestion.png
congestion: $(CONGESTION_PNG)

$(CONGESTION_PNG): $(PLACE_ODB) flow/scripts/congestion.tcl
	STAGE_DIR=$(@D) QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -exit -gui \
	  -threads $(NUM_THREADS) -log $(@D)/congestion.log flow/scripts/congestion.tcl

# ============================================================================
# Later stages: each runs its own script on the database before it
# ============================================================================

SCAN_CHAINS := $(BUILD)/cts/scan_chains.tsv
BACKEND_TCL := flow/scripts/load.tcl flow/scripts/backend.tcl flow/scripts/checks.tcl
BACKEND_VARS := $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS) $(SETUP_MARGIN_PS) $(SKIP_CRIT_VT_SWAP) \
                $(MIN_SIGNAL_LAYER) $(MAX_SIGNAL_LAYER) $(CELL_PAD_SITES)

# Scan chains are stitched on the placed design, then the trees are built
CTS_INPUTS := $(PLACE_ODB) $(SYNTH_V) $(FUNC_SDC) $(BACKEND_TCL) flow/scripts/hierarchy.py \
              flow/scripts/scan_stitch.py flow/scripts/cts.tcl flow/scripts/mirror.tcl

$(BUILD)/cts/inputs.sha: $(PLACE_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(CTS_INPUTS) -- $(BACKEND_VARS) $(SCAN_CELL) $(PORT_GATE_ADVANCE_PS)

$(CTS_ODB): $(BUILD)/cts/inputs.sha
	$(PYROAD) flow/scripts/scan_stitch.py $(PLACE_ODB) $(@D)/scan.odb $(SYNTH_V) $(SCAN_CHAINS) \
	  2>&1 | tee $(@D)/scan_stitch.log
	STAGE_DIR=$(@D) $(TIMED) $(OPENROAD) -log $(@D)/cts.log flow/scripts/cts.tcl

# Detailed routing passes; fewer give a dirty route in bounded time
export ROUTE_ITERATIONS ?= 64

$(BUILD)/route/inputs.sha: $(CTS_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(CTS_ODB) $(FUNC_SDC) $(BACKEND_TCL) flow/scripts/route.tcl -- $(BACKEND_VARS) $(ROUTE_ITERATIONS) \
	  $(ROUTE_SLEW_MARGIN_PCT) $(MAX_WIRE_LENGTH_UM) $(FINAL_HOLD_MARGIN_PS)

$(ROUTE_ODB): $(BUILD)/route/inputs.sha
	STAGE_DIR=$(@D) $(ROUTE_TIMED) $(ROUTE_OPENROAD) -log $(@D)/route.log flow/scripts/route.tcl

# Repair on the extracted route, then the touched nets routed again
$(BUILD)/eco/inputs.sha: $(ROUTE_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ROUTE_ODB) $(FUNC_SDC) $(BACKEND_TCL) flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/route_edit.tcl \
	  -- $(BACKEND_VARS) $(ROUTE_ITERATIONS) $(ECO_SETUP_MARGIN_PS) $(ECO_REPAIR) $(ECO_HOLD_MARGIN_PS) \
	  $(ECO_HOLD_BUFFERS) $(ECO_HOLD_SWAPS) $(ECO_SLEW_MARGIN_PCT) $(ECO_SETUP_SWAPS)

$(ECO_ODB): $(BUILD)/eco/inputs.sha
	EXTRACT_ODB=$(ROUTE_ODB) EXTRACT_SPEF=$(@D)/route.spef $(ROUTE_OPENROAD) -log $(@D)/extract.log flow/scripts/extract.tcl
	STAGE_DIR=$(@D) $(ROUTE_TIMED) $(ROUTE_OPENROAD) -log $(@D)/eco.log flow/scripts/eco.tcl

$(BUILD)/final/inputs.sha: $(ECO_ODB) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_ODB) $(FUNC_SDC) $(BACKEND_TCL) flow/scripts/final.tcl flow/scripts/stream.py \
	  -- $(BACKEND_VARS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# final.tcl writes final.odb, .def, .v, .spef and streams final.gds
$(BASE_FINAL_ODB): $(BUILD)/final/inputs.sha
	STAGE_DIR=$(@D) $(ROUTE_TIMED) $(ROUTE_OPENROAD) -log $(@D)/final.log flow/scripts/final.tcl

# ============================================================================
# Functional ECOs on the base layout
# ============================================================================

# Each release's RTL, synthesised by the same script; release 1.6's is
# sign-off's synthesis
define resynthesis
$(1)/inputs.sha: $(2) FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(2) flow/scripts/synth.tcl -- $(2) $$(LABEL_DEPTH) $$(SYNTH_LIBS) $$(MACRO_LIBS) \
	  $$(DONT_USE_CELLS) $$(CLOCK_PERIOD_PS)

$(1)/synth.v: $(1)/inputs.sha
	$$(call synthesis,$(1),$(2))
endef

$(eval $(call resynthesis,$(BUILD)/resynth,$(PADDING_RTL_FILES)))
$(eval $(call resynthesis,$(BUILD)/status_synth,$(RTL_FILES)))

# Registers whose next state changed, proved on both syntheses, in a step of
# its own that needs no layout; the plan of cells that give them the new one; the patch placed and its nets routed on
# the base's final database; then the flow's own ECO (extraction, threshold
# swaps where the margins need them) and final steps, each in a folder of its
# own under the stage
FUNCTION_ECO_SCRIPTS := $(FUNC_SDC) $(BACKEND_TCL) \
                        flow/scripts/eco_compare.py flow/scripts/eco_netlist.py flow/scripts/eco_plan.py \
                        flow/scripts/function_eco.tcl flow/scripts/function_eco_route.py flow/scripts/route_edit.tcl \
                        flow/scripts/extract.tcl \
                        flow/scripts/eco.tcl flow/scripts/final.tcl flow/scripts/stream.py
FUNCTION_ECO_VARS    := $(BACKEND_VARS) $(ROUTE_ITERATIONS) $(ECO_SETUP_MARGIN_PS) $(ECO_REPAIR) $(ECO_HOLD_MARGIN_PS) \
                        $(ECO_HOLD_BUFFERS) $(ECO_HOLD_SWAPS) $(ECO_SLEW_MARGIN_PCT) $(ECO_SETUP_SWAPS) \
                        $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# One functional ECO stage: folder, base final database, base synthesis, new
# synthesis, name prefix of the new cells, the plan's simulation patterns
# (uniform, or biased for a change behind a register address), 1 to take the
# base nets that the old logic read first, so its hold buffers stay, 1 to
# keep the new cells' pins clear of the base's M2 wires, and the tile size of
# the route's checks in um (0: one box over all the touched nets' guides)
define function_eco
$(1)/compare/inputs.sha: $(3) $(4) FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(3) $(4) flow/scripts/eco_compare.py --

$(1)/compare/changed_registers.txt: $(1)/compare/inputs.sha
	find $(1)/compare -mindepth 1 ! -name inputs.sha -delete
	$$(PIN) python3 flow/scripts/eco_compare.py $(3) $(4) $(1)/compare

$(1)/inputs.sha: $(2) $(4) FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(2) $(3) $(4) $$(FUNCTION_ECO_SCRIPTS) -- $$(FUNCTION_ECO_VARS) $(5) $(6) $(7) $(8) $(9)

$(1)/final/final.odb: $(1)/inputs.sha $(1)/compare/changed_registers.txt
	rm -rf $(1)/route $(1)/eco $(1)/final
	mkdir -p $(1)/route $(1)/eco $(1)/final
	$$(ROUTE_PYROAD) flow/scripts/eco_netlist.py $(2) $(1)/base.json
	$$(ROUTE_PYROAD) flow/scripts/eco_netlist.py $(4) $(1)/new.json
	ECO_NAME_PREFIX=$(5) ECO_PATTERNS=$(6) ECO_KEEP_PATHS=$(7) $$(PIN) python3 flow/scripts/eco_plan.py $(1)/base.json $(1)/new.json \
	  $(1)/compare/changed_registers.txt $(1)/plan.json | tee $(1)/plan.log
	BASE_FINAL_ODB=$(2) PLAN_TCL=$(1)/plan.tcl STAGE_DIR=$(1)/route ECO_CLEAR_PINS=$(8) \
	  $$(ROUTE_TIMED) $$(ROUTE_OPENROAD) -log $(1)/route/function_eco.log flow/scripts/function_eco.tcl
	ECO_CHECK_TILE_UM=$(9) $$(ROUTE_TIMED) $$(ROUTE_PYROAD) flow/scripts/function_eco_route.py $(1)/route/patch.odb \
	  $(1)/route/touched_nets.txt $(1)/route 2>&1 | tee $(1)/route/route.log
	EXTRACT_ODB=$(1)/route/route.odb EXTRACT_SPEF=$(1)/eco/route.spef \
	  $$(ROUTE_OPENROAD) -log $(1)/eco/extract.log flow/scripts/extract.tcl
	STAGE_DIR=$(1)/eco $$(ROUTE_TIMED) $$(ROUTE_OPENROAD) -log $(1)/eco/eco.log flow/scripts/eco.tcl
	STAGE_DIR=$(1)/final $$(ROUTE_TIMED) $$(ROUTE_OPENROAD) -log $(1)/final/final.log flow/scripts/final.tcl
endef

# Release 1.5, the padding code, on release 1.4; release 1.6, the status
# cover of events between stages, on release 1.5. The status registers change
# only on a read of STATUS, which uniform patterns reach once in 65,536.
# Release 1.5's stage, built before the pin clearance and the tiled checks,
# keeps its steps.
$(eval $(call function_eco,$(FUNCTION_ECO_DIR),$(BASE_FINAL_ODB),$(SYNTH_V),$(RESYNTH_V),eco_padding,uniform,0,0,0))
$(eval $(call function_eco,$(STATUS_ECO_DIR),$(PADDING_ODB),$(RESYNTH_V),$(STATUS_SYNTH_V),eco_status,biased,1,1,10))

# ============================================================================
# Own checks on the final layout
# ============================================================================

CLOCK_REPORT := runs/clock_tree.txt
.PHONY: clock-report scan-sim four-state final-check

# One session for each mode and corner
clock-report: $(FINAL_ODB)
	rm -f $(CLOCK_REPORT)
	for mode in func shift; do for corner in ss ff; do \
	  CORNER=$$corner MODE=$$mode CLOCK_REPORT=$(CLOCK_REPORT) FINAL_ODB=$(FINAL_ODB) \
	  FINAL_SPEF=$(FINAL_DIR)/final.spef $(OPENROAD) flow/scripts/clock_report.tcl || exit 1; \
	done; done

scan-sim: $(FINAL_ODB)
	$(PIN) python3 tb/scan/scan_shift.py $(FINAL_DIR)/final.v $(SCAN_CHAINS) $(BUILD)/scan_sim

four-state:
	$(PIN) tb/four_state_sim.sh

# Floorplan targets, threshold mix and lanes on the final layout
final-check: $(FINAL_ODB)
	$(PYROAD) flow/scripts/check_floorplan.py $(FINAL_ODB) $(STATUS_SYNTH_V)

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: $(FINAL_ODB)
	status=0; $(MAKE) -k clock-report scan-sim four-state final-check || status=1; \
	signoff run $(SIGNOFF) -j $(NUM_THREADS) $(SIGNOFF_ARGS) || status=1; exit $$status

# Picture of the routed layout (runs/routed_layout.png is a copy of it)
PICTURE_PNG := $(FINAL_DIR)/routed_layout.png
picture: $(PICTURE_PNG)

$(PICTURE_PNG): $(FINAL_ODB) flow/scripts/picture.tcl
	PIC_ODB=$(FINAL_ODB) PIC_PNG=$@ QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -exit -gui \
	  -threads $(NUM_THREADS) -log $(@D)/picture.log flow/scripts/picture.tcl

# The reports below are of the last functional ECO, release 1.6's
LAST_ECO_DIR   := $(STATUS_ECO_DIR)
LAST_ECO_BASE  := $(PADDING_ODB)
LAST_ECO_CELLS := *eco_status_*

# Slack at the changed registers' data pins, on the base and on the ECO'd
# final database
.PHONY: eco-paths
eco-paths: $(FINAL_ODB)
	for side in base eco; do \
	  if [ $$side = base ]; then odb=$(LAST_ECO_BASE); else odb=$(FINAL_ODB); fi; \
	  PATHS_ODB=$$odb PATHS_SPEF=$$(dirname $$odb)/final.spef PATHS_LABEL=$$side \
	  PATHS_REGISTERS=$(LAST_ECO_DIR)/compare/changed_registers.txt \
	  PATHS_OUT=$(LAST_ECO_DIR)/touched_paths_$$side.txt $(OPENROAD) flow/scripts/eco_paths.tcl || exit 1; \
	done

# DRC windows that hold the ECO's new cells and rerouted wires
.PHONY: eco-windows
eco-windows: $(FINAL_ODB)
	$(PYROAD) flow/scripts/eco_windows.py $(FINAL_ODB) '$(LAST_ECO_CELLS)' $(LAST_ECO_DIR)/route/touched_nets.txt \
	  | grep -v '^swig/python detected a memory leak' > $(LAST_ECO_DIR)/eco_windows.txt
	cat $(LAST_ECO_DIR)/eco_windows.txt

# The flow's DRC deck on clips of the base's and the ECO'd GDS around each of
# those windows, failing on a marker that the ECO'd clip has and the base's
# has not: the project's own check, beside sign-off's seeded draws
.PHONY: eco-drc-clips
eco-drc-clips: $(FINAL_ODB)
	$(PIN) $(PYTHON_EXE) flow/scripts/drc_clip.py $(dir $(LAST_ECO_BASE))final.gds $(FINAL_DIR)/final.gds \
	  $(LAST_ECO_DIR)/eco_windows.txt $(LAST_ECO_DIR)/drc_clips

# Picture of the functional ECO's cells and rerouted nets (runs/eco_area.png
# is a copy of it)
ECO_PICTURE_PNG := $(FINAL_DIR)/eco_area.png
eco-picture: $(ECO_PICTURE_PNG)

$(ECO_PICTURE_PNG): $(FINAL_ODB) flow/scripts/eco_picture.tcl
	PIC_ODB=$(FINAL_ODB) PIC_PNG=$@ PIC_CELLS='$(LAST_ECO_CELLS)' PIC_NETS=$(LAST_ECO_DIR)/route/touched_nets.txt \
	QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -exit -gui \
	  -threads $(NUM_THREADS) -log $(@D)/eco_picture.log flow/scripts/eco_picture.tcl

include flow/views.mk

# ============================================================================
# Integration datasheet tables
# ============================================================================

# The view check runs again into the views folder, since check-views keeps no
# report and the datasheet's model figures must be of the views it describes
.PHONY: datasheet
datasheet:
	@test -n "$(RUN)" -a -n "$(COMMIT)" || { echo "datasheet: give RUN=name and COMMIT=hash" >&2; exit 1; }
	$(MAKE) --no-print-directory check-views 2>&1 | tee $(VIEWS_DIR)/check_views.log
	python3 flow/scripts/datasheet.py --build $(BUILD) --final $(FINAL_ODB) --run $(RUN) --commit $(COMMIT) \
	  --out doc/tables --clock-report $(CLOCK_REPORT)

# ============================================================================
# Continuous integration
# ============================================================================

# Every part runs even when an earlier one fails, and any failure fails ci
ci:
	$(MAKE) -k ci-model ci-scripts ci-signoff ci-flow ci-early check-floorplan

ci-model:
	python3 -m pytest -q model/tests

# Flow script tests that need no design: the ECO's slew report reader, the
# functional ECO's register compare and plan, and the cone of the sequencer's start
# count above its lowest bit, which reaches no port (surviving mutant 98),
# with its lowest bit as the control
ci-scripts:
	$(OPENROAD) flow/tests/eco_slew_report.tcl
	$(PIN) flow/tests/eco_compare.sh
	$(PIN) flow/tests/eco_plan.sh
	$(PIN) flow/tests/mutant_cone.sh event_sequencer start_number 9
	$(PIN) flow/tests/mutant_cone.sh event_sequencer start_number 0 load_side load_side_free

ci-signoff:
	signoff run $(SIGNOFF) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-flow: $(GLOBAL_PLACE_ODB)

ci-early: $(GLOBAL_PLACE_ODB)
	signoff run $(SIGNOFF) -j $(NUM_THREADS) --early $(GLOBAL_PLACE_ODB)

CHECK_ODB ?= $(GLOBAL_PLACE_ODB)
check-floorplan: $(CHECK_ODB)
	$(PYROAD) flow/scripts/check_floorplan.py $(CHECK_ODB)

clean-flow:
	rm -rf $(BUILD)
