# Release 1.2: release 1.1's RTL with the patches of r12/, implemented again
# in a results folder of its own

# Patched copy of release 1.1's sources
R12 = build/r12
R12_SRC = $(R12)/src
R12_RTL = $(R12_SRC)/rtl/iosm_pkg.sv $(filter-out $(R12_SRC)/rtl/iosm_pkg.sv,$(addprefix $(R12_SRC)/,$(sort $(wildcard rtl/*.sv))))
R12_PATCHES = r12/rtl.patch $(wildcard r12/tb.patch)

.PHONY: r12-src r12-function r12-clock-gating r12-xprop

r12-src: eco1-src
	rm -rf $(R12)/staging
	mkdir -p $(R12)/staging $(R12_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(R12)/staging/
	for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12)/staging < $$patch || exit 1; done
	rsync -rc --delete $(R12)/staging/ $(R12_SRC)/

# testbench, coverage and mutants on release 1.2's RTL
r12-function: r12-src
	signoff run signoff/iosm_r12.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/r12_function

r12-clock-gating: r12-src
	tb/clock_gating.sh build/clock_gating_r12 $(R12_SRC)/rtl $(R12_SRC)/tb

r12-xprop: r12-src
	tests/xprop/run.sh build/xprop_r12 $(R12_SRC)/rtl

R12_VARIANT = r12
R12_RESULTS = $(IOSM_WORK)/results/asap7/iosm/$(R12_VARIANT)
R12_LOGS = $(IOSM_WORK)/logs/asap7/iosm/$(R12_VARIANT)
R12_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/r12/config.mk WORK_HOME=$(IOSM_WORK) FLOW_VARIANT=$(R12_VARIANT) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*" VERILOG_FILES="$(R12_RTL)"

.PHONY: r12-synth r12-place r12-cts r12-groute

r12-synth: r12-src
	$(R12_FLOW) synth

r12-place: r12-synth
	$(R12_FLOW) do-floorplan do-place

r12-cts:
	test -f $(R12_RESULTS)/3_place.odb || $(MAKE) -f Makefile r12-place
	$(R12_FLOW) do-cts

# Repair margins of the global route stage only, so that the stages before
# it stay as tried. Attempt 2 (runs/26_r12_respin.rst) ended routed at
# -4.4 ps of setup at SS with no miss at global route, and one BUFx10 net of
# 71 loads at 333 ps of slew against 320 ps: setup is repaired 20 ps beyond
# zero, and slew 20% inside its limit (release 1.1: 0 ps and 10%).
R12_GRT_MARGINS = SETUP_SLACK_MARGIN=20 SLEW_MARGIN=20

# The tree is trimmed again on global routes in a session of its own
# (flow/r12/grt_trim.tcl, 4_1_cts.odb into 4_cts.odb), then the stage runs.
r12-groute:
	test -f $(R12_RESULTS)/4_1_cts.odb || $(MAKE) -f Makefile r12-cts
	$(R12_FLOW) run RUN_SCRIPT=flow/r12/grt_trim.tcl RUN_LOG_NAME_STEM=4_2_grt_trim
	$(R12_FLOW) do-grt $(R12_GRT_MARGINS)

# Routing of a stage's nets ($(1) into $(2)), with the route of the release
# 1.1 ECO (flow/eco1_route.tcl): only nets without wires are routed, and a
# pin that the router cannot reach (DRT-1231) has its net routed afresh in
# the next of up to five attempts.
define r12_route
	rm -f $(R12_RESULTS)/$(2)_pins.txt
	touch $(R12_RESULTS)/$(2)_pins.txt
	for attempt in 1 2 3 4 5; do \
	  IOSM_ECO1_ROUTE_IN=$(1) IOSM_ECO1_ROUTE_OUT=$(2) IOSM_ECO1_PINS=$(R12_RESULTS)/$(2)_pins.txt \
	    $(R12_FLOW) run RUN_SCRIPT=flow/eco1_route.tcl RUN_LOG_NAME_STEM=$(2)_route_$$attempt \
	    NUM_CORES=$(R12_ROUTE_CORES) && break; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(R12_LOGS)/$(2)_route_$$attempt.log | head -1); \
	  test -n "$$pin" -a $$attempt -lt 5 || exit 1; \
	  echo "$$pin" >> $(R12_RESULTS)/$(2)_pins.txt; \
	done
endef

# Hold margin of the routed rounds, in ps. A round's route can move an
# endpoint that it did not touch by 8 ps (attempt 3, runs/26_r12_respin.rst),
# so the rounds go on until one finds nothing, five at most. With a margin
# of 6 ps, signoff read +4.55 ps at FF after such a round (trial hr) against
# the goal of +4.7 ps, so the margin is 8 ps.
R12_HOLD_MARGIN = 8
R12_HOLD_ROUNDS = 5

.PHONY: r12-route r12-hold r12-final

# A release run's detailed route holds about 25 GB, so no other route runs
# beside it; it takes 12 of the machine's 15 threads, which leaves room for
# a trial of the stages before it (about 2 GB each).
R12_ROUTE_CORES = 12

# detailed route and fill
r12-route:
	test -f $(R12_RESULTS)/5_1_grt.odb || $(MAKE) -f Makefile r12-groute
	$(R12_FLOW) do-5_2_route do-5_3_fillcell NUM_CORES=$(R12_ROUTE_CORES)

# Hold rounds, each from its own extraction: output ports (in front of their
# port buffer, flow/r12/hold_ports.tcl) and register and macro pins under
# the margin get a buffer each, and only their nets are routed (5_4_r12_hold_N, then 5_5_r12_N),
# until a round finds nothing or R12_HOLD_ROUNDS have run.
r12-hold:
	test -f $(R12_RESULTS)/5_6_r12_slewed.odb || $(MAKE) -f Makefile r12-slew
	stage=5_6_r12_slewed; \
	for round in $$(seq 1 $(R12_HOLD_ROUNDS)); do \
	  label=r12; test $$round = 1 || label=r12_$$round; \
	  IOSM_REPORT_STAGE=$$stage $(R12_FLOW) run RUN_SCRIPT=flow/eco1_report.tcl \
	    RUN_LOG_NAME_STEM=$${stage}_report || exit 1; \
	  IOSM_R12_HOLD_IN=$$stage IOSM_R12_HOLD_OUT=5_4_r12_hold_$$round IOSM_R12_HOLD_ROUND=$$round \
	  IOSM_R12_HOLD_MARGIN=$(R12_HOLD_MARGIN) \
	    $(R12_FLOW) run RUN_SCRIPT=flow/r12/hold_round.tcl RUN_LOG_NAME_STEM=5_4_r12_hold_$$round || exit 1; \
	  test "$$(cat $(R12_RESULTS)/$${label}_nets.txt)" = 0 && break; \
	  $(MAKE) --no-print-directory -f Makefile r12-hold-route \
	    R12_ROUTE_IN=5_4_r12_hold_$$round R12_ROUTE_OUT=5_5_r12_$$round || exit 1; \
	  stage=5_5_r12_$$round; \
	  test $$round = $(R12_HOLD_ROUNDS) && echo "r12-hold: round $$round buffered endpoints, and no round read its route"; \
	done; \
	echo "r12-hold: $$stage is the routed database"; \
	cp $(R12_RESULTS)/$$stage.odb $(R12_RESULTS)/5_route.odb; \
	cp $(R12_RESULTS)/$$stage.sdc $(R12_RESULTS)/5_route.sdc

# Slew round ahead of the hold rounds (flow/r12/slew_round.tcl): a net with
# a load pin within R12_SLEW_MARGIN percent of its slew limit in the filled
# database's own extraction, at either corner, has its farther half of loads
# moved behind a new buffer, and only the changed nets are routed
# (5_4_r12_slew, then 5_5_r12_slew). The run of 648262c ended at 321.7 ps
# against 320 at FF on one net. The round's route moves other wires too, so
# the hold rounds come after it: run after them, as first tried, its route
# had no hold round behind it (signoff then read +9.5 ps of hold at SS,
# runs/28_r12_tree.rst).
R12_SLEW_MARGIN = 10
R12_SLEW_LIMIT = 320

.PHONY: r12-slew

r12-slew:
	test -f $(R12_RESULTS)/5_3_fillcell.odb || $(MAKE) -f Makefile r12-route
	cp $(R12_RESULTS)/5_1_grt.sdc $(R12_RESULTS)/5_3_fillcell.sdc
	IOSM_REPORT_STAGE=5_3_fillcell $(R12_FLOW) run RUN_SCRIPT=flow/eco1_report.tcl \
	  RUN_LOG_NAME_STEM=5_3_fillcell_report
	IOSM_R12_SLEW_IN=5_3_fillcell IOSM_R12_SLEW_OUT=5_4_r12_slew IOSM_R12_SLEW_MARGIN=$(R12_SLEW_MARGIN) \
	IOSM_R12_SLEW_LIMIT=$(R12_SLEW_LIMIT) \
	  $(R12_FLOW) run RUN_SCRIPT=flow/r12/slew_round.tcl RUN_LOG_NAME_STEM=5_4_r12_slew
	if test "$$(cat $(R12_RESULTS)/r12_slew_nets.txt)" = 0; then \
	  stage=5_3_fillcell; \
	else \
	  $(MAKE) --no-print-directory -f Makefile r12-hold-route \
	    R12_ROUTE_IN=5_4_r12_slew R12_ROUTE_OUT=5_5_r12_slew || exit 1; \
	  stage=5_5_r12_slew; \
	fi; \
	echo "r12-slew: $$stage goes to the hold rounds"; \
	cp $(R12_RESULTS)/$$stage.odb $(R12_RESULTS)/5_6_r12_slewed.odb; \
	cp $(R12_RESULTS)/$$stage.sdc $(R12_RESULTS)/5_6_r12_slewed.sdc

r12-hold-route:
	$(call r12_route,$(R12_ROUTE_IN),$(R12_ROUTE_OUT))

r12-final:
	test -f $(R12_RESULTS)/5_route.odb || $(MAKE) -f Makefile r12-hold
	$(R12_FLOW) do-finish do-gds
	IOSM_ECO_ODB=$(R12_RESULTS)/6_final.odb openroad -exit -no_splash flow/eco_names.tcl

# picture of the core_clk tree and its clock gates
TREE_ODB ?= $(R12_RESULTS)/6_final.odb
TREE_PNG ?= runs/tree_r12.png
TREE_JSON ?= $(IOSM_WORK)/tree_picture.json

.PHONY: r12-tree-picture

r12-tree-picture:
	openroad -python -no_splash -exit flow/tree_picture.py $(TREE_ODB) $(TREE_JSON)
	klayout -zz -r flow/tree_picture.py -rd tree=$(TREE_JSON) -rd png=$(TREE_PNG)

# any steps of the flow, for trials on copies: make r12-steps R12_VARIANT=name R12_STEPS="do-cts"
r12-steps:
	$(R12_FLOW) $(R12_STEPS)

# hand-off views of release 1.2, and their read-back at a top of two instances
R12_VIEWS = build/views_r12

.PHONY: r12-views r12-readback

r12-views:
	test -f $(R12_RESULTS)/6_final.odb || $(MAKE) -f Makefile r12-final
	$(MAKE) --no-print-directory -f Makefile views FINAL_DIR=$(R12_RESULTS) VIEWS=$(R12_VIEWS)

r12-readback:
	test -f $(R12_VIEWS)/iosm.lef || $(MAKE) -f Makefile r12-views
	$(MAKE) --no-print-directory -f Makefile readback VIEWS=$(R12_VIEWS) READBACK=build/readback_r12

# picture of release 1.2's routed database, signal layers M3 to M7 over the cells
ROUTED_ODB ?= $(R12_RESULTS)/6_final.odb
ROUTED_PNG ?= runs/routed_r12.png

.PHONY: r12-routed-picture

r12-routed-picture:
	echo 'read_db $(ROUTED_ODB); write_def $(IOSM_WORK)/r12_picture.def' > $(IOSM_WORK)/r12_write_def.tcl
	openroad -no_splash -exit $(IOSM_WORK)/r12_write_def.tcl
	klayout -zz -r flow/picture.py -rd layout=$(IOSM_WORK)/r12_picture.def -rd lefs="$(IOSM_LEFS)" -rd png=$(ROUTED_PNG) -rd wires=1
