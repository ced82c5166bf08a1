# Testbench of filbert_iex: Verilator builds it as sign-off does, and
# Poppy runs the same bench in four states

SIM_BUILD   ?= build/verif
SIM_PERIOD  ?= 6.45
SIM_JOBS    ?= 4
SIM_SEED    ?= 1
SIM_RTL     := $(wildcard rtl/*.sv)
SIM_TB      := tb/filbert_iex_tb_pkg.sv tb/filbert_iex_tb.sv
SIM_BIN     := $(SIM_BUILD)/obj/Vfilbert_iex_tb
SIM_FILES   := $(SIM_BUILD)/filbert_iex_tb.f
SIM_RUNS    := "+test=workload" \
               "+test=fiducial" \
               "+test=stalls +seed=1" \
               "+test=stalls +seed=2" \
               "+test=edges" \
               "+test=registration" \
               "+test=phases" \
               "+test=ring" \
               "+test=resets +seed=1" \
               "+test=resets +seed=2" \
               "+test=crossing +period_ns=60" \
               "+test=start_state"

.PHONY: sim sim-one sim-poppy sim-build

$(SIM_FILES): $(SIM_RTL) $(SIM_TB) tb/filbert_iex_tb_tests.svh tb/kit_models.f tools/sim.mk
	mkdir -p $(SIM_BUILD)
	{ echo "-f tb/kit_models.f"; \
	  for f in $(SIM_RTL) $(SIM_TB); do echo $$f; done; } > $@

$(SIM_BIN): $(SIM_FILES)
	verilator --binary --timing -j $(SIM_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module filbert_iex_tb -f $(SIM_FILES) --Mdir $(SIM_BUILD)/obj \
	  -CFLAGS -O1 > $(SIM_BUILD)/verilate.log 2>&1 || { tail -40 $(SIM_BUILD)/verilate.log; exit 1; }

sim-build: $(SIM_BIN)

# Every run with its own log. A run passes on BENCH PASS as its last line,
# not counting the simulator's own closing report lines.
sim: $(SIM_BIN)
	@status=0; for run in $(SIM_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) $$run +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=FAIL; [ "$$(grep -v '^- ' $(SIM_BUILD)/$$name.log | tail -n 1)" = "BENCH PASS" ] && result=PASS; \
	  printf '%-22s %s %6.1f s  %s\n' "$$name" $$result $$(echo "$$end - $$start" | bc) \
	    "$$(grep '^FIGURE' $(SIM_BUILD)/$$name.log | tr '\n' ' ')"; \
	  [ $$result = PASS ] || status=1; \
	done; exit $$status

sim-one: $(SIM_BIN)
	$(SIM_BIN) $(TEST) +period_ns=$(SIM_PERIOD)

sim-poppy: $(SIM_FILES)
	poppy sim -f $(SIM_FILES) --top filbert_iex_tb --seed $(SIM_SEED) --threads $(SIM_JOBS) $(TEST) +period_ns=$(SIM_PERIOD)

# Four-state runs of the project's own checks: FILE_LIST, TOP, LOG
# The run exits 1 on $error, $fatal or a failed assertion.
check_sim = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(SIM_JOBS) > $(3) 2>&1
