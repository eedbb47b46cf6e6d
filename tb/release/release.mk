RELEASE_BUILD := $(BUILD)/release
RELEASE_JOBS  ?= 3

.PHONY: coverage coverage-bad netlist-build netlist-smoke netlist-smoke-bad four-state-build four-state four-state-bad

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

# NETLIST SMOKE TEST
# The flow's own netlist runs in the top-level testbench with the cell models
# of the yosys installation. cells_sim.v holds only a parameter shell for
# DP16KD, so the files it includes are read instead, beside our DP16KD model.
# Our TRELLIS_IO model is read ahead of the one in common_sim.vh, which
# Verilator rejects because it tests T for a floating value, and -Wno-MODDUP
# keeps the first.
# A netlist has no match unit for the commit probe, so the cases are ones whose
# frames commit in the order they were sent.
NETLIST_BUILD  := $(RELEASE_BUILD)/netlist
NETLIST        := $(FLOW_BUILD)/synth/tme_top_syn.v
NETLIST_MODELS  = tb/release/DP16KD.sv tb/release/TRELLIS_IO.sv $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh $(YOSYS_DATDIR)/simcells.v $(SIM_FILES)
NETLIST_CASES  ?= $(addsuffix .txt,$(addprefix tests/cases/,top_full_posted_list top_link_length_error top_link_lost_nak \
                    top_mixed_drift_skew top_model_header_timeout top_model_lost_last_frame top_model_stale_slot \
                    top_post_between_fragments top_r12_slots top_r1_early_header top_r2_duplicate_headers top_r4_slot_reuse \
                    top_split_change top_truncation top_wildcards_behind_specific))
NETLIST_CASE_SECONDS ?= 600

NETLIST_INPUTS  = $(NETLIST) $(NETLIST_MODELS) tb/top/tb_dpi_pkg.sv tb/top/tb_top.sv $(TOP_TB_CPP) $(wildcard tb/top/*.h refmodel/*.h)

# The build takes about half an hour, so it is redone only when an input changes.
$(NETLIST_BUILD)/inputs.sha: flow-force $(FLOW_BUILD)/synth/tme_top.json
	@test -n "$(YOSYS_DATDIR)" || { echo "netlist-build: yosys-config not found"; exit 1; }
	$(call content_hash,$@,$(NETLIST_MODELS),$(NETLIST_INPUTS))

$(NETLIST_BUILD)/Vtb_top: $(NETLIST_BUILD)/inputs.sha
	test -s $(NETLIST)
	$(MAKE) --no-print-directory top-build TOP_BUILD=$(NETLIST_BUILD) TOP_RTL=$(NETLIST) TOP_SIM="$(NETLIST_MODELS)" TOP_PROBE= \
		TOP_VERILATOR_OPTIONS="-DTB_NO_FORCE -I$(YOSYS_DATDIR)/ecp5 -Wno-SPECIFYIGN -Wno-MODDUP"

netlist-build: $(NETLIST_BUILD)/Vtb_top

netlist-smoke: netlist-build
	TB_NO_PROBE=1 TOP_JOBS=$(RELEASE_JOBS) tb/top/run_cases.sh $(NETLIST_BUILD) $(NETLIST_CASE_SECONDS) $(NETLIST_CASES)

# The planted wrong expectation must fail on the netlist as it does on the RTL.
netlist-smoke-bad: netlist-build
	! TB_NO_PROBE=1 KNOWN_MISSES=/dev/null tb/top/run_cases.sh $(NETLIST_BUILD) $(NETLIST_CASE_SECONDS) tests/cases/plant_top_expectation.txt
	grep -q "^  ERROR .*(address expected" $(NETLIST_BUILD)/logs/plant_top_expectation.log
	@echo "netlist-smoke-bad: the planted expectation was caught"

# FOUR-STATE RUN
# Icarus cannot compile several RTL files, so it runs yosys's elaboration of
# the RTL (read_slang and proc, no optimisation), with the C++ testbench
# behind VPI. The strict run starts every register and memory unknown. The
# configured run starts them at their configuration value, as the device
# does, except released_memory, which has no reset and starts unknown.
FOUR_STATE_BUILD   := $(RELEASE_BUILD)/four_state
FOUR_STATE_CASE    ?= tests/cases/top_truncation.txt
FOUR_STATE_SECONDS ?= 1200
# The match unit places some LUT4 cells by hand, which stay black boxes in the
# elaboration, so the device LUT model is read with the simulation models.
FOUR_STATE_SV       = tb/release/tb_vpi_pkg.sv $(filter-out sim/ecp5/tb_ecp5_loop.sv,$(SIM_FILES)) $(YOSYS_DATDIR)/ecp5/common_sim.vh
VPI_INCLUDE         = $(filter -I%iverilog,$(shell iverilog-vpi --cflags))
VPI_LIBS            = $(shell iverilog-vpi --ldflags) $(shell iverilog-vpi --ldlibs)

FOUR_STATE_INPUTS = $(RTL_FILES) tb/release/four_state.ys tb/release/memory_init_loops.py tb/release/vpi_bridge.cpp \
                    tb/release/four_state_monitor.sv $(FOUR_STATE_SV) tb/top/tb_top.sv $(TOP_TB_CPP) $(wildcard tb/top/*.h refmodel/*.h)

$(FOUR_STATE_BUILD)/inputs.sha: flow-force
	$(call content_hash,$@,$(TOOLS_ID) $(FOUR_STATE_INPUTS),$(FOUR_STATE_INPUTS))

$(FOUR_STATE_BUILD)/done: $(FOUR_STATE_BUILD)/inputs.sha
	@for tool in yosys iverilog iverilog-vpi vvp g++; do command -v $$tool > /dev/null || { echo "four-state: no $$tool"; exit 1; }; done
	@test -n "$(VPI_INCLUDE)" || { echo "four-state: iverilog-vpi gives no include folder"; exit 1; }
	rm -f $@ $(FOUR_STATE_BUILD)/*.v $(FOUR_STATE_BUILD)/*.vvp $(FOUR_STATE_BUILD)/*.vpi $(FOUR_STATE_BUILD)/*.log
	printf '%s\n' -DSYNTHESIS $(YOSYS_DATDIR)/ecp5/cells_bb.v $(abspath $(RTL_FILES)) --top tme_top > $(FOUR_STATE_BUILD)/rtl.f
	cd $(FOUR_STATE_BUILD) && TMPDIR=/tmp yosys -q -l elaborate.log -p "script $(abspath tb/release/four_state.ys); \
		write_verilog -noattr strict.v; setundef -zero -init -params; write_verilog -noattr configured_words.v"
	python3 tb/release/memory_init_loops.py $(FOUR_STATE_BUILD)/configured_words.v $(FOUR_STATE_BUILD)/configured.v
	g++ -std=c++17 -O2 -shared -fPIC $(VPI_INCLUDE) -Irefmodel -Itb/top $(TOP_TB_CPP) tb/release/vpi_bridge.cpp \
		-o $(FOUR_STATE_BUILD)/tb_top.vpi $(VPI_LIBS)
	for start in strict configured; do \
		iverilog -g2012 -DTB_NO_FORCE -I$(YOSYS_DATDIR)/ecp5 -s tb_top -s four_state_monitor -o $(FOUR_STATE_BUILD)/$$start.vvp $(FOUR_STATE_SV) \
			$(FOUR_STATE_BUILD)/$$start.v tb/top/tb_top.sv tb/release/four_state_monitor.sv > $(FOUR_STATE_BUILD)/$$start.build.log 2>&1 \
			|| { grep -v "sorry: constant selects" $(FOUR_STATE_BUILD)/$$start.build.log | tail -20; exit 1; }; \
	done
	touch $@

four-state-build: $(FOUR_STATE_BUILD)/done

# A run passes only on the PASS line of the monitor, which a run that stops
# early never prints. The case verdict is printed beside it.
four-state-run = TB_NO_PROBE=1 timeout $(FOUR_STATE_SECONDS) vvp -n -M $(FOUR_STATE_BUILD) -m tb_top $(FOUR_STATE_BUILD)/$(1).vvp \
	+case=$(FOUR_STATE_CASE) +released_unknown $(2) > $(FOUR_STATE_BUILD)/$(1)$(3).log 2>&1; \
	echo "$(1)$(3): exit $$?"; grep -E "^FOUR-STATE|^CASE" $(FOUR_STATE_BUILD)/$(1)$(3).log | tail -30

four-state: four-state-build
	status=0; \
	for start in strict configured; do \
		$(call four-state-run,$$start,,); \
		grep -q "^FOUR-STATE .* no unknowns: PASS" $(FOUR_STATE_BUILD)/$$start.log || status=1; \
	done; \
	exit $$status

four-state-bad: four-state-build
	$(call four-state-run,configured,+plant_unknown,_planted)
	! grep -q "^FOUR-STATE .* no unknowns: PASS" $(FOUR_STATE_BUILD)/configured_planted.log
	grep -q "^FOUR-STATE unknown on sram_clk/ce_n/we_n" $(FOUR_STATE_BUILD)/configured_planted.log
	@echo "four-state-bad: the unknown forced onto sram_we_n was reported"
