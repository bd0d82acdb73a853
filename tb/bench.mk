TB_DIR := build/tb
TB_BIN := $(TB_DIR)/obj/Vcru_tb
TB_JOBS := 4

TB_RTL := $(shell jq -r '.files[]' design.json)
TB_FILES := tb/cru_ref_model.sv tb/cru_tb_scheduler.sv tb/cru_tb_engine.sv tb/cru_tb_traffic.sv \
  tb/cru_tb_pins.sv tb/cru_tb_tests.sv tb/cru_tb.sv
TB_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv tb/models/ICGx4_ASAP7_75t_L.sv
TB_PERIOD := $(shell jq -r '.clocks[0].period_ns' design.json)

TEST ?= workload
SEED ?= 1

.PHONY: sim sim-one sim-build

sim-build: $(TB_BIN)

$(TB_BIN): $(TB_RTL) $(TB_FILES) $(TB_MODELS) tb/bench.mk design.json
	@mkdir -p $(TB_DIR)
	verilator --binary --timing -j $(TB_JOBS) --top-module cru_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Itb --Mdir $(TB_DIR)/obj -o Vcru_tb \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 \
	  || (tail -30 $(TB_DIR)/build.log; exit 1)

# every run of design.json, judged by its last line apart from the simulator's own report
sim: $(TB_BIN)
	@mkdir -p $(TB_DIR)/logs
	@jq -r '.bench.plusargs[]' design.json > $(TB_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) $$args +period_ns=$(TB_PERIOD) > $(TB_DIR)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(TB_DIR)/logs/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(TB_DIR)/logs/$$name.log; then \
	    printf '%-24s pass %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s FAIL %6.2f s\n' "$$name" "$$seconds"; \
	    failed=1; \
	  fi; \
	  grep '^FIGURE' $(TB_DIR)/logs/$$name.log | sed 's/^/    /'; \
	done < $(TB_DIR)/runs.txt; \
	exit $$failed

sim-one: $(TB_BIN)
	@mkdir -p $(TB_DIR)/logs
	$(TB_BIN) +test=$(TEST) +seed=$(SEED) +period_ns=$(TB_PERIOD) > $(TB_DIR)/logs/$(TEST)-$(SEED).log 2>&1; \
	  grep -v '^- ' $(TB_DIR)/logs/$(TEST)-$(SEED).log | tail -30; \
	  test "$$(grep -v '^- ' $(TB_DIR)/logs/$(TEST)-$(SEED).log | tail -1)" = "BENCH PASS"
