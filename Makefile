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

.PHONY: synth floorplan place cts grt route final early check picture timing ci clean-flow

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
