# IOSM build, from the repository root

SIGNOFF = signoff run signoff/iosm.toml
PLACED = build/flow/results/asap7/iosm/base/ci_placed.odb

.PHONY: all ci function early cases clock-gating xprop model views signoff

all: views

include flow/flow.mk
include scripts/checks.mk

# testbench, coverage and mutants on the RTL
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# constraints and taps of both modes on the placed database
early: $(PLACED)
	$(SIGNOFF) --early $(PLACED) -j 8 --out build/signoff/early

$(PLACED):
	$(MAKE) -f Makefile ci-flow

# SRAM clock edges and gate test pins against the gating rules, RTL only
clock-gating:
	tb/clock_gating.sh build/clock_gating

# four-state run of the top after reset
xprop:
	tests/xprop/run.sh build/xprop

# bench case files from the reference model
cases:
	python3 model/gen_cases.py

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi

# landing checks, all run, with a count at the end
ci:
	scripts/ci.sh

# hand-off views: GDS, abstract, netlist, SPEF, SDC and a timing model per corner
FINAL = build/flow/results/asap7/iosm/base/6_final
VIEWS = build/views
ORFS_PRINT = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/flow
RAM_LIBS = $(foreach ram,fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(ram).lib)
view_libs = $(filter %.lib %.lib.gz,$(shell $(ORFS_PRINT) print-$(1)_NLDM_LIB_FILES)) $(RAM_LIBS) macros/thermal_sensor_$(2).lib
VIEW_ENV = IOSM_VIEWS=$(VIEWS) IOSM_FINAL_ODB=$(FINAL).odb IOSM_SDC=constraints/iosm_func.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

views: $(FINAL).odb
	mkdir -p $(VIEWS)
	cp $(FINAL).gds $(VIEWS)/iosm.gds
	cp constraints/iosm_func.sdc $(VIEWS)/iosm.sdc
	$(VIEW_ENV) IOSM_VIEW=layout IOSM_VIEW_LIBS="$(call view_libs,TC,tt)" openroad -exit -no_splash flow/views.tcl > $(VIEWS)/layout.log 2>&1
	$(VIEW_ENV) IOSM_VIEW=slow IOSM_VIEW_LIBS="$(call view_libs,WC,ss)" openroad -exit -no_splash flow/views.tcl > $(VIEWS)/slow.log 2>&1
	$(VIEW_ENV) IOSM_VIEW=typical IOSM_VIEW_LIBS="$(call view_libs,TC,tt)" openroad -exit -no_splash flow/views.tcl > $(VIEWS)/typical.log 2>&1
	$(VIEW_ENV) IOSM_VIEW=fast IOSM_VIEW_LIBS="$(call view_libs,BC,ff)" openroad -exit -no_splash flow/views.tcl > $(VIEWS)/fast.log 2>&1
	cp macros/thermal_sensor.lef macros/thermal_sensor_*.lib macros/thermal_sensor.v $(VIEWS)/

$(FINAL).odb:
	$(MAKE) -f Makefile final

# Whole sign-off from the committed files: the flow to GDS, the views, the
# signoff command and our own checks. Both judgements run, and the target
# fails if either does.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: views
	status=0; \
	$(SIGNOFF) -j 12 --out build/signoff/iosm $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -f Makefile own-checks || status=1; \
	exit $$status
