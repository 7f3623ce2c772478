FLOW_HOME ?= /opt/orfs/flow
# Python with the klayout module
PYTHON_EXE ?= /opt/eda/bin/python3
export PYTHON_EXE
NUM_CORES := 8

KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
GRADE := build/grade/graded.txt

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin, and the RVT cells are loaded only as the ports' driving cell.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) PROJECT=$(CURDIR) NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'
PARTITION = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/atu_partition/config.mk WORK_HOME=$(CURDIR)/build/atu_partition
TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/atu_top/config.mk WORK_HOME=$(CURDIR)/build/atu_top

.PHONY: grade synth-partition floorplan-partition place-partition cts-partition route-partition \
	final-partition views-partition views-partition-placed synth-top floorplan-top place-top cts-top route-top final-top

grade: $(GRADE)

$(GRADE): scripts/grade_liberty.tcl
	tclsh scripts/grade_liberty.tcl $(KIT_LIBERTY) build/grade

# partition
synth-partition: $(GRADE)
	$(PARTITION) synth

floorplan-partition: $(GRADE)
	$(PARTITION) floorplan

place-partition: $(GRADE)
	$(PARTITION) place

cts-partition: $(GRADE)
	$(PARTITION) cts

route-partition: $(GRADE)
	$(PARTITION) route

final-partition: $(GRADE)
	$(PARTITION) finish

# The top reads the routed partition through an abstract and a timing model for each corner.
# Each model is written in a session with its corner alone, because with several loaded the fast
# model takes the slow clock to output delays.
views-partition: final-partition
	for corner in slow typical fast; do \
		$(PARTITION) CORNERS=$$corner VIEW_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=7_views_$$corner run || exit 1; \
	done

# Views from the placed partition serve the top's early checks in CI, ahead of routing.
views-partition-placed: place-partition
	for corner in slow typical fast; do \
		$(PARTITION) CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=3_place RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl \
			RUN_LOG_NAME_STEM=7_views_placed_$$corner run || exit 1; \
	done

# top
# The top's netlist needs no partition views, which only its database needs.
synth-top: $(GRADE)
	$(TOP) $(CURDIR)/build/atu_top/results/asap7/atu_top/base/1_2_yosys.v

floorplan-top: $(GRADE) views-partition
	$(TOP) floorplan

place-top: $(GRADE) views-partition
	$(TOP) place

cts-top: $(GRADE) views-partition
	$(TOP) cts

route-top: $(GRADE) views-partition
	$(TOP) route

final-top: $(GRADE) views-partition
	$(TOP) finish

include mk/checks.mk
