BUILD ?= build
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/devonport_aud.sdc
PIN_ORDER ?= flow/pin_order.cfg
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

FLOW_DIR = $(BUILD)/flow
design_field = $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP = $(call design_field,top)
RTL_FILES = $(call design_field,files)
RTL_INCLUDES = $(call design_field,inc)
RTL_DEFINES = $(call design_field,defines)

export FLOW_HOME FLOW_DIR DESIGN_TOP SDC_FILE PIN_ORDER

.PHONY: all synth floorplan pdn gpl place report-place flow-ci check-floorplan check-floorplan-selftest clean-flow FORCE
all: place

# stage stamps
# a stage runs again only when the content of one of its inputs changes, so each stamp holds their hashes;
# synthesis reads only the top, files, include folders and defines of the design file
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

define run_openroad
	@mkdir -p $(FLOW_DIR)/logs
	@echo "$(1): $(OPENROAD) flow/$(1).tcl"
	@start=$$(date +%s); \
	if $(OPENROAD) -no_init -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(FLOW_DIR)/logs/$(1).log; echo "$(1): failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; \
	fi
endef

FLOW_COMMON = flow/settings.tcl flow/libraries.tcl flow/common.tcl $(SDC_FILE)

# synthesis
$(FLOW_DIR)/1_synth.stamp: FORCE flow/synth.tcl flow/settings.tcl flow/libraries.tcl $(RTL_FILES) | $(DESIGN_JSON)
	$(call content_stamp,$(DESIGN_TOP) $(RTL_FILES) $(RTL_INCLUDES) $(RTL_DEFINES))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	@mkdir -p $(FLOW_DIR)/logs
	@echo "synth: $(YOSYS) flow/synth.tcl ($(DESIGN_TOP))"
	@start=$$(date +%s); \
	if RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" RTL_DEFINES="$(RTL_DEFINES)" \
	  $(YOSYS) -q -l $(FLOW_DIR)/logs/synth.log -c flow/synth.tcl > /dev/null 2>&1; then \
	  echo "synth: done in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -m 5 ERROR $(FLOW_DIR)/logs/synth.log; echo "synth: failed, see $(FLOW_DIR)/logs/synth.log"; exit 1; \
	fi

synth: $(FLOW_DIR)/1_synth.v

# floorplan, scan flops, macros, rows, taps and pins
$(FLOW_DIR)/2_1_floorplan.stamp: FORCE $(FLOW_COMMON) flow/floorplan.tcl flow/scan_replace.tcl $(PIN_ORDER) $(FLOW_DIR)/1_synth.v
	$(call content_stamp,$(PIN_ORDER))

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.stamp
	$(call run_openroad,floorplan)

floorplan: $(FLOW_DIR)/2_1_floorplan.odb

# power grid
$(FLOW_DIR)/2_2_pdn.stamp: FORCE $(FLOW_COMMON) flow/pdn.tcl $(FLOW_DIR)/2_1_floorplan.odb
	$(call content_stamp)

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/2_2_pdn.stamp
	$(call run_openroad,pdn)

pdn: $(FLOW_DIR)/2_2_pdn.odb

# global placement, video pipe and scan chains
$(FLOW_DIR)/3_1_gpl.stamp: FORCE $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_DIR)/2_2_pdn.odb
	$(call content_stamp)

$(FLOW_DIR)/3_1_gpl.odb: $(FLOW_DIR)/3_1_gpl.stamp
	$(call run_openroad,global_place)

gpl: $(FLOW_DIR)/3_1_gpl.odb

# repair, detailed placement and timing repair
$(FLOW_DIR)/3_2_place.stamp: FORCE $(FLOW_COMMON) flow/place.tcl $(FLOW_DIR)/3_1_gpl.odb
	$(call content_stamp)

$(FLOW_DIR)/3_2_place.odb: $(FLOW_DIR)/3_2_place.stamp
	$(call run_openroad,place)

place: $(FLOW_DIR)/3_2_place.odb

# floorplan and scan targets
check-floorplan: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/3_1_gpl.odb
	FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_DB=$(FLOW_DIR)/3_1_gpl.odb PIN_ORDER=$(PIN_ORDER) \
	  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

# the check must fail on a pin order that puts a sink pin on the west edge
check-floorplan-selftest: $(FLOW_DIR)/2_1_floorplan.odb $(FLOW_DIR)/3_1_gpl.odb
	@if FLOORPLAN_DB=$(FLOW_DIR)/2_1_floorplan.odb PLACED_DB=$(FLOW_DIR)/3_1_gpl.odb \
	  PIN_ORDER=tests/cases/pin_order_wrong_edge.cfg \
	  $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a pin on the wrong edge"; exit 1; \
	elif grep -q "^FAIL pin tx0_valid" $(FLOW_DIR)/logs/check_floorplan_selftest.log; then \
	  grep "^FAIL" $(FLOW_DIR)/logs/check_floorplan_selftest.log; echo "check-floorplan-selftest: failed as it should"; \
	else \
	  tail -n 20 $(FLOW_DIR)/logs/check_floorplan_selftest.log; echo "check-floorplan-selftest: failed without naming the pin"; exit 1; \
	fi

# continuous integration: synthesis through global placement, with the floorplan check
flow-ci: gpl check-floorplan check-floorplan-selftest

clean-flow:
	rm -rf $(FLOW_DIR)

# placed timing in each mode, one session a mode
report-place: $(FLOW_DIR)/3_2_place.odb flow/report_modes.tcl
	@for mode in func shift; do \
	  REPORT_DB=3_2_place.odb REPORT_MODE=$$mode $(OPENROAD) -no_init -exit flow/report_modes.tcl > $(FLOW_DIR)/logs/report_$$mode.log 2>&1 \
	    || { tail -n 20 $(FLOW_DIR)/logs/report_$$mode.log; exit 1; }; \
	  grep -E "^(mode|worst slack|tns)" $(FLOW_DIR)/logs/report_$$mode.log; \
	done

# clock tree, routing and finishing
.PHONY: cts grt route eco finish gds picture picture-gds

$(FLOW_DIR)/4_cts.stamp: FORCE $(FLOW_COMMON) flow/cts.tcl flow/port_balance.tcl $(FLOW_DIR)/3_2_place.odb
	$(call content_stamp)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(call run_openroad,cts)

cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/5_1_grt.stamp: FORCE $(FLOW_COMMON) flow/global_route.tcl flow/hold_cells.tcl $(FLOW_DIR)/4_cts.odb
	$(call content_stamp)

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.stamp
	$(call run_openroad,global_route)

grt: $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/5_2_route.stamp: FORCE $(FLOW_COMMON) flow/detail_route.tcl $(FLOW_DIR)/5_1_grt.odb
	$(call content_stamp)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.stamp
	$(call run_openroad,detail_route)

route: $(FLOW_DIR)/5_2_route.odb

# timing repair on the routed database, with only the changed nets routed again
$(FLOW_DIR)/5_3_eco.stamp: FORCE $(FLOW_COMMON) flow/eco.tcl flow/extract_route.tcl $(FLOW_DIR)/5_2_route.odb
	$(call content_stamp)

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.stamp
	$(call run_openroad,eco)

eco: $(FLOW_DIR)/5_3_eco.odb

# fill, final checks, database, DEF and netlist
# ECO=0 finishes the routed database as it stands, for a pass whose routing is not yet clean enough to repair
ECO ?= 1
FINISH_FROM = $(if $(filter 0,$(ECO)),5_2_route.odb,5_3_eco.odb)
export FINISH_FROM

$(FLOW_DIR)/6_final.stamp: FORCE $(FLOW_COMMON) flow/finish.tcl $(FLOW_DIR)/$(FINISH_FROM)
	$(call content_stamp,$(FINISH_FROM))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.stamp
	$(call run_openroad,finish)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

finish: $(FLOW_DIR)/6_final.odb

# stream from the final DEF and the kit's cell layouts
$(FLOW_DIR)/6_gds.stamp: FORCE flow/gds.py $(FLOW_DIR)/6_final.def
	$(call content_stamp)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_gds.stamp
	@echo "gds: $(PYTHON) flow/gds.py"
	@start=$$(date +%s); \
	if DESIGN_TOP=$(DESIGN_TOP) $(PYTHON) flow/gds.py $(FLOW_DIR)/6_final.def $@ > $(FLOW_DIR)/logs/gds.log 2>&1; then \
	  echo "gds: done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(FLOW_DIR)/logs/gds.log; echo "gds: failed, see $(FLOW_DIR)/logs/gds.log"; exit 1; \
	fi

gds: $(FLOW_DIR)/6_final.gds

# layout pictures for the run records
# the unit picture reads the database as it stands and builds nothing, since a prerequisite on 6_final.odb would
# run the ECO stage under the default ECO=1 when the run was finished with ECO=0
PICTURE_DB ?= $(FLOW_DIR)/6_final.odb
PICTURE = $(FLOW_DIR)/$(basename $(notdir $(PICTURE_DB)))
picture: flow/layout_boxes.tcl flow/draw_layout.py
	@test -f $(PICTURE_DB) || { echo "picture: no database $(PICTURE_DB)"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	@echo "picture: $(OPENROAD) flow/layout_boxes.tcl ($(PICTURE_DB))"
	@LAYOUT_DB=$(PICTURE_DB) LAYOUT_BOXES=$(PICTURE).boxes $(OPENROAD) -no_init -exit flow/layout_boxes.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/logs/picture.log; echo "picture: failed, see $(FLOW_DIR)/logs/picture.log"; exit 1; }
	@$(PYTHON) flow/draw_layout.py $(PICTURE).boxes $(PICTURE).png 900 700 $(PICTURE)_small.png
	@ls $(PICTURE).png $(PICTURE)_small.png

PICTURE_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
$(FLOW_DIR)/6_final_gds.png: flow/layout_picture.py $(FLOW_DIR)/6_final.gds
	$(PICTURE_PYTHON) flow/layout_picture.py $(FLOW_DIR)/6_final.gds $@ 900 700

picture-gds: $(FLOW_DIR)/6_final_gds.png

# hand-off views, from the final database
# FINAL_DIR=folder takes the 6_final files of a finished run as they stand: written as an absolute path, they
# match no stage rule, so nothing of the flow runs again
FINAL_DIR ?=
VIEWS_FROM = $(if $(FINAL_DIR),$(abspath $(FINAL_DIR)),$(FLOW_DIR))
VIEWS = $(FLOW_DIR)/views
VIEW_REPORTS = $(FLOW_DIR)/views_reports
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_SAMPLE = rx_data[0] rx_valid rx_ready tx0_ready tx0_data[0] tx4_data[20] tx7_last vid_in[0] vid_in[21] vid_out[207] \
  reg_wdata[0] reg_ack reg_rdata[0] scan_in[0] scan_out[15]
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
PORT_LOAD_FF = $(shell sed -n 's/^set port_load_ff //p' flow/settings.tcl)
corner_tag = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# one openroad session: script, log name, settings
define run_view
	@mkdir -p $(VIEWS) $(VIEW_REPORTS) $(FLOW_DIR)/logs
	@echo "views: $(OPENROAD) flow/$(1).tcl $(3)"
	@start=$$(date +%s); \
	if FINAL_DIR=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS) VIEW_REPORTS=$(VIEW_REPORTS) $(3) \
	  $(OPENROAD) -no_init -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1; then \
	  echo "views: $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(FLOW_DIR)/logs/$(2).log; echo "views: failed, see $(FLOW_DIR)/logs/$(2).log"; exit 1; \
	fi
endef

# abstract, pin placement and netlists
$(VIEW_REPORTS)/abstract_raw.lef $(VIEW_REPORTS)/abstract_shapes.tsv $(VIEWS)/devonport_aud_pins.tsv $(VIEWS)/devonport_aud.v $(VIEWS)/devonport_aud_physical.v &: \
    flow/view_abstract.tcl $(FLOW_COMMON) $(VIEWS_FROM)/6_final.odb
	$(call run_view,view_abstract,view_abstract)

$(VIEWS)/devonport_aud.lef: flow/abstract_lef.py $(VIEW_REPORTS)/abstract_raw.lef $(VIEW_REPORTS)/abstract_shapes.tsv
	$(PYTHON) flow/abstract_lef.py $(VIEW_REPORTS)/abstract_raw.lef $(VIEW_REPORTS)/abstract_shapes.tsv $@

# timing models, one corner a session, each with a late and an early file
$(VIEW_REPORTS)/devonport_aud_%_raw.lib: flow/view_model.tcl $(FLOW_COMMON) $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.spef
	$(call run_view,view_model,view_model_$*,VIEW_CORNER=$(call corner_tag,$*))

$(VIEWS)/devonport_aud_%.lib $(VIEWS)/devonport_aud_%_early.lib: flow/liberty_model.py $(VIEW_REPORTS)/devonport_aud_%_raw.lib
	$(PYTHON) flow/liberty_model.py $(VIEW_REPORTS)/devonport_aud_$*_raw.lib \
	  $(VIEW_REPORTS)/model_outputs_$(call corner_tag,$*).tsv $(VIEW_REPORTS)/model_macro_ports_$(call corner_tag,$*).tsv \
	  $(VIEWS_FROM)/6_final.odb $(call corner_tag,$*) $(VIEWS)/devonport_aud_$*.lib $(VIEWS)/devonport_aud_$*_early.lib

# constraints of each mode as sign-off reads them, at each corner
$(VIEWS)/devonport_aud_%.sdc: flow/view_constraints.tcl $(FLOW_COMMON) $(VIEWS_FROM)/6_final.odb $(VIEWS_FROM)/6_final.spef
	$(call run_view,view_constraints,view_constraints_$*,VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(call corner_tag,$(word 2,$(subst _, ,$*))))

# database, layout, parasitics and pin order as they are
$(VIEWS)/devonport_aud.odb: $(VIEWS_FROM)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/devonport_aud.gds: $(VIEWS_FROM)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/devonport_aud.spef: $(VIEWS_FROM)/6_final.spef
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/pin_order.cfg: $(PIN_ORDER)
	@mkdir -p $(VIEWS)
	cp $< $@

# the raw models stay, since the late and early files are both made from one
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/devonport_aud_$(corner)_raw.lib)

VIEW_FILES = $(addprefix $(VIEWS)/devonport_aud,.odb .gds .lef .v _physical.v .spef _pins.tsv) $(VIEWS)/pin_order.cfg \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/devonport_aud_$(corner).lib $(VIEWS)/devonport_aud_$(corner)_early.lib) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/devonport_aud_$(mode)_$(corner).sdc))
VIEWS_CHECK = $(LAYOUT_PYTHON) checks/views_check.py --gds $(VIEWS)/devonport_aud.gds \
  --layer-map $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --netlist $(VIEWS)/devonport_aud.v \
  --physical-netlist $(VIEWS)/devonport_aud_physical.v --sdc $(VIEWS)/devonport_aud_func_ss.sdc \
  --liberty $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/devonport_aud_$(corner).lib $(VIEWS)/devonport_aud_$(corner)_early.lib) \
  --pin-order $(VIEWS)/pin_order.cfg --settings flow/settings.tcl

.PHONY: views views-check views-check-selftest

# pins of the abstract, layout, netlists, models and pin order against each other, and each model against the
# block's own port timing at its corner
views-check: $(VIEW_FILES) checks/views_check.py checks/model_compare.py
	@$(VIEWS_CHECK) --lef $(VIEWS)/devonport_aud.lef > $(FLOW_DIR)/logs/views_check.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/logs/views_check.log; exit $$status
	@for corner in $(VIEW_CORNERS); do \
	  tag=$$(echo $$corner | tr a-z A-Z); \
	  $(PYTHON) checks/model_compare.py --liberty $(VIEWS)/devonport_aud_$$corner.lib \
	    --block $(VIEW_REPORTS)/model_block_$$tag.tsv --sdc $(VIEWS)/devonport_aud_func_$$corner.sdc \
	    --load-ff $(PORT_LOAD_FF) --sample $(VIEW_SAMPLE) \
	    > $(FLOW_DIR)/logs/model_compare_$$corner.log || { cat $(FLOW_DIR)/logs/model_compare_$$corner.log; exit 1; }; \
	  tail -n 1 $(FLOW_DIR)/logs/model_compare_$$corner.log; \
	done

# the check must fail on an abstract with one pin renamed, and the comparison on a model set against the block
# at another corner
views-check-selftest: $(VIEW_FILES)
	@sed -f tests/cases/views_pin_renamed.sed $(VIEWS)/devonport_aud.lef > $(VIEW_REPORTS)/pin_renamed.lef
	@if $(VIEWS_CHECK) --lef $(VIEW_REPORTS)/pin_renamed.lef > $(FLOW_DIR)/logs/views_check_selftest.log 2>&1; then \
	  echo "views-check-selftest: the check passed an abstract with a renamed pin"; exit 1; \
	elif grep -q "^FAIL .*not in the abstract: rx_valid" $(FLOW_DIR)/logs/views_check_selftest.log; then \
	  grep "^FAIL" $(FLOW_DIR)/logs/views_check_selftest.log; echo "views-check-selftest: the check failed as it should"; \
	else \
	  tail -n 20 $(FLOW_DIR)/logs/views_check_selftest.log; echo "views-check-selftest: failed without naming the pin"; exit 1; \
	fi
	@if $(PYTHON) checks/model_compare.py --liberty $(VIEWS)/devonport_aud_ss.lib --block $(VIEW_REPORTS)/model_block_FF.tsv \
	  --sdc $(VIEWS)/devonport_aud_func_ss.sdc \
	  > $(FLOW_DIR)/logs/model_compare_selftest.log 2>&1; then \
	  echo "views-check-selftest: the comparison passed the slow model against the fast block"; exit 1; \
	elif grep -q "^FAIL .*: model .* ps, block .* ps" $(FLOW_DIR)/logs/model_compare_selftest.log; then \
	  tail -n 1 $(FLOW_DIR)/logs/model_compare_selftest.log; echo "views-check-selftest: the comparison failed as it should"; \
	else \
	  tail -n 20 $(FLOW_DIR)/logs/model_compare_selftest.log; echo "views-check-selftest: the comparison failed without a difference"; exit 1; \
	fi

views: views-check views-check-selftest
	@ls $(VIEWS)

# bench and sign-off
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/devonport_aud.toml
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_JOBS ?= 8

.PHONY: bench mutants coverage early ci

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/coverage

# constraints and taps on the globally placed database, with the chains stitched
early: $(FLOW_DIR)/3_1_gpl.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_1_gpl.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/early

# clock gate enables against the gating rules of the plan, in every bench run
.PHONY: gating gating-selftest
gating:
	checks/gating.sh $(BUILD)/checks/gating

# each faulty copy must fail on the rules that it breaks
GATING_CASES = input_open:input_close+idle_closed input_late:input_open input_reset:reset_open \
  sequencer_open:sequencer_close sequencer_late:sequencer_open engine_open:engine_close engine_late:engine_open \
  unit_open:unit_close sink_late:sink_open sink_staged:sink_close disabled_sink_open:disabled_sink_closed \
  engine_register:engine_register sink_frame:sink_frame sink_enable:sink_enable input_ready:input_ready
gating-selftest:
	@for pair in $(GATING_CASES); do \
	  case=$${pair%%:*}; log=$(BUILD)/checks/gating_$$case.log; \
	  if checks/gating.sh --break tests/cases/gating_$$case.sed --runs test=idle,test=two_sinks \
	    $(BUILD)/checks/gating_$$case > $$log 2>&1; then \
	    echo "gating-selftest: $$case passed"; exit 1; \
	  fi; \
	  for rule in $$(echo $${pair##*:} | tr + ' '); do \
	    if grep -q "GATE FAIL $$rule at" $(BUILD)/checks/gating_$$case/*.log; then \
	      echo "gating-selftest: $$case fails $$rule: $$(grep -h "GATE FAIL $$rule at" $(BUILD)/checks/gating_$$case/*.log | head -n 1)"; \
	    else \
	      tail -n 20 $$log; echo "gating-selftest: $$case failed without breaking $$rule"; exit 1; \
	    fi; \
	  done; \
	done

# continuous integration: function checks, gating, flow through global placement, early sign-off
ci: bench mutants coverage gating flow-ci early

# full sign-off from the final database, then the project's own checks
# once the GDS stands, the steps run side by side, each with its own log, and every step runs even when another
# fails; the final files are taken as they stand (make -o), so that no two steps look at the stage stamps at
# once; the summary fails if any step did
SIGNOFF_STEPS = signoff-run power-final scan-shift four-state gating check-floorplan
SUMMARY = $(BUILD)/signoff_summary.txt
STEP_LOGS = $(BUILD)/signoff_steps

.PHONY: signoff $(SIGNOFF_STEPS)

signoff: gds
	@rm -f $(SUMMARY); mkdir -p $(STEP_LOGS)
	@for step in $(SIGNOFF_STEPS); do \
	  ( if $(MAKE) --no-print-directory -o $(FLOW_DIR)/6_final.odb -o $(FLOW_DIR)/6_final.gds $$step \
	      > $(STEP_LOGS)/$$step.log 2>&1; then echo "PASS $$step" >> $(SUMMARY); else echo "FAIL $$step" >> $(SUMMARY); fi ) & \
	done; wait
	@for step in $(SIGNOFF_STEPS); do echo "== $$step"; tail -n 15 $(STEP_LOGS)/$$step.log; done
	@echo "make signoff:"; cat $(SUMMARY)
	@test $$(grep -c '^PASS' $(SUMMARY)) -eq $(words $(SIGNOFF_STEPS))

# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=
signoff-run: $(FLOW_DIR)/6_final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/devonport_aud

power-final: $(FLOW_DIR)/6_final.odb
	power/power_ratios.sh --spef $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/6_final.odb $(BUILD)/power_final

scan-shift: $(FLOW_DIR)/6_final.odb
	checks/scan_shift.sh $(FLOW_DIR)/6_final.odb $(BUILD)/checks/scan_shift

four-state:
	checks/four_state.sh $(BUILD)/checks/four_state
