# verification, sign-off and the CI sequence

SIGNOFF_OUT := build/signoff
PARTITION_RESULTS := build/atu_partition/results/asap7/atu_partition/base
TOP_RESULTS := build/atu_top/results/asap7/atu_top/base

.PHONY: pictures model bench mutants early-partition early-top check-partition check-top check-selftest ci ci-flow

model:
	model/run.sh

bench: $(GRADE)
	signoff run signoff/atu_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

# the bench, coverage-free, with mutants at both levels
mutants: $(GRADE)
	signoff run signoff/atu_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_top
	signoff run signoff/atu_partition.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_partition

early-partition: place-partition
	signoff run signoff/atu_partition.toml --early $(PARTITION_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early_partition

early-top: synth-top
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

ci-flow: check-partition check-selftest early-partition early-top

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
