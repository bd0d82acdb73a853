.PHONY: cts grt route eco finish gds check-clock drc-map drc-map-bad picture metal-gaps metal-gaps-bad

CI_TARGETS += drc-map-bad metal-gaps-bad

cts: $(FLOW_DIR)/5_cts.odb
grt: $(FLOW_DIR)/6_grt.odb
route: $(FLOW_DIR)/7_route.odb
eco: $(FLOW_DIR)/7_eco.odb
finish gds: $(FLOW_DIR)/8_final.gds

# insertion and skew of every clock, one corner a session
define clock_report
	@CLOCK_ODB=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(3) $(OPENROAD) scripts/clock_report.tcl \
	  > $(FLOW_DIR)/logs/clock_$(basename $(notdir $(1)))_$(2).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/clock_$(basename $(notdir $(1)))_$(2).log; exit 1; }
	@grep -E '^(clock|  )' $(FLOW_DIR)/logs/clock_$(basename $(notdir $(1)))_$(2).log
endef

$(FLOW_DIR)/5_cts.hash: $(FLOW_DIR)/4_scan.odb FORCE
	$(call stamp,flow/cts.tcl flow/shift_paths.tcl flow/wire_rc.tcl flow/clock_balance.tcl flow/scan_unstitch.tcl flow/scan_stitch.tcl scripts/clock_report.tcl flow/common.tcl flow/config.tcl flow/config_backend.tcl $(SDC_FUNC) $(KIT_TCL) $<,)

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.hash
	$(call openroad,5_cts,flow/cts.tcl)
	$(call clock_report,$@,SS)
	$(call clock_report,$@,TT)
	$(call clock_report,$@,FF)

$(FLOW_DIR)/6_grt.hash: $(FLOW_DIR)/5_cts.odb FORCE
	$(call stamp,flow/grt.tcl flow/shift_paths.tcl flow/launch_skew.tcl flow/macro_clocks.tcl flow/clock_leaves.tcl flow/clock_balance.tcl flow/wire_rc.tcl flow/common.tcl flow/config.tcl flow/config_backend.tcl flow/config_route.tcl $(SDC_FUNC) $(KIT_TCL) $<,)

# a setup repair that the router stops ends the first session with
# 6_grt_setup_stop.odb, and a second session goes on from it (flow/grt.tcl)
$(FLOW_DIR)/6_grt.odb: $(FLOW_DIR)/6_grt.hash
	@rm -f $@ $(FLOW_DIR)/6_grt_setup_stop.odb
	$(call openroad,6_grt,flow/grt.tcl)
	@if [ -f $(FLOW_DIR)/6_grt_setup_stop.odb ]; then \
	  GRT_RESUME=1 $(OPENROAD) flow/grt.tcl > $(FLOW_DIR)/logs/6_grt_resume.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/6_grt_resume.log; exit 1; }; \
	  grep -E '^[a-z_]+: ' $(FLOW_DIR)/logs/6_grt_resume.log || true; \
	fi
	@test -f $@ || { echo "grt: the stage wrote no $@"; exit 1; }

$(FLOW_DIR)/7_route.hash: $(FLOW_DIR)/6_grt.odb FORCE
	$(call stamp,flow/route.tcl flow/common.tcl flow/config.tcl flow/config_backend.tcl flow/config_route.tcl $(KIT_TCL) $<,)

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/7_route.hash
	$(call openroad,7_route,flow/route.tcl)

# repair on extracted parasitics and incremental routing, in rounds; a
# count of rounds given in ECO_ROUNDS joins the stamp, so that a later run
# with another count goes on from the rounds already finished
ECO_ROUNDS ?=
ifneq ($(ECO_ROUNDS),)
export ECO_ROUNDS
endif
$(FLOW_DIR)/7_eco.hash: $(FLOW_DIR)/7_route.odb FORCE
	$(call stamp,flow/eco.tcl flow/eco_step.tcl flow/shift_paths.tcl flow/clock_leaves.tcl flow/port_launches.tcl flow/common.tcl flow/config.tcl flow/config_backend.tcl flow/config_route.tcl flow/config_eco.tcl $(SDC_FUNC) $(KIT_TCL) $<,$(ECO_ROUNDS))

# each step of a round is an OpenROAD session of its own, run by tclsh
$(FLOW_DIR)/7_eco.odb: $(FLOW_DIR)/7_eco.hash
	@mkdir -p $(FLOW_DIR)/logs
	tclsh flow/eco.tcl > $(FLOW_DIR)/logs/7_eco.log 2>&1 || { tail -n 30 $(FLOW_DIR)/logs/7_eco.log; exit 1; }
	@grep -E '^eco: ' $(FLOW_DIR)/logs/7_eco.log || true

# final database, DEF, netlists, SPEF, SDC and GDS; the GDS is written last
$(FLOW_DIR)/8_final.hash: $(FLOW_DIR)/7_eco.odb FORCE
	$(call stamp,flow/finish.tcl flow/stream.py scripts/clock_report.tcl flow/wire_rc.tcl flow/common.tcl flow/config.tcl flow/config_backend.tcl flow/config_route.tcl $(SDC_FUNC) $(KIT_TCL) $<,)

$(FLOW_DIR)/8_final.gds: $(FLOW_DIR)/8_final.hash
	$(call openroad,8_final,flow/finish.tcl)
	$(call clock_report,$(FLOW_DIR)/8_final.odb,SS,$(FLOW_DIR)/8_final.spef)
	$(call clock_report,$(FLOW_DIR)/8_final.odb,TT,$(FLOW_DIR)/8_final.spef)
	$(call clock_report,$(FLOW_DIR)/8_final.odb,FF,$(FLOW_DIR)/8_final.spef)

# the clock report must fail on a clock that reaches no register
check-clock: $(FLOW_DIR)/5_cts.odb
	@CLOCK_ODB=$< CLOCK_SDC=tests/cases/clock_no_sinks.sdc CLOCK_REPORT=$(FLOW_DIR)/reports/clock_no_sinks.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_no_sinks.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'clock stray has no sinks' $(FLOW_DIR)/logs/clock_no_sinks.log; then \
	  echo "check-clock: the clock without sinks fails as it should"; \
	else \
	  echo "check-clock: the clock without sinks was not caught"; exit 1; \
	fi

# where the router's violations lie, by layer, type and tile; it stops on a
# line of the report that it cannot read
# picture of a database: standard cells, clock cells and macros
PICTURE_ODB ?= $(FLOW_DIR)/6_grt.odb
PICTURE_PNG ?= $(FLOW_DIR)/reports/layout.png
picture:
	openroad -python -exit scripts/layout_picture.py $(PICTURE_ODB) $(PICTURE_PNG)

drc-map: $(FLOW_DIR)/7_route.odb
	python3 scripts/drc_map.py $(FLOW_DIR)/reports/7_route_drc.rpt 10 6 | tee $(FLOW_DIR)/reports/7_route_drc_map.txt

drc-map-bad:
	@python3 scripts/drc_map.py tests/cases/drc_report_good.rpt 4 2 > /dev/null
	@if python3 scripts/drc_map.py tests/cases/drc_report_bad.rpt > /dev/null 2>&1; then \
	  echo "drc-map: the garbled report was not caught"; exit 1; \
	else \
	  echo "drc-map: the garbled report fails as it should"; \
	fi

# gaps under 18 nm on M1 to M3 over the whole GDS, at edges of any length,
# which the platform's deck leaves out where an edge is 36 nm or shorter; the
# Python with KLayout's module
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
metal-gaps: $(FLOW_DIR)/8_final.gds
	$(KLAYOUT_PYTHON) scripts/metal_gaps.py $< $(FLOW_DIR)/reports/8_final_metal_gaps.txt $(THREADS)

# the check must pass the layout at 18 nm, find the two gaps of the bad one,
# and refuse a layout without M3
metal-gaps-bad:
	@mkdir -p $(FLOW_DIR)/metal_gaps
	@$(KLAYOUT_PYTHON) tests/cases/metal_gaps_layout.py $(FLOW_DIR)/metal_gaps
	@$(KLAYOUT_PYTHON) scripts/metal_gaps.py $(FLOW_DIR)/metal_gaps/metal_gaps_good.gds $(FLOW_DIR)/metal_gaps/good.txt > /dev/null \
	  || { echo "metal-gaps: the layout at 18 nm failed"; exit 1; }
	@if $(KLAYOUT_PYTHON) scripts/metal_gaps.py $(FLOW_DIR)/metal_gaps/metal_gaps_bad.gds $(FLOW_DIR)/metal_gaps/bad.txt > /dev/null; then \
	  echo "metal-gaps: the gaps of the bad layout were not caught"; exit 1; \
	fi
	@grep -qx 'M1.S: 1 gaps under 18 nm' $(FLOW_DIR)/metal_gaps/bad.txt && grep -qx 'M2.S: 0 gaps under 18 nm' $(FLOW_DIR)/metal_gaps/bad.txt \
	  && grep -qx 'M3.S: 1 gaps under 18 nm' $(FLOW_DIR)/metal_gaps/bad.txt \
	  || { echo "metal-gaps: the bad layout did not give one gap on M1 and one on M3"; exit 1; }
	@if $(KLAYOUT_PYTHON) scripts/metal_gaps.py $(FLOW_DIR)/metal_gaps/metal_gaps_no_m3.gds $(FLOW_DIR)/metal_gaps/no_m3.txt > /dev/null 2>&1; then \
	  echo "metal-gaps: the layout without M3 was judged"; exit 1; \
	fi
	@echo "metal-gaps: the 18 nm layout passes, the two gaps of the bad one are found, the layout without M3 is refused"
