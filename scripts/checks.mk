CHECKS_DIR := $(FLOW_DIR)/checks
CHECKS_THREADS := 3

.PHONY: idle-power idle-power-bad four-state four-state-bad

CI_TARGETS += four-state four-state-bad

# idle power
POWER_DIR := $(CHECKS_DIR)/power
POWER_BIN := $(POWER_DIR)/obj/Vcru_tb
# the database that sign-off reads, unless another is named
POWER_ODB ?= $(shell sed -n 's/^odb = "\(.*\)"$$/\1/p' signoff/cru.toml)
POWER_SPEF ?=
POWER_CORNER ?= TT
IDLE_CYCLES := 32

# the bench as in tb/bench.mk, with the probe that dumps SAIF and finds the idle window.
# Arrays up to 64 entries and 4,096 bits are traced, which leaves out only the SRAM contents.
$(POWER_BIN): $(TB_RTL) $(TB_FILES) $(TB_MODELS) scripts/idle_power.sv tb/bench.mk design.json
	@mkdir -p $(POWER_DIR)
	verilator --binary --timing -j $(CHECKS_THREADS) --trace-saif --trace-max-array 64 --trace-max-width 4096 \
	  --top-module cru_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Itb --Mdir $(POWER_DIR)/obj -o Vcru_tb \
	  $(TB_MODELS) $(TB_RTL) $(TB_FILES) scripts/idle_power.sv > $(POWER_DIR)/build.log 2>&1 \
	  || (tail -30 $(POWER_DIR)/build.log; exit 1)

# full load is the whole workload run, as the sign-off power check takes it
$(POWER_DIR)/workload.activity: $(POWER_BIN) scripts/idle_power.py
	$(POWER_BIN) +test=workload +period_ns=$(TB_PERIOD) +activity=$(POWER_DIR)/workload.saif > $(POWER_DIR)/workload.log 2>&1
	@test "$$(grep -v '^- ' $(POWER_DIR)/workload.log | tail -1)" = "BENCH PASS" \
	  || { tail -20 $(POWER_DIR)/workload.log; echo "idle_power: FAIL the workload run did not pass"; exit 1; }
	python3 scripts/idle_power.py $@ $(POWER_DIR)/workload.saif --period-ns $(TB_PERIOD)

# the idle window is the first stretch of the idle test, after reset, in which the root gates
# are closed and no input or register access is seen for 16 cycles and then 32 more. The run
# that finds it dumps up to its end, and a second run of the same seed dumps up to its start.
$(POWER_DIR)/idle.activity: $(POWER_BIN) scripts/idle_power.py
	$(POWER_BIN) +test=idle +period_ns=$(TB_PERIOD) +activity=$(POWER_DIR)/idle_end.saif \
	  +activity_window +activity_cycles=$(IDLE_CYCLES) > $(POWER_DIR)/idle_end.log 2>&1
	@grep '^ACTIVITY window' $(POWER_DIR)/idle_end.log \
	  || { tail -20 $(POWER_DIR)/idle_end.log; echo "idle_power: FAIL the idle test has no idle window"; exit 1; }
	$(POWER_BIN) +test=idle +period_ns=$(TB_PERIOD) +activity=$(POWER_DIR)/idle_start.saif \
	  +activity_stop_edge=$$(sed -n 's/^ACTIVITY window from edge \([0-9]*\) .*/\1/p' $(POWER_DIR)/idle_end.log) \
	  > $(POWER_DIR)/idle_start.log 2>&1
	python3 scripts/idle_power.py $@ $(POWER_DIR)/idle_end.saif $(POWER_DIR)/idle_start.saif \
	  --period-ns $(TB_PERIOD) --cycles $(IDLE_CYCLES)

idle-power: $(POWER_DIR)/workload.activity $(POWER_DIR)/idle.activity $(KIT_TCL)
	@test -f $(POWER_ODB) || { echo "idle_power: FAIL no database $(POWER_ODB)"; exit 1; }
	@POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) POWER_CORNER=$(POWER_CORNER) THREADS=$(CHECKS_THREADS) \
	  POWER_FULL=$(POWER_DIR)/workload.activity POWER_IDLE=$(POWER_DIR)/idle.activity \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/idle_power.tcl > $(POWER_DIR)/idle_power.log 2>&1; \
	status=$$?; grep -E '^(idle_power|full load|idle):|Error' $(POWER_DIR)/idle_power.log; \
	grep -q 'idle_power: .*, PASS$$' $(POWER_DIR)/idle_power.log && exit $$status || exit 1

# a missing activity file, and a dump of another hierarchy that annotates almost nothing
idle-power-bad: $(KIT_TCL)
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/missing.saif
	@python3 scripts/idle_power.py $(POWER_DIR)/missing.activity $(POWER_DIR)/missing.saif --period-ns $(TB_PERIOD) \
	  > $(POWER_DIR)/missing.log 2>&1; \
	status=$$?; cat $(POWER_DIR)/missing.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL activity file .* cannot be read' $(POWER_DIR)/missing.log; then \
	  echo "idle-power: the missing activity file fails as it should"; \
	else \
	  echo "idle-power: the missing activity file was not caught"; exit 1; \
	fi
	@python3 scripts/idle_power.py $(POWER_DIR)/foreign.activity tests/cases/idle_power_foreign.saif --period-ns $(TB_PERIOD)
	@test -f $(POWER_ODB) || { echo "idle_power: FAIL no database $(POWER_ODB)"; exit 1; }
	@POWER_ODB=$(POWER_ODB) POWER_CORNER=$(POWER_CORNER) THREADS=$(CHECKS_THREADS) \
	  POWER_FULL=$(POWER_DIR)/foreign.activity POWER_IDLE=$(POWER_DIR)/foreign.activity \
	  openroad -no_init -exit -threads $(CHECKS_THREADS) scripts/idle_power.tcl > $(POWER_DIR)/foreign.log 2>&1; \
	status=$$?; grep -E '^(idle_power|full load|idle):' $(POWER_DIR)/foreign.log; \
	if [ $$status -ne 0 ] && grep -q 'idle_power: FAIL full load annotates 0.00% of the registers' $(POWER_DIR)/foreign.log; then \
	  echo "idle-power: the foreign activity file fails as it should"; \
	else \
	  echo "idle-power: the foreign activity file was not caught"; exit 1; \
	fi

# four-state check on the synthesized netlist
FOUR_STATE_DIR := $(CHECKS_DIR)/four_state
FOUR_STATE_NETLIST ?= $(FLOW_DIR)/1_synth.v
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SRAM_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv

# netlist, simulation, log; the last line of the log is the verdict
define four_state
	python3 scripts/four_state.py $(1) $(FOUR_STATE_DIR)/$(2).v
	iverilog -g2012 -s four_state_tb -o $(FOUR_STATE_DIR)/$(2).vvp scripts/four_state.sv \
	  $(FOUR_STATE_DIR)/$(2).v $(SRAM_MODELS) $(KIT_MODELS) > $(FOUR_STATE_DIR)/$(2).build.log 2>&1 \
	  || { grep -v 'sorry: ifnone' $(FOUR_STATE_DIR)/$(2).build.log | tail -20; exit 1; }
	timeout 600 vvp -n $(FOUR_STATE_DIR)/$(2).vvp > $(FOUR_STATE_DIR)/$(2).log 2>&1; \
	  grep '^four_state:' $(FOUR_STATE_DIR)/$(2).log | tail -14
endef

four-state: $(FOUR_STATE_NETLIST)
	@mkdir -p $(FOUR_STATE_DIR)
	@test -f $(FOUR_STATE_NETLIST) || { echo "four_state: FAIL no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	$(call four_state,$(FOUR_STATE_NETLIST),cru)
	@test "$$(grep '^four_state:' $(FOUR_STATE_DIR)/cru.log | tail -1)" = "four_state: PASS"

# the same netlist with the reset of the sc_cmd_valid flop cut
four-state-bad: $(FOUR_STATE_NETLIST)
	@mkdir -p $(FOUR_STATE_DIR)
	@test -f $(FOUR_STATE_NETLIST) || { echo "four_state: FAIL no netlist $(FOUR_STATE_NETLIST)"; exit 1; }
	python3 tests/cases/four_state_no_reset.py $(FOUR_STATE_NETLIST) $(FOUR_STATE_DIR)/no_reset_source.v
	$(call four_state,$(FOUR_STATE_DIR)/no_reset_source.v,no_reset)
	@if grep -q 'sc_cmd_valid is x' $(FOUR_STATE_DIR)/no_reset.log && ! grep -q '^four_state: PASS' $(FOUR_STATE_DIR)/no_reset.log; then \
	  echo "four-state: the flop without reset fails as it should"; \
	else \
	  echo "four-state: the flop without reset was not caught"; exit 1; \
	fi
