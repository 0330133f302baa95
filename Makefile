DESIGN := berounka_tmux
YOSYS ?= yosys
OPENROAD ?= openroad

# Levels: berounka_tmux at 12 lanes and the derivative berounka_tmux16, one top module built
# from the same scripts, each in a build folder of its own
LEVEL ?= berounka_tmux
LEVEL_SUFFIX := $(patsubst $(DESIGN)%,%,$(LEVEL))
BUILD := build/flow$(LEVEL_SUFFIX)
ifeq ($(filter $(LEVEL),berounka_tmux berounka_tmux16),)
$(error LEVEL must be berounka_tmux or berounka_tmux16)
endif

# Threads by level. The tools repeat exactly only at a fixed thread count, and both levels
# build side by side in make signoff within the machine's 15 cores.
THREADS_berounka_tmux := 8
THREADS_berounka_tmux16 := 7
THREADS ?= $(THREADS_$(LEVEL))
PLATFORM := $(FLOW_HOME)/platforms/asap7
RTL_FILES := rtl/tmux_pkg.sv $(filter-out rtl/tmux_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/$(DESIGN).func.sdc
SETTINGS := flow/settings.tcl flow/checks.tcl

export THREADS
export LEVEL
export RTL_FILES
export FUNC_SDC

.PHONY: all synth floorplan scan pdn global place ci model formal formal-faults picture flow-faults clean FORCE
.DELETE_ON_ERROR:

all: place

# Liberty, unpacked once for the tools
LIB_NAMES := $(foreach corner,SS FF TT,$(foreach vt,RVT LVT SLVT, \
	asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120 \
	asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122 \
	asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120 \
	asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120 \
	asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123))
LIBS := $(addprefix $(BUILD)/lib/,$(addsuffix .lib,$(LIB_NAMES)))

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(BUILD)/lib/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Stages are redone when the content of their inputs changes, never for a new date alone,
# because the checkout is laid afresh while build/ persists. Each stamp holds the hashes of
# its inputs and the tool versions, and is rewritten only when that list changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@$(1) >> $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

OPENROAD_RUN = $(OPENROAD) -exit -no_init -threads $(THREADS)

# Synthesis
$(BUILD)/synth/inputs.sha: flow/synth.tcl $(SETTINGS) $(RTL_FILES) FORCE | $(LIBS)
	$(call stamp,$(YOSYS) -V)

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(YOSYS) -q -l $(BUILD)/synth/synth.log -c flow/synth.tcl
	@grep -E "Chip area|cells$$" $(BUILD)/synth/stat.txt | tail -2

synth: $(BUILD)/synth/$(DESIGN).v

# Floorplan, scan, power grid, global and detailed placement
$(BUILD)/floorplan/inputs.sha: flow/floorplan.tcl $(SETTINGS) $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl

$(BUILD)/scan/inputs.sha: flow/scan.tcl $(SETTINGS) $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/scan/scan.log flow/scan.tcl

$(BUILD)/pdn/inputs.sha: flow/pdn.tcl $(SETTINGS) $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl

$(BUILD)/global/inputs.sha: flow/global.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/global/$(DESIGN).odb: $(BUILD)/global/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/global/global.log flow/global.tcl

$(BUILD)/place/inputs.sha: flow/place.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/global/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/place/place.log flow/place.tcl

floorplan: $(BUILD)/floorplan/$(DESIGN).odb
scan: $(BUILD)/scan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
global: $(BUILD)/global/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# Continuous integration, for each level: lock, design and bench (with coverage and mutants at 12
# lanes), the flow through placement, the early sign-off checks on the placed database, and the
# floorplan and scan targets. Every step runs even when an earlier one failed, except those that
# need the placed design of their level.
.PHONY: ci-level ci-function ci-place ci-early ci-floorplan
LEVELS := berounka_tmux berounka_tmux16
CI_CHECKS_12 := lock,design,bench,coverage,mutants
CI_CHECKS_16 := lock,design,bench
CI_CHECKS := $(if $(LEVEL_SUFFIX),$(CI_CHECKS_16),$(CI_CHECKS_12))

ci:
	@passed=0; failed=0; \
	for level in $(LEVELS); do \
		placed=yes; \
		for step in ci-function ci-place ci-early ci-floorplan; do \
			if [ $$placed = no ] && [ $$step != ci-function ]; then \
				echo "$$level $$step: not run, placement failed"; \
				failed=$$((failed + 1)); \
				continue; \
			fi; \
			if $(MAKE) --no-print-directory LEVEL=$$level $$step; then \
				passed=$$((passed + 1)); \
			else \
				echo "$$level $$step: failed"; \
				failed=$$((failed + 1)); \
				if [ $$step = ci-place ]; then placed=no; fi; \
			fi; \
		done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/$(LEVEL).toml --only $(CI_CHECKS) --out build/ci$(LEVEL_SUFFIX)/function

ci-place: place

ci-early:
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/$(DESIGN).odb --out build/ci$(LEVEL_SUFFIX)/early

ci-floorplan:
	FLOORPLAN_DESIGN=$(BUILD)/place/$(DESIGN).odb $(OPENROAD_RUN) scripts/check_floorplan.tcl

# Bad inputs for the stage checks that CI relies on: each must be caught
flow-faults: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/faults
	BAD_OUT=$(BUILD)/faults/sdc $(OPENROAD) -exit -no_init tests/faults/flow_checks.tcl

# Layout picture for the README, from the final database without fill and taps
PYTHON_EXE ?= python3

picture: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds
	BOXES_DB=$< BOXES_OUT=$(BUILD)/picture/boxes.txt $(OPENROAD) -exit -no_init scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/picture/boxes.txt runs/layout$(LEVEL_SUFFIX).png
	$(PYTHON_EXE) scripts/route_picture.py $(BUILD)/final/$(DESIGN).gds runs/route$(LEVEL_SUFFIX).png

# Protocol models
model:
	$(MAKE) -C formal/murphi

# Proofs that the surviving mutants reach no output, and their bad inputs. Every folder runs
# even when an earlier one failed.
FORMAL := formal/mutant24 formal/mutant106

formal:
	@status=0; for proof in $(FORMAL); do $(MAKE) -C $$proof || status=1; done; exit $$status

formal-faults:
	@status=0; for proof in $(FORMAL); do $(MAKE) -C $$proof faults || status=1; done; exit $$status

clean:
	rm -rf $(BUILD)

# Scan stitching and clock tree
.PHONY: stitch cts

$(BUILD)/stitch/inputs.sha: flow/stitch.tcl scripts/stitch_scan.tcl $(SETTINGS) $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/stitch/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/stitch/stitch.log flow/stitch.tcl

$(BUILD)/cts/inputs.sha: flow/cts.tcl flow/rx_tree.tcl flow/clock_slew.tcl flow/cts_repair.tcl flow/scan_reorder.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/stitch/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/cts/cts.log flow/cts.tcl
	$(OPENROAD_RUN) -log $(BUILD)/cts/repair.log flow/cts_repair.tcl

stitch: $(BUILD)/stitch/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb

# Routing, fill and streaming
.PHONY: groute droute eco leakage final gds views

$(BUILD)/groute/inputs.sha: flow/groute.tcl flow/timing.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/groute/$(DESIGN).odb: $(BUILD)/groute/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/groute/groute.log flow/groute.tcl

$(BUILD)/droute/inputs.sha: flow/droute.tcl $(SETTINGS) $(BUILD)/groute/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/droute/$(DESIGN).odb: $(BUILD)/droute/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/droute/droute.log flow/droute.tcl

$(BUILD)/eco/inputs.sha: flow/extract.tcl flow/eco.tcl flow/clock_slew.tcl flow/names.tcl flow/timing.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/droute/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/eco/extract.log flow/extract.tcl
	@for round in 1 2; do \
		attempt=1; \
		while :; do \
			log=$(BUILD)/eco/eco$$( [ $$round -eq 1 ] || echo $$round )$$( [ $$attempt -eq 1 ] || echo _attempt$$attempt ).log; \
			echo "ECO_ROUND=$$round ECO_ATTEMPT=$$attempt $(OPENROAD_RUN) -log $$log flow/eco.tcl"; \
			ECO_ROUND=$$round ECO_ATTEMPT=$$attempt $(OPENROAD_RUN) -log $$log flow/eco.tcl; \
			status=$$?; \
			[ $$status -eq 3 ] && [ $$attempt -lt 4 ] || break; \
			attempt=$$((attempt + 1)); \
		done; \
		[ $$status -eq 0 ] || exit 1; \
	done

# Leakage recovery on the routed, repaired design
$(BUILD)/leakage/inputs.sha: flow/leakage.tcl flow/timing.tcl flow/clock_slew.tcl $(SETTINGS) $(FUNC_SDC) $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/leakage/$(DESIGN).odb: $(BUILD)/leakage/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/leakage/leakage.log flow/leakage.tcl

$(BUILD)/final/inputs.sha: flow/final.tcl flow/names.tcl $(SETTINGS) $(BUILD)/leakage/$(DESIGN).odb FORCE
	$(call stamp,$(OPENROAD) -version)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(OPENROAD_RUN) -log $(BUILD)/final/final.log flow/final.tcl

$(BUILD)/final/gds.sha: scripts/write_gds.py $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$(PYTHON_EXE) -c "import klayout.db; print(klayout.db.__version__)")

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/gds.sha
	$(PYTHON_EXE) scripts/write_gds.py $(BUILD)/final/$(DESIGN).def $@ > $(BUILD)/final/gds.log 2>&1 || (cat $(BUILD)/final/gds.log; false)
	@tail -2 $(BUILD)/final/gds.log

# Hand-off views
# The timing models are written one corner a session (flow/views.tcl); the abstract with the
# typical one. The layout, netlist, parasitics and both modes' constraints are copied beside them.
VIEWS := $(BUILD)/views
SHIFT_SDC := constraints/$(DESIGN).shift.sdc

$(VIEWS)/inputs.sha: flow/views.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).gds FORCE
	$(call stamp,$(OPENROAD) -version)

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/inputs.sha
	for corner in SS TT FF; do \
		VIEW_CORNER=$$corner $(OPENROAD_RUN) -log $(VIEWS)/$$corner.log flow/views.tcl > /dev/null || exit 1; \
		grep -q "^timing model: " $(VIEWS)/$$corner.log || exit 1; \
	done
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).spef $(VIEWS)/
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
	@ls $(VIEWS)

views: $(VIEWS)/$(DESIGN).lef

# Views read-back: the block's own port timing at each corner from the final layout, then the
# abstract, the model and the netlist placed twice in a small top and compared with it
.PHONY: views-check views-faults
VIEWS_CHECK := $(VIEWS)/check

views-check: $(VIEWS)/$(DESIGN).lef
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	for corner in SS TT FF; do \
		rm -f $(VIEWS_CHECK)/block_$$corner.txt $(VIEWS_CHECK)/views_$$corner.rpt; \
		if ! VIEW_CORNER=$$corner $(OPENROAD_RUN) -log $(VIEWS_CHECK)/block_$$corner.log scripts/views_block.tcl > /dev/null; then \
			echo "FAIL  block timing at $$corner, see $(VIEWS_CHECK)/block_$$corner.log"; \
			status=1; \
		fi; \
		VIEW_CORNER=$$corner $(OPENROAD) -exit -no_init scripts/views_check.tcl > $(VIEWS_CHECK)/views_$$corner.log 2>&1 || status=1; \
		cat $(VIEWS_CHECK)/views_$$corner.rpt 2>/dev/null || { echo "FAIL  no read-back report at $$corner, see $(VIEWS_CHECK)/views_$$corner.log"; status=1; }; \
		echo; \
	done; \
	exit $$status

# Bad views for the read-back: each must make it fail
views-faults: $(VIEWS)/$(DESIGN).lef
	OPENROAD=$(OPENROAD) tclsh tests/faults/views_faults.tcl

groute: $(BUILD)/groute/$(DESIGN).odb
droute: $(BUILD)/droute/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
leakage: $(BUILD)/leakage/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

# Hold buffers by path class, endpoint clock and the stage that added them, from the database
# of HOLD_STAGE (cts, groute or eco), printed and written beside it
.PHONY: hold-report hold-faults
HOLD_STAGE ?= eco

hold-report:
	HOLD_STAGE=$(HOLD_STAGE) $(OPENROAD_RUN) scripts/hold_report.tcl

# A hold buffer that cannot be classed must fail the report
hold-faults:
	$(OPENROAD) -exit -no_init tests/faults/hold_buffer_fault.tcl
	@if HOLD_STAGE=cts HOLD_DB=$(BUILD)/faults/hold.odb $(OPENROAD_RUN) scripts/hold_report.tcl > $(BUILD)/faults/hold.log 2>&1; then \
		echo "hold report passed a buffer that it cannot class"; exit 1; \
	fi
	@grep -E "^unclassed|not classed" $(BUILD)/faults/hold.log
	@echo "caught: hold buffer without a hold path"

# Sign-off
# Both levels build and sign off side by side, each at its own thread count and with its output
# in build/signoff_LEVEL.log, whose verdict lines are printed when the level ends. For one
# level, the sign-off command judges the routed design in both modes, and the project's own
# checks then run on the final layout with its parasitics, followed by the views read-back.
# Each check prints one PASS or FAIL line.
.PHONY: signoff signoff-level signoff-run checks power-report power-table lane-report
FINAL := $(BUILD)/final

signoff:
	@mkdir -p build
	@$(MAKE) --no-print-directory -k -j2 $(addprefix signoff-,$(LEVELS))

$(addprefix signoff-,$(LEVELS)): signoff-%:
	@echo "$*: make signoff-level LEVEL=$* THREADS=$(THREADS_$*), output in build/signoff_$*.log"
	@$(MAKE) --no-print-directory LEVEL=$* THREADS=$(THREADS_$*) signoff-level > build/signoff_$*.log 2>&1; \
	status=$$?; \
	grep -E "^(SIGNOFF |PASS |FAIL |checks: )" build/signoff_$*.log | sed "s/^/$*: /"; \
	exit $$status

signoff-level: gds views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS)

checks:
	@passed=0; failed=0; \
	for check in \
		"tclsh scripts/scan_shift_sim.tcl $(FINAL)/$(DESIGN).v $(BUILD)/cts/chains.txt" \
		"tclsh scripts/xprop_sim.tcl $(FINAL)/$(DESIGN).v" \
		"tclsh scripts/clock_report.tcl" \
		"$(OPENROAD) -exit -no_init scripts/area_report.tcl" \
		"tclsh scripts/power_ratio.tcl"; do \
		echo "== $$check"; \
		if $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Per-lane skew report, from the clock report of every corner on the final layout
REPORT_RUN ?= commit $(shell git rev-parse --short HEAD)

lane-report:
	-tclsh scripts/clock_report.tcl > /dev/null
	REPORT_RUN="$(REPORT_RUN)" tclsh scripts/lane_report.tcl runs/lane_skew$(LEVEL_SUFFIX).rst

# Idle and full-load power by unit, kind, threshold voltage, root gate, hold buffers and
# padding, from the activity that the power ratio check leaves. power-table also renews
# runs/power_ratio.txt (power_ratio16.txt for the derivative), and only from extracted
# parasitics.
POWER_LOG := build/checks$(LEVEL_SUFFIX)/power/report.log

power-report:
	$(OPENROAD) -exit -no_init -threads 4 -log $(POWER_LOG) scripts/power_units.tcl
	@grep -q "^power breakdown: every section printed" $(POWER_LOG)

power-table:
	POWER_TABLE=runs/power_ratio$(LEVEL_SUFFIX).txt POWER_BREAKDOWN=runs/power_breakdown$(LEVEL_SUFFIX).txt \
		$(MAKE) --no-print-directory power-report
