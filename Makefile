# Samarinda-MAR build

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
ROOT := $(CURDIR)
FLOW_WORK = $(ROOT)/build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/smar/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK)
PLACED = $(RESULTS)/3_place.odb
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

.PHONY: synth floorplan place cts grt route final eco handoff signoff early check picture timing ci clean-flow

# Flow stages. Each first drops the earliest result whose inputs changed,
# and the flow then runs every stage from there on.
STALE = flow/stale_stages.sh $(RESULTS) $(FLOW_WORK)/hashes

synth floorplan place cts grt route:
	$(STALE)
	$(ORFS) $@

final:
	$(STALE)
	$(ORFS) finish

$(PLACED): place

# Timing ECO on the routed layout, as a flow variant of its own that starts
# from the final layout and the sign-off command's extraction of it
ECO = $(FLOW_WORK)/results/ihp-sg13g2/smar/eco

eco: final
	$(STALE)
	if [ ! -f $(ECO)/6_final.odb ] || [ ! -f $(ECO)/6_final.gds ]; then \
	  rm -rf $(ECO) && mkdir -p $(ECO) && \
	  cp $(RESULTS)/6_final.odb $(ECO)/5_eco_start.odb && \
	  cp $(RESULTS)/6_final.sdc $(ECO)/5_eco_start.sdc && \
	  signoff run -j 8 signoff/smar.toml --only parasitics -D results=$(RESULTS) --out build/signoff/eco_start && \
	  cp build/signoff/eco_start/parasitics/slow_1p08V_125C.spef $(ECO)/5_eco_start_slow.spef && \
	  cp build/signoff/eco_start/parasitics/fast_1p32V_m40C.spef $(ECO)/5_eco_start_fast.spef && \
	  cp $(RESULTS)/1_2_yosys.v $(RESULTS)/scan_chains.txt $(ECO)/ && \
	  $(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco run && \
	  test -f $(ECO)/6_1_fill.odb && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  test -f $(ECO)/6_final.gds; \
	fi

# Hand-off views: GDS, abstract, netlist, parasitics, chain order, and a
# Liberty model and the constraints of each mode
HANDOFF = build/handoff
MODES = func shift capture bist tap

handoff: eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(ECO)/6_final.gds $(HANDOFF)/smar.gds
	cp $(ECO)/6_final.v $(HANDOFF)/smar.v
	cp $(ECO)/6_final.spef $(HANDOFF)/smar.spef
	cp $(ECO)/scan_chains.txt $(HANDOFF)/smar_scan_chains.txt
	for mode in $(MODES); do \
	  for corner in slow fast; do \
	    SMAR_MODE=$$mode SMAR_CORNER=$$corner SMAR_HANDOFF=$(HANDOFF) SMAR_ODB=$(ECO)/6_final.odb \
	      SMAR_SPEF=$(ECO)/6_final.spef openroad -no_init -exit scripts/handoff_view.tcl || exit 1; \
	  done; \
	done

# Sign-off: the flow to GDS, the sign-off command, and the project's own
# checks of what the command does not measure. Every step runs, and the
# target fails if any of them failed.
FINAL = $(ECO)/6_final.odb
OWN_CHECKS = \
	"SMAR_ODB=$(PLACED) openroad -no_init -exit scripts/check_floorplan.tcl" \
	"SMAR_AFTER_PLACEMENT=1 SMAR_ODB=$(FINAL) openroad -no_init -exit scripts/check_floorplan.tcl" \
	"SMAR_ODB=$(FINAL) openroad -no_init -exit scripts/check_chains.tcl" \
	"python3 scripts/scan_shift.py" \
	"python3 scripts/four_state.py" \
	"scripts/clock_check.sh $(FINAL)" \
	"scripts/power_sim.sh && openroad -no_init -no_splash -exit scripts/ir_drop.tcl"

signoff: eco
	@failed=""; \
	signoff run -j 8 signoff/smar.toml || failed="$$failed signoff"; \
	for step in $(OWN_CHECKS); do \
	  echo "signoff: $$step"; \
	  sh -c "$$step" || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: the command and every own check passed"

# Constraints in every mode and corner, on the placed database
early: $(PLACED)
	signoff run -j 8 signoff/smar.toml --early $(PLACED) --out build/signoff/early

# Floorplan, layer and scan targets on the placed database
check: $(PLACED)
	SMAR_ODB=$(PLACED) openroad -no_init -exit scripts/check_floorplan.tcl
	SMAR_ODB=$(PLACED) openroad -no_init -exit scripts/check_chains.tcl

# Placement picture
picture: $(PLACED)
	SMAR_ODB=$(PLACED) SMAR_BOXES=$(FLOW_WORK)/smar_place.boxes openroad -no_init -exit scripts/layout_boxes.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_WORK)/smar_place.boxes $(FLOW_WORK)/smar_place.png

# Continuous integration: sources and bench, then the flow through placement
# with its constraint and floorplan checks
ci:
	signoff run -j 8 signoff/smar.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory early check

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Placed timing at both corners, with the worst paths at the slow one
timing: $(PLACED)
	$(ORFS) RUN_SCRIPT=$(ROOT)/scripts/placed_timing.tcl run
