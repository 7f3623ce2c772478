FLOW_HOME ?= /opt/orfs/flow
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

.PHONY: grade synth-partition floorplan-partition place-partition views-partition synth-top floorplan-top place-top

grade: $(GRADE)

$(GRADE): scripts/grade_liberty.tcl
	tclsh scripts/grade_liberty.tcl $(KIT_LIBERTY) build/grade

synth-partition: $(GRADE)
	$(PARTITION) synth

floorplan-partition: $(GRADE)
	$(PARTITION) floorplan

place-partition: $(GRADE)
	$(PARTITION) place

# The top reads the placed partition through an abstract and a timing model for each corner.
# Each model is written in a session with its corner alone, because with both loaded the fast
# model takes the slow clock to output delays.
views-partition: place-partition
	$(PARTITION) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract
	$(PARTITION) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract

# The top's netlist needs no partition views, which only its database needs.
synth-top: $(GRADE)
	$(TOP) $(CURDIR)/build/atu_top/results/asap7/atu_top/base/1_2_yosys.v

floorplan-top: $(GRADE) views-partition
	$(TOP) floorplan

place-top: $(GRADE) views-partition
	$(TOP) place

include mk/checks.mk
