TOP := cru
THREADS ?= 8
OUTSTANDING ?=
FLOW_DIR ?= build/flow
PLACE_TIMING ?= 1
RTL_FILES ?= rtl/cru_pkg.sv $(filter-out rtl/cru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACROS := fakeram7_64x256 fakeram_256x64
SDC_FUNC := constraints/cru_func.sdc
OPENROAD := openroad -no_init -exit -threads $(THREADS)

export TOP THREADS OUTSTANDING FLOW_DIR PLACE_TIMING RTL_FILES MACROS SDC_FUNC
export KIT_TCL := $(FLOW_DIR)/kit.tcl

# included makefiles add their own CI targets to this list
CI_TARGETS := ci-signoff ci-flow early check-slvt
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: all setup synth floorplan pdn place scan early check-slvt check-floorplan ci-flow ci-signoff ci ci-checks signoff clean-flow FORCE
.DELETE_ON_ERROR:

all: place

-include tb/bench.mk
-include model/model.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include flow/backend.mk
-include flow/handoff.mk

# CI places without timing, in a folder of its own, since its checks are
# structural; placed timing is judged from make place
ci:
	$(MAKE) -j2 ci-checks FLOW_DIR=build/flow_ci PLACE_TIMING=0

ci-checks: $(CI_TARGETS)

# an OpenROAD step with its own log, which is shown in part when it fails
define openroad
	@mkdir -p $(FLOW_DIR)/logs
	$(OPENROAD) $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@grep -E '^[a-z_]+: ' $(FLOW_DIR)/logs/$(1).log || true
endef

# each stage runs again only when the content of its inputs changes; the
# stamp holds a hash of them and is rewritten only when that hash moves, so a
# fresh checkout with new file dates rebuilds nothing that is up to date
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

setup: $(KIT_TCL)
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb
scan: $(FLOW_DIR)/4_scan.odb

# cell lists, rewritten only on a change
$(KIT_TCL): FORCE
	@mkdir -p $(FLOW_DIR)/logs
	tclsh flow/setup.tcl $(FLOW_DIR)

$(FLOW_DIR)/1_synth.hash: $(KIT_TCL) FORCE
	$(call stamp,flow/synth.tcl flow/gate_select.py flow/config.tcl $(KIT_TCL) $(RTL_FILES),$(TOP) $(OUTSTANDING))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	NETLIST=$@ REPORT_DIR=$(FLOW_DIR)/reports yosys -q -c flow/synth.tcl -l $(FLOW_DIR)/logs/1_synth.log

$(FLOW_DIR)/2_floorplan.hash: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl flow/common.tcl flow/config.tcl $(SDC_FUNC) $(KIT_TCL) $<,)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	$(call openroad,2_floorplan,flow/floorplan.tcl)

$(FLOW_DIR)/3_pdn.hash: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,flow/pdn.tcl flow/common.tcl flow/config.tcl $(KIT_TCL) $<,)

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/3_pdn.hash
	$(call openroad,3_pdn,flow/pdn.tcl)

$(FLOW_DIR)/4_place.hash: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/gate_split.tcl flow/wire_rc.tcl flow/common.tcl flow/config.tcl $(SDC_FUNC) $(KIT_TCL) $<,$(PLACE_TIMING))

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.hash
	$(call openroad,4_place,flow/place.tcl)

$(FLOW_DIR)/4_scan.hash: $(FLOW_DIR)/4_place.odb FORCE
	$(call stamp,flow/scan.tcl flow/scan_stitch.tcl flow/wire_rc.tcl flow/common.tcl flow/config.tcl $(SDC_FUNC) $(KIT_TCL) $<,)

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/4_scan.hash
	$(call openroad,4_scan,flow/scan.tcl)

# checks
early: $(FLOW_DIR)/4_scan.odb
	signoff run signoff/cru.toml --early $<

SLVT_NETLISTS ?= $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/4_scan.v

check-slvt: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/4_scan.odb
	for netlist in $(SLVT_NETLISTS); do tclsh scripts/check_slvt.tcl $$netlist || exit 1; done
	@tclsh scripts/check_slvt.tcl tests/cases/slvt_bad.v > $(FLOW_DIR)/logs/check_slvt_bad.log; \
	status=$$?; cat $(FLOW_DIR)/logs/check_slvt_bad.log; \
	if [ $$status -eq 1 ] && grep -q 'SLVT instance' $(FLOW_DIR)/logs/check_slvt_bad.log; then \
	  echo "check-slvt: the bad netlist fails as it should"; \
	else \
	  echo "check-slvt: the bad netlist was not caught"; exit 1; \
	fi

# a damaged copy written by tests/cases/$(1).tcl as $(2).odb, which the
# floorplan check must fail with a line that matches $(3); $(4) names it
comma := ,
define floorplan_bad
	$(call openroad,$(1),tests/cases/$(1).tcl)
	@CHECK_ODB=$(FLOW_DIR)/$(2).odb $(OPENROAD) \
	  scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/$(2).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(FLOW_DIR)/logs/$(2).log; then \
	  echo "check-floorplan: $(4) fails as it should"; \
	else \
	  echo "check-floorplan: $(4) was not caught"; exit 1; \
	fi
endef

check-floorplan: $(FLOW_DIR)/4_scan.odb
	@$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|OPEN|NOTE|check_floorplan)' $(FLOW_DIR)/logs/check_floorplan.log; exit $$status
	$(call floorplan_bad,move_pin,check_floorplan_bad,FAIL pins: dc_valid,the moved pin)
	$(call floorplan_bad,row_in_gap,check_floorplan_gap,FAIL channel: .*u_hold.*rows reach into it: 1$(comma),the row in the blocked gap)
	$(call floorplan_bad,utilization_high,check_floorplan_utilization,FAIL utilization: starting,the larger netlist)

ci-flow: scan check-floorplan check-scan-bad scan-shift

# the whole sign-off: every stage to GDS, the command, then the project's own
# scripts on the final database and netlist; any failure fails the target,
# after every script has run
SIGNOFF_SCRIPTS := check-slvt check-floorplan check-scan-bad scan-shift scan-shift-bad \
  four-state four-state-bad idle-power idle-power-bad check-clock metal-gaps metal-gaps-bad

SIGNOFF_FLAGS ?=

signoff: $(FLOW_DIR)/8_final.gds handoff
	status=0; signoff run signoff/cru.toml $(SIGNOFF_FLAGS) --out build/signoff_full || status=1; \
	$(MAKE) -k $(SIGNOFF_SCRIPTS) SLVT_NETLISTS="$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/4_scan.v $(FLOW_DIR)/8_final.v" \
	  SCAN_NETLIST=$(FLOW_DIR)/8_final.v SCAN_CHAINS=$(FLOW_DIR)/scan_chains_tree.txt POWER_ODB=$(FLOW_DIR)/8_final.odb POWER_SPEF=$(FLOW_DIR)/8_final.spef || status=1; \
	exit $$status

ci-signoff:
	signoff run signoff/cru.toml --only $(CI_CHECKS) --out build/signoff_ci

clean-flow:
	rm -rf $(FLOW_DIR)
