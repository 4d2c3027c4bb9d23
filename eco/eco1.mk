# Release 1.1: the alarm hysteresis as an ECO on release 1.0's routed database

ECO1 = build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_RTL = $(ECO1_SRC)/rtl/iosm_pkg.sv $(filter-out $(ECO1_SRC)/rtl/iosm_pkg.sv,$(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.sv))))
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)

.PHONY: eco1-src eco1-function eco1-clock-gating eco1-formal

# Patched copy of rtl/ and tb/. Files whose content is unchanged keep their
# dates, so synthesis runs again only after a change to a patch.
eco1-src:
	rm -rf $(ECO1)/staging
	mkdir -p $(ECO1)/staging $(ECO1_SRC)
	cp -r rtl tb $(ECO1)/staging/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1)/staging < $$patch || exit 1; done
	rsync -rc --delete $(ECO1)/staging/ $(ECO1_SRC)/

# the gating rules on the patched RTL, with the patched testbench
eco1-clock-gating: eco1-src
	tb/clock_gating.sh build/clock_gating_eco1 $(ECO1_SRC)/rtl $(ECO1_SRC)/tb

# testbench, coverage and mutants on the patched RTL
eco1-function: eco1-src
	signoff run signoff/iosm_eco1.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/eco1_function

# with the hysteresis at 0, csr and tsense_ctrl against release 1.0, by
# k-induction
eco1-formal: eco1-src
	tests/formal/hyst0/run.sh rtl $(ECO1_SRC)/rtl build/formal_hyst0

# ECO1_VARIANT=name runs the ECO's stages in a results folder of that name
ECO1_VARIANT = eco1
ECO1_RESULTS = $(IOSM_WORK)/results/asap7/iosm/$(ECO1_VARIANT)
ECO1_THREADS = 12
ECO1_FLOW = $(IOSM_FLOW) FLOW_VARIANT=$(ECO1_VARIANT) NUM_CORES=$(ECO1_THREADS) VERILOG_FILES="$(ECO1_RTL)"

# Endpoints whose logic the patch changes, beside the new registers. No
# tool tells these apart from the rest, since synthesis maps the whole
# netlist anew, and the equivalence check of signoff/iosm_eco1.toml proves
# that the list is complete.
ECO1_CHANGED = reg:sensor_interface.temp_alarm:D $(foreach bit,16 17 18 19 20 21 22 23 24 25,out:ahb_hrdata[$(bit)])

# Hold margin of the ECO's endpoint buffers, in ps. The ECO's goal is
# +4.7 ps, and 6 ps left 1.3 ps for endpoints that it does not buffer, whose
# nets the router may move.
export IOSM_ECO1_HOLD_MARGIN = 6

# Spacing of the hold rounds' nets, in multiples of the layer's spacing, on
# the routing layers from the given level up (flow/eco1_hold.tcl); the
# tree's own rule keeps twice the spacing.
export IOSM_ECO1_HOLD_SPACING = 3
export IOSM_ECO1_HOLD_SPACING_FROM = 4

.PHONY: eco1-synth eco1-cones eco1-place eco1-route eco1-hold eco1-hold-route eco1-restore-bad eco1-report eco1-final eco1-picture

eco1-synth: eco1-src
	$(ECO1_FLOW) synth

eco1-cones: eco1-synth
	test -f $(IOSM_RESULTS)/6_final.v || $(MAKE) -f Makefile final
	python3 eco/cones.py $(IOSM_RESULTS)/1_2_yosys.v $(ECO1_RESULTS)/1_2_yosys.v \
	  --database-netlist $(IOSM_RESULTS)/6_final.v --changed $(ECO1_CHANGED) --out $(ECO1_RESULTS)/cones.tcl

# patch, placement, scan and repair, from release 1.0's routed database
eco1-place: eco1-cones
	cp $(IOSM_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_0_release.odb
	cp $(IOSM_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_0_release.sdc
	IOSM_ECO_PATCH=$(ECO1_RESULTS)/cones.tcl IOSM_ECO_SPEF=$(IOSM_RESULTS)/6_final.spef \
	IOSM_ECO_CHAINS=$(IOSM_RESULTS)/scan_chains.json \
	  $(ECO1_FLOW) run RUN_SCRIPT=flow/eco1.tcl RUN_LOG_NAME_STEM=5_1_eco1

# Routing of a stage's nets ($(1) into $(2)). Where the router stops on a
# pin that it cannot reach (DRT-1231), that pin's net loses its wires too
# and the route starts again, up to five times. The pins are kept in
# $(2)_pins.txt.
define eco1_route
	rm -f $(ECO1_RESULTS)/$(2)_pins.txt
	touch $(ECO1_RESULTS)/$(2)_pins.txt
	for attempt in 1 2 3 4 5; do \
	  IOSM_ECO1_ROUTE_IN=$(1) IOSM_ECO1_ROUTE_OUT=$(2) IOSM_ECO1_PINS=$(ECO1_RESULTS)/$(2)_pins.txt \
	    $(ECO1_FLOW) run RUN_SCRIPT=flow/eco1_route.tcl RUN_LOG_NAME_STEM=$(2)_route_$$attempt && break; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(IOSM_WORK)/logs/asap7/iosm/$(ECO1_VARIANT)/$(2)_route_$$attempt.log | head -1); \
	  test -n "$$pin" -a $$attempt -lt 5 || exit 1; \
	  echo "$$pin" >> $(ECO1_RESULTS)/$(2)_pins.txt; \
	done
endef

eco1-route:
	test -f $(ECO1_RESULTS)/5_1_eco1.odb || $(MAKE) -f Makefile eco1-place
	$(call eco1_route,5_1_eco1,5_2_eco1)

# Hold rounds on the routed patch, each from its own extraction in a session
# of its own: endpoints still under IOSM_ECO1_HOLD_MARGIN get a buffer, and
# only the buffers' nets are routed (5_3_eco1_hold_N, then 5_4_eco1_N). A
# round's route moves hold again at endpoints near its buffers (the new
# wires couple into the clock nets beside them, and the router moves some
# neighbouring nets), so the next round reads the result, up to
# ECO1_HOLD_ROUNDS or until a round finds nothing to buffer. Last, every net
# whose routing, shapes and pins equal release 1.0's takes release 1.0's
# wire record back (eco/restore_wires.py): the router writes such nets out
# again unchanged but in another record, the tree's clock nets without their
# rule.
# One round: its route left +5.04 ps of hold at FF in the flow's own
# extraction, against the goal of +4.7 ps; a second round gave +5.97 ps for
# 48 more nets and 25 more minutes (runs/24_eco1.rst, attempt 11).
ECO1_HOLD_ROUNDS = 1

eco1-hold:
	test -f $(ECO1_RESULTS)/5_2_eco1.odb || $(MAKE) -f Makefile eco1-route
	stage=5_2_eco1; \
	for round in $$(seq 1 $(ECO1_HOLD_ROUNDS)); do \
	  label=last; test $$round = 1 || label=last$$round; \
	  IOSM_REPORT_STAGE=$$stage $(ECO1_FLOW) run RUN_SCRIPT=flow/eco1_report.tcl \
	    RUN_LOG_NAME_STEM=$${stage}_report || exit 1; \
	  IOSM_ECO1_HOLD_IN=$$stage IOSM_ECO1_HOLD_OUT=5_3_eco1_hold_$$round IOSM_ECO1_HOLD_ROUND=$$round \
	    $(ECO1_FLOW) run RUN_SCRIPT=flow/eco1_hold.tcl RUN_LOG_NAME_STEM=5_3_eco1_hold_$$round || exit 1; \
	  test "$$(cat $(ECO1_RESULTS)/eco1_$${label}_nets.txt)" = 0 && break; \
	  $(MAKE) --no-print-directory -f Makefile eco1-hold-route \
	    ECO1_ROUTE_IN=5_3_eco1_hold_$$round ECO1_ROUTE_OUT=5_4_eco1_$$round || exit 1; \
	  stage=5_4_eco1_$$round; \
	done; \
	echo "eco1-hold: $$stage is the routed ECO"; \
	openroad -python -no_splash -exit eco/restore_wires.py $(IOSM_RESULTS)/5_route.odb \
	  $(ECO1_RESULTS)/$$stage.odb $(ECO1_RESULTS)/5_route.odb || exit 1; \
	cp $(ECO1_RESULTS)/$$stage.sdc $(ECO1_RESULTS)/5_route.sdc
	openroad -python -no_splash -exit eco/rerouted.py $(IOSM_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_route.odb \
	  $(ECO1_RESULTS) > $(ECO1_RESULTS)/eco1_rerouted.txt
	head -3 $(ECO1_RESULTS)/eco1_rerouted.txt

# the checks of eco/restore_wires.py on bad inputs, from the stage's own
# inputs; the databases it writes go to a folder of its own
eco1-restore-bad:
	openroad -python -no_splash -exit eco/restore_wires_bad.py $(IOSM_RESULTS)/5_route.odb \
	  $(ECO1_RESULTS)/5_4_eco1_$(ECO1_HOLD_ROUNDS).odb $(IOSM_WORK)/restore_wires_bad

eco1-hold-route:
	$(call eco1_route,$(ECO1_ROUTE_IN),$(ECO1_ROUTE_OUT))

eco1-report:
	IOSM_REPORT_STAGE=5_route $(ECO1_FLOW) run RUN_SCRIPT=flow/eco1_report.tcl RUN_LOG_NAME_STEM=5_4_eco1_report

eco1-final:
	test -f $(ECO1_RESULTS)/5_route.odb || $(MAKE) -f Makefile eco1-hold
	$(ECO1_FLOW) do-finish do-gds
	IOSM_ECO_ODB=$(ECO1_RESULTS)/6_final.odb openroad -exit -no_splash flow/eco_names.tcl

# picture of the ECO's routed database, new and resized cells in red
eco1-picture:
	echo 'read_db $(ECO1_RESULTS)/6_final.odb; write_def $(ECO1_RESULTS)/6_final_picture.def' > $(ECO1_RESULTS)/write_def.tcl
	openroad -no_splash -exit $(ECO1_RESULTS)/write_def.tcl
	klayout -zz -r flow/picture.py -rd layout=$(ECO1_RESULTS)/6_final_picture.def -rd lefs="$(IOSM_LEFS)" \
	  -rd png=runs/routed_eco1.png -rd wires=1 -rd marked=$(ECO1_RESULTS)/eco1_cells.txt
