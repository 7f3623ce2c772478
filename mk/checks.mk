# verification, sign-off and the CI sequence

SIGNOFF_OUT := build/signoff
PARTITION_RESULTS := build/atu_partition/results/asap7/atu_partition/base
TOP_RESULTS := build/atu_top/results/asap7/atu_top/base

.PHONY: pictures model bench mutants early-partition early-top check-partition check-top check-selftest ci ci-flow

model:
	model/run.sh

bench: $(GRADE)
	signoff run signoff/atu_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

# the bench, coverage and mutants at both levels
mutants: $(GRADE)
	signoff run signoff/atu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_top
	signoff run signoff/atu_partition.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_partition

early-partition: place-partition
	signoff run signoff/atu_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early_partition

early-top: synth-top views-partition-placed
	signoff run signoff/atu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/early_top

check-partition: place-partition
	LEVEL=atu_partition ODB=$(PARTITION_RESULTS)/3_place.odb CONFIG=flow/atu_partition/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-top: place-top
	LEVEL=atu_top ODB=$(TOP_RESULTS)/3_place.odb CONFIG=flow/atu_top/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# the floorplan check must fail on a damaged copy of the placed partition
check-selftest: place-partition
	tests/check_floorplan_selftest.sh $(PARTITION_RESULTS)/3_place.odb

ci-flow: check-partition check-selftest metal-gaps-selftest early-partition early-top

# the function checks and the flow share the machine: they run side by side
ci: $(GRADE)
	$(MAKE) --no-print-directory mutants > build/ci_function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-flow; flow=$$?; \
	wait $$function; status=$$?; \
	cat build/ci_function.log; \
	test $$flow -eq 0 && test $$status -eq 0

# layout pictures for the run records, drawn from the placed databases
pictures:
	ODB=$(PARTITION_RESULTS)/3_place.odb OUT=build/atu_partition_placed.dump openroad -exit -no_init -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/atu_partition_placed.dump runs/atu_partition_placed.png 500
	ODB=$(TOP_RESULTS)/3_place.odb OUT=build/atu_top_placed.dump openroad -exit -no_init -no_splash scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/atu_top_placed.dump runs/atu_top_placed.png 900

# Spacing and bend rules on M1 to M6 and V1 to V5 over the whole partition GDS, short edges
# included, which the sign-off deck leaves out (scripts/metal_gaps.py)
.PHONY: metal-gaps-partition metal-gaps-selftest
metal-gaps-partition: final-partition
	mkdir -p build/metal_gaps
	$(PYTHON_EXE) scripts/metal_gaps.py $(PARTITION_RESULTS)/6_final.gds build/metal_gaps/atu_partition.txt

# the spacing check must fail on each rule's fault and pass a layout drawn at the least spacings
metal-gaps-selftest:
	tests/metal_gaps_selftest.sh

# layout metrics, clock arrival and flat timing on the routed levels
CLOCK_REPORTS := build/clock_report
FLAT_TIMING := build/flat_timing

.PHONY: layout-partition layout-top layout-selftest clock-report-partition clock-report-top \
	clock-report-selftest flat-timing flat-timing-selftest

# the floorplan check runs on the routed database too, for utilization and channels
layout-partition: views-partition
	LEVEL=atu_partition ODB=$(PARTITION_RESULTS)/6_final.odb LEF=$(PARTITION_RESULTS)/atu_partition.lef \
		openroad -exit -no_init -no_splash scripts/check_layout.tcl; layout=$$?; \
	LEVEL=atu_partition ODB=$(PARTITION_RESULTS)/6_final.odb CONFIG=flow/atu_partition/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl; floorplan=$$?; \
	test $$layout -eq 0 && test $$floorplan -eq 0

layout-top: final-top
	LEVEL=atu_top ODB=$(TOP_RESULTS)/6_final.odb \
		openroad -exit -no_init -no_splash scripts/check_layout.tcl; layout=$$?; \
	LEVEL=atu_top ODB=$(TOP_RESULTS)/6_final.odb CONFIG=flow/atu_top/config.mk \
		openroad -exit -no_init -no_splash scripts/check_floorplan.tcl; floorplan=$$?; \
	test $$layout -eq 0 && test $$floorplan -eq 0

# the layout check must fail on a damaged copy of the routed partition
layout-selftest: views-partition
	tests/check_layout_selftest.sh $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/atu_partition.lef

clock-report-partition: final-partition
	for corner in SS FF; do \
		LEVEL=atu_partition CORNER=$$corner FLOW_HOME=$(FLOW_HOME) ODB=$(PARTITION_RESULTS)/6_final.odb \
			SPEF=$(PARTITION_RESULTS)/6_final.spef OUT=$(CLOCK_REPORTS)/atu_partition_$$corner.txt \
			openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl || exit 1; \
	done

# The top adds each partition's registers from the partition's own report, at the clock pin's
# arrival, and reads the partition's timing model of the same corner.
clock-report-top: final-top clock-report-partition
	for corner in SS FF; do \
		view=$$(test $$corner = SS && echo slow || echo fast); \
		LEVEL=atu_top CORNER=$$corner FLOW_HOME=$(FLOW_HOME) ODB=$(TOP_RESULTS)/6_final.odb \
			SPEF=$(TOP_RESULTS)/6_final.spef PARTITION_LIB=$(PARTITION_RESULTS)/atu_partition_$$view.lib \
			PARTITION_REPORT=$(CLOCK_REPORTS)/atu_partition_$$corner.txt OUT=$(CLOCK_REPORTS)/atu_top_$$corner.txt \
			openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl || exit 1; \
	done

# the clock report must fail when the partition's clock port reaches no register
clock-report-selftest: final-partition
	FLOW_HOME=$(FLOW_HOME) tests/clock_report_selftest.sh $(PARTITION_RESULTS)/6_final.odb

# setup at SS and hold at SS and FF in both modes; every run goes ahead after a miss
flat-timing: final-partition final-top
	status=0; \
	for mode in func shift; do \
		for corner in SS FF; do \
			MODE=$$mode CORNER=$$corner FLOW_HOME=$(FLOW_HOME) OUT=$(FLAT_TIMING) \
				TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
				PARTITION_NETLIST=$(PARTITION_RESULTS)/6_final.v PARTITION_SPEF=$(PARTITION_RESULTS)/6_final.spef \
				sta -exit -no_init -no_splash -threads 4 scripts/flat_timing.tcl || status=1; \
		done; \
	done; \
	test $$status -eq 0

# flat timing must fail on the partition with its parasitics scaled up
flat-timing-selftest: final-partition
	FLOW_HOME=$(FLOW_HOME) tests/flat_timing_selftest.sh $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/6_final.spef

# scan shift through every chain of the final netlists, with the chain lists that stitching wrote
.PHONY: scan-shift-partition scan-shift-top scan-shift-partition-selftest scan-shift-top-selftest xcheck xcheck-selftest

scan-shift-partition: final-partition
	scripts/scan_shift.sh partition $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/scan_chains.txt

scan-shift-top: final-partition final-top
	scripts/scan_shift.sh top $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/scan_chains.txt \
		$(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/scan_chains.txt

# the shift simulation must fail on a copy with one chain cut and one order swapped
scan-shift-partition-selftest: final-partition
	tests/scan_shift_selftest.sh partition $(PARTITION_RESULTS)/6_final.odb $(PARTITION_RESULTS)/scan_chains.txt

scan-shift-top-selftest: final-partition final-top
	tests/scan_shift_selftest.sh top $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/scan_chains.txt \
		$(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/scan_chains.txt

# four-state simulation from reset: no control output may be unknown
xcheck:
	scripts/xcheck.sh

# the four-state check must fail when one control flop has no reset
xcheck-selftest:
	tests/xcheck_selftest.sh

# Sign-off from a clean checkout: each level to GDS, the command on it and the project's own
# checks, the partition's before the top's. Each level's checks run side by side once its GDS
# exists. The sign-off output of each level goes to its own folder.
.PHONY: signoff signoff-partition signoff-top

signoff-partition: final-partition views-partition
	signoff run signoff/atu_partition.toml --out $(SIGNOFF_OUT)/atu_partition > build/signoff_partition.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k layout-partition layout-selftest clock-report-partition scan-shift-partition \
		scan-shift-partition-selftest flat-timing-selftest clock-report-selftest > build/checks_partition.log 2>&1; checks=$$?; \
	wait $$run; verdict=$$?; \
	tail -3 build/signoff_partition.log; tail -20 build/checks_partition.log; \
	test $$verdict -eq 0 && test $$checks -eq 0

signoff-top: signoff-partition final-top
	signoff run signoff/atu_top.toml --out $(SIGNOFF_OUT)/atu_top > build/signoff_top.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k layout-top clock-report-top scan-shift-top scan-shift-top-selftest flat-timing \
		xcheck xcheck-selftest > build/checks_top.log 2>&1; checks=$$?; \
	wait $$run; verdict=$$?; \
	tail -3 build/signoff_top.log; tail -20 build/checks_top.log; \
	test $$verdict -eq 0 && test $$checks -eq 0

signoff: signoff-top

# the top's IR feed points for sign-off, from its grid (signoff/atu_top.power.toml is generated)
.PHONY: power-sources-top
power-sources-top: floorplan-top
	ODB=$(TOP_RESULTS)/2_floorplan.odb OUT=signoff/atu_top.power.toml \
		openroad -exit -no_init -no_splash scripts/bump_sources.tcl
