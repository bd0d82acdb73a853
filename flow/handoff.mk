HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_WORK := $(FLOW_DIR)/handoff_work
HANDOFF_BAD := $(FLOW_DIR)/handoff_bad
HANDOFF_CORNERS := SS TT FF
HANDOFF_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

HANDOFF_VIEWS := $(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib) cru_func.sdc cru_shift.sdc
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(TOP).gds $(TOP).v $(TOP)_physical.v $(TOP).spef \
  cells/libraries.txt reports/check_slvt.txt reports/idle_power.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/reports/clock_$(corner).txt)

.PHONY: handoff handoff-commit handoff-check handoff-check-bad
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_$(corner).hash $(HANDOFF_WORK)/clock_$(corner).hash)

handoff: $(HANDOFF_DIR)/MANIFEST

# The final stage's outputs are read where they lie and hashed by content,
# never named as prerequisites, so that the handoff runs no flow stage.
define handoff_inputs
	@for file in $(1); do \
	  test -f $$file || { echo "handoff: $$file is missing, run the flow to its final stage first"; exit 1; }; \
	done
endef

# an OpenROAD session of the handoff with its own log
define handoff_openroad
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK) $(FLOW_DIR)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(2) $(OPENROAD) $(3) > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@grep -E '^[a-z_]+: ' $(FLOW_DIR)/logs/$(1).log
endef

# abstract and netlists
$(HANDOFF_WORK)/layout.hash: FORCE
	$(call handoff_inputs,$(FLOW_DIR)/8_final.odb $(KIT_TCL))
	$(call stamp,scripts/handoff_layout.tcl flow/common.tcl flow/config.tcl flow/config_backend.tcl flow/config_route.tcl $(KIT_TCL) $(FLOW_DIR)/8_final.odb,)

$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v &: $(HANDOFF_WORK)/layout.hash
	$(call handoff_openroad,handoff_layout,,scripts/handoff_layout.tcl)

# timing models, one corner a session
$(HANDOFF_WORK)/timing_%.hash: FORCE
	$(call handoff_inputs,$(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef $(KIT_TCL))
	$(call stamp,scripts/handoff_timing.tcl flow/common.tcl flow/config.tcl $(SDC_FUNC) $(KIT_TCL) \
	  $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef,$*)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_WORK)/timing_%.hash
	$(call handoff_openroad,handoff_timing_$*,HANDOFF_CORNER=$*,scripts/handoff_timing.tcl)

# GDS with fill and SPEF, as the final stage wrote them
$(HANDOFF_WORK)/gds.hash: FORCE
	$(call handoff_inputs,$(FLOW_DIR)/8_final.gds)
	$(call stamp,$(FLOW_DIR)/8_final.gds,)

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/gds.hash
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/8_final.gds $@

$(HANDOFF_WORK)/spef.hash: FORCE
	$(call handoff_inputs,$(FLOW_DIR)/8_final.spef)
	$(call stamp,$(FLOW_DIR)/8_final.spef,)

$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_WORK)/spef.hash
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/8_final.spef $@

# constraints of both modes as delivered
$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# cell lists by library, from the setup's own lists
$(HANDOFF_WORK)/cells.hash: FORCE
	$(call handoff_inputs,$(KIT_TCL) $(FLOW_DIR)/cells.txt)
	$(call stamp,scripts/handoff_cells.tcl $(KIT_TCL) $(FLOW_DIR)/cells.txt,)

$(HANDOFF_DIR)/cells/libraries.txt: $(HANDOFF_WORK)/cells.hash
	rm -rf $(HANDOFF_DIR)/cells
	tclsh scripts/handoff_cells.tcl $(KIT_TCL) $(FLOW_DIR)/cells.txt $(HANDOFF_DIR)

# SLVT check of both netlists
$(HANDOFF_DIR)/reports/check_slvt.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v scripts/check_slvt.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	{ tclsh scripts/check_slvt.tcl $(HANDOFF_DIR)/$(TOP).v && tclsh scripts/check_slvt.tcl $(HANDOFF_DIR)/$(TOP)_physical.v; } \
	  > $(HANDOFF_WORK)/check_slvt.log; status=$$?; cat $(HANDOFF_WORK)/check_slvt.log; \
	  test $$status -eq 0 && cp $(HANDOFF_WORK)/check_slvt.log $@

# idle ratio of the final database with its SPEF, by the sign-off scripts'
# target; -o keeps the setup from rewriting the kit lists under the database
$(HANDOFF_WORK)/idle.hash: FORCE
	$(call handoff_inputs,$(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef $(KIT_TCL))
	$(call stamp,scripts/idle_power.tcl scripts/idle_power.py scripts/idle_power.sv scripts/checks.mk $(SDC_FUNC) $(KIT_TCL) \
	  $(FLOW_DIR)/8_final.odb $(FLOW_DIR)/8_final.spef $(TB_RTL) $(TB_FILES) $(TB_MODELS),$(POWER_CORNER))

$(HANDOFF_DIR)/reports/idle_power.txt: $(HANDOFF_WORK)/idle.hash
	@mkdir -p $(@D)
	$(MAKE) -o $(KIT_TCL) idle-power POWER_ODB=$(FLOW_DIR)/8_final.odb POWER_SPEF=$(FLOW_DIR)/8_final.spef
	grep -E '^(full load|idle|idle_power):' $(POWER_DIR)/idle_power.log > $@

# insertion and skew of both clocks at every corner, as the final stage
# reported them from its SPEF
$(HANDOFF_WORK)/clock_%.hash: FORCE
	$(call handoff_inputs,$(FLOW_DIR)/reports/clock_8_final_$*.txt)
	$(call stamp,$(FLOW_DIR)/reports/clock_8_final_$*.txt,$*)

$(HANDOFF_DIR)/reports/clock_%.txt: $(HANDOFF_WORK)/clock_%.hash
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/reports/clock_8_final_$*.txt $@

# size, sha256 and commit of every file; a new commit renews it
$(HANDOFF_WORK)/manifest.hash: $(HANDOFF_FILES) FORCE
	$(call stamp,scripts/handoff_manifest.py $(FLOW_DIR)/8_final.odb $(HANDOFF_FILES) $(HANDOFF_DIR)/cells/*.txt,$(shell git rev-parse HEAD; git status --porcelain --untracked-files=no))

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_WORK)/manifest.hash
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --database $(FLOW_DIR)/8_final.odb

# the package read back: manifest, layout against abstract, constraints,
# lists and reports, the models in OpenSTA against the netlist's ports, and
# the netlists without SLVT; every part runs, and any failure fails
define handoff_check
mkdir -p $(2); status=0; \
python3 scripts/handoff_check.py $(1) --lyt $(HANDOFF_LYT) --constraints constraints --top $(TOP) || status=1; \
HANDOFF_PACKAGE=$(1) sta -no_init -exit scripts/handoff_liberty.tcl > $(2)/liberty.log 2>&1 || status=1; \
grep -E '^handoff_liberty:' $(2)/liberty.log || tail -n 5 $(2)/liberty.log; \
grep -q '^handoff_liberty: PASS' $(2)/liberty.log || status=1; \
for netlist in $(1)/$(TOP).v $(1)/$(TOP)_physical.v; do tclsh scripts/check_slvt.tcl $$netlist || status=1; done; \
exit $$status
endef

handoff-check:
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK)/check)

# the package with one pin of the abstract moved must fail
handoff-check-bad:
	@test -f $(HANDOFF_DIR)/$(TOP).lef || { echo "handoff-check-bad: no package in $(HANDOFF_DIR)"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) $(HANDOFF_WORK)
	@cp -rs $(abspath $(HANDOFF_DIR))/. $(HANDOFF_BAD)/
	@rm $(HANDOFF_BAD)/$(TOP).lef
	python3 tests/cases/handoff_move_pin.py $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_BAD)/$(TOP).lef rq_valid
	@( $(call handoff_check,$(HANDOFF_BAD),$(HANDOFF_WORK)/bad) ) > $(HANDOFF_WORK)/check_bad.log 2>&1; \
	status=$$?; grep -E 'FAIL|PASS' $(HANDOFF_WORK)/check_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL pin rq_valid: LEF shape on M5 .* is not in the GDS' $(HANDOFF_WORK)/check_bad.log \
	  && grep -q 'FAIL GDS label rq_valid on M5 .* lies outside its LEF pin' $(HANDOFF_WORK)/check_bad.log; then \
	  echo "handoff-check-bad: the moved pin fails as it should"; \
	else \
	  echo "handoff-check-bad: the moved pin was not caught"; exit 1; \
	fi

# the text views that integration reads, copied into the repository once the
# package passes its check
handoff-commit: handoff
	@$(call handoff_check,$(HANDOFF_DIR),$(HANDOFF_WORK)/check)
	@mkdir -p handoff/cells
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) handoff/
	rm -f handoff/cells/*.txt
	cp $(HANDOFF_DIR)/cells/*.txt handoff/cells/
