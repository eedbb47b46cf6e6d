RELEASE_BUILD := $(BUILD)/release
RELEASE_JOBS  ?= 3

.PHONY: coverage coverage-bad

# LINE COVERAGE
# The coverage build of the testbench runs behind a small script so that
# every case writes its own data file, which a case that crashes does not.
COVERAGE_BUILD := $(RELEASE_BUILD)/coverage

coverage:
	rm -rf $(COVERAGE_BUILD)/data $(COVERAGE_BUILD)/Vtb_top.bin $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/report.txt
	$(MAKE) --no-print-directory top-build TOP_BUILD=$(COVERAGE_BUILD) TOP_VERILATOR_OPTIONS=--coverage-line
	mv $(COVERAGE_BUILD)/Vtb_top $(COVERAGE_BUILD)/Vtb_top.bin
	cp tb/release/coverage_run.sh $(COVERAGE_BUILD)/Vtb_top
	mkdir -p $(COVERAGE_BUILD)/data
	status=0; \
	TOP_JOBS=$(RELEASE_JOBS) tb/top/run_cases.sh $(COVERAGE_BUILD) $(TOP_CASE_SECONDS) $(TOP_CASES) > $(COVERAGE_BUILD)/cases.txt || status=1; \
	grep -v '^\(MEASURE\|BAR\)' $(COVERAGE_BUILD)/cases.txt; \
	for case_file in $(TOP_CASES); do \
		test -s $(COVERAGE_BUILD)/data/$$(basename $$case_file .txt).dat || { echo "coverage: $$case_file wrote no data"; status=1; }; \
	done; \
	verilator_coverage --write $(COVERAGE_BUILD)/merged.dat $(COVERAGE_BUILD)/data/*.dat || status=1; \
	verilator_coverage --annotate $(COVERAGE_BUILD)/annotated $(COVERAGE_BUILD)/merged.dat > /dev/null || status=1; \
	python3 tb/release/coverage_report.py $(COVERAGE_BUILD)/merged.dat --output $(COVERAGE_BUILD)/report.txt || status=1; \
	exit $$status

# A missing data file and a line that does not parse must each stop the report.
coverage-bad:
	mkdir -p $(RELEASE_BUILD)/bad
	rm -f $(RELEASE_BUILD)/bad/missing.dat
	! python3 tb/release/coverage_report.py $(RELEASE_BUILD)/bad/missing.dat > $(RELEASE_BUILD)/bad/missing.txt
	grep -q "cannot read" $(RELEASE_BUILD)/bad/missing.txt
	printf '# SystemC::Coverage-3\nC truncated\n' > $(RELEASE_BUILD)/bad/garbled.dat
	! python3 tb/release/coverage_report.py $(RELEASE_BUILD)/bad/garbled.dat > $(RELEASE_BUILD)/bad/garbled.txt
	grep -q "does not parse" $(RELEASE_BUILD)/bad/garbled.txt
	@echo "coverage-bad: missing and garbled coverage data both stopped the report"
