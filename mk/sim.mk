# testbench of the top on the RTL: one run per entry of SIM_RUNS, each a plusarg +test=NAME

# SIM_TOP=mll_top_rt builds the same bench around the extended-reach top, in a folder of its own
SIM_TOP ?= mll_top
$(if $(filter-out mll_top mll_top_rt,$(SIM_TOP)),$(error SIM_TOP is $(SIM_TOP), not mll_top or mll_top_rt))
SIM_DIR := build/sim$(if $(filter mll_top_rt,$(SIM_TOP)),_rt)
SIM_DEFINES := MLL_BENCH_MORE_RUNS $(if $(filter mll_top_rt,$(SIM_TOP)),MLL_RT)
# the first twelve are sign-off's bench runs (design.json), which hold at most twelve; the rest run here
# and in CI alone
SIM_RUNS_SIGNOFF := workload crc_replay ack_refresh core_reset lane_stuck half_low half_high skew_deskew apb_reset \
                    offsets far_retrain far_give_up
SIM_RUNS_MORE := done_ack replay_level payload_sync echo_phases apb_irq port_ready replay_timer nak_training \
                 late_lane far_restart done_sample nak_half flit_markers active_echo stale_far_init far_idle \
                 far_flits_bad set_skew short_select
SIM_RUNS := $(SIM_RUNS_SIGNOFF) $(SIM_RUNS_MORE)
SIM_PERIOD_NS ?= 1
SIM_SEED ?= 1

# the kit's clock gate cell is modelled here, because sign-off brings its own
SIM_CELLS := $(sort $(wildcard tb/cells/*.sv))
SIM_MODELS := $(sort $(wildcard rtl/models/*.sv))
SIM_BENCH := $(shell cat tb/files.f)
SIM_FILES = $(RTL_$(SIM_TOP)) $(SIM_MODELS) $(SIM_CELLS) $(SIM_BENCH)

VERILATOR ?= verilator
# the generated C++ is compiled without optimisation: at -Os its build takes about 21 minutes, at
# -O0 about one, and the runs take about three times as long
SIM_CXX_OPT ?= -O0
SIM_VERILATOR_FLAGS = --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                       --top-module mll_tb $(addprefix -I,$(RTL_INCDIRS)) $(addprefix +define+,$(SIM_DEFINES)) \
                       -MAKEFLAGS "OPT_FAST=$(SIM_CXX_OPT) OPT_SLOW=$(SIM_CXX_OPT) OPT_GLOBAL=$(SIM_CXX_OPT)"

.PHONY: sim sim-4state sim-build

sim-build: $(SIM_DIR)/verilator/mll_tb

# mk/synth.mk, which lists the RTL, is read after this file, so the build depends on every RTL file
$(SIM_DIR)/verilator/mll_tb: $(wildcard rtl/*/*.sv rtl/*/*.svh) $(SIM_MODELS) $(SIM_CELLS) $(SIM_BENCH) tb/files.f mk/sim.mk
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator -o mll_tb $(SIM_FILES) \
	  > $(SIM_DIR)/build.log 2>&1 || { grep -A4 '%Error' $(SIM_DIR)/build.log | head -40; exit 1; }

# a run passes when its last line is BENCH PASS and no line says BENCH FAIL; the simulators'
# own closing lines ('- ...' or 'name: ...') are left out
sim_verdict = last=$$(grep -v '^- \|^[a-z]*: ' $(1) | tail -1); \
  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1) && [ $$rc -eq 0 ]; then \
    passed=$$((passed + 1)); echo "PASS $$run"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $$run ($(1)):"; grep -m 5 'BENCH FAIL\|%Error\|Assertion' $(1) | sed 's/^/    /'; \
  fi

# apb_irq powers up with every register at 1, the nearest a two-state simulator comes to X
SIM_ARGS_apb_irq := +verilator+rand+reset+1

sim: $(SIM_DIR)/verilator/mll_tb
	@passed=0; failed=0; \
	$(foreach run,$(SIM_RUNS),args_$(run)='$(SIM_ARGS_$(run))';) \
	for run in $(SIM_RUNS); do \
	  eval args=\$$args_$$run; \
	  timeout 120 $(SIM_DIR)/verilator/mll_tb +test=$$run +period_ns=$(SIM_PERIOD_NS) $$args > $(SIM_DIR)/$$run.log 2>&1; \
	  rc=$$?; \
	  $(call sim_verdict,$(SIM_DIR)/$$run.log); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the same runs in the four-state simulator of tools/tools.mk
sim-4state:
	@mkdir -p $(SIM_DIR)/4state
	@printf '%s\n' $(addprefix +define+,$(SIM_DEFINES)) $(addprefix +incdir+,$(RTL_INCDIRS)) $(SIM_FILES) > $(SIM_DIR)/4state/files.f
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  timeout 1200 $(SIM_RUN) -f $(SIM_DIR)/4state/files.f --timescale 1ns/1ps --top mll_tb --seed $(SIM_SEED) \
	    +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/4state/$$run.log 2>&1; \
	  rc=$$?; \
	  $(call sim_verdict,$(SIM_DIR)/4state/$$run.log); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the scoreboard must fail against a far end broken on purpose: a payload lost, repeated or
# corrupted on delivery
SIM_FAULTS := drop duplicate corrupt

.PHONY: sim-broken

sim-broken: $(SIM_DIR)/verilator/mll_tb
	@passed=0; failed=0; \
	for fault in $(SIM_FAULTS); do \
	  $(SIM_DIR)/verilator/mll_tb +test=workload +fault=$$fault +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/broken-$$fault.log 2>&1; \
	  if grep -q 'BENCH FAIL .*to_far: payload' $(SIM_DIR)/broken-$$fault.log; then \
	    passed=$$((passed + 1)); echo "PASS $$fault: $$(grep -m 1 'BENCH FAIL' $(SIM_DIR)/broken-$$fault.log)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$fault: the scoreboard did not notice"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
