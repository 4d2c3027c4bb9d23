# Physical design targets, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
IOSM_WORK = build/flow
IOSM_RESULTS = $(IOSM_WORK)/results/asap7/iosm/base

# The platform sets its own DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 has no scan twin and the clock gates come from synthesis.
IOSM_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(IOSM_WORK) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*"

.PHONY: synth floorplan place place-timing cts groute route eco eco-hold final stage-timing ci-flow check-floorplan placed-picture routed-picture

# synthesis, from the RTL
synth:
	$(IOSM_FLOW) synth

# Each later stage starts again from the database of the stage before, so a
# change to a floorplan or placement script takes effect without a rebuild.
floorplan: synth
	$(IOSM_FLOW) do-floorplan

place:
	test -f $(IOSM_RESULTS)/2_floorplan.odb || $(MAKE) -f flow/flow.mk floorplan
	$(IOSM_FLOW) do-place

# timing of the placed design in both modes, at both corners
place-timing:
	IOSM_MODE=func IOSM_STAGE=3_place $(IOSM_FLOW) run RUN_SCRIPT=flow/stage_timing.tcl RUN_LOG_NAME_STEM=timing_place
	IOSM_MODE=shift IOSM_STAGE=3_place $(IOSM_FLOW) run RUN_SCRIPT=flow/stage_timing.tcl RUN_LOG_NAME_STEM=timing_place_shift

# clock trees, from the placed database
cts:
	test -f $(IOSM_RESULTS)/3_place.odb || $(MAKE) -f flow/flow.mk place
	$(IOSM_FLOW) do-cts

# global routing alone, from the clock tree database, to judge congestion
groute:
	test -f $(IOSM_RESULTS)/4_cts.odb || $(MAKE) -f flow/flow.mk cts
	$(IOSM_FLOW) do-grt

# detailed routing and fill cells, from the globally routed database
route:
	test -f $(IOSM_RESULTS)/5_1_grt.odb || $(MAKE) -f flow/flow.mk groute
	$(IOSM_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MAKE) -f flow/flow.mk eco
	$(MAKE) -f flow/flow.mk eco-hold
	IOSM_ECO_ODB=$(IOSM_RESULTS)/5_route.odb openroad -exit -no_splash flow/eco_names.tcl

# Timing repair with extracted parasitics, on the routed database in place.
# It refuses a database that already holds it.
eco:
	$(IOSM_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The last hold misses after the ECO's routing, one buffer at each endpoint,
# on the routed database in place. It refuses a database that holds it.
eco-hold:
	$(IOSM_FLOW) run RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold

# metal fill, final reports and the GDS, from the routed database
final:
	test -f $(IOSM_RESULTS)/5_route.odb || $(MAKE) -f flow/flow.mk route
	$(IOSM_FLOW) do-finish do-gds
	IOSM_ECO_ODB=$(IOSM_RESULTS)/6_final.odb openroad -exit -no_splash flow/eco_names.tcl

# timing of any saved stage in both modes, for example IOSM_STAGE=4_cts
IOSM_STAGE ?= 5_1_grt
stage-timing:
	IOSM_MODE=func IOSM_STAGE=$(IOSM_STAGE) $(IOSM_FLOW) run RUN_SCRIPT=flow/stage_timing.tcl RUN_LOG_NAME_STEM=timing_$(IOSM_STAGE)
	IOSM_MODE=shift IOSM_STAGE=$(IOSM_STAGE) $(IOSM_FLOW) run RUN_SCRIPT=flow/stage_timing.tcl RUN_LOG_NAME_STEM=timing_$(IOSM_STAGE)_shift

# Landing checks: the flow through global placement, then the constraints
# of both modes, legal placement, connected supplies and the floorplan.
ci-flow: synth
	$(IOSM_FLOW) do-floorplan
	$(IOSM_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	IOSM_MODE=func $(IOSM_FLOW) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func
	IOSM_MODE=shift $(IOSM_FLOW) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift
	openroad -python -no_splash -exit scripts/check_floorplan.py $(IOSM_RESULTS)/ci_placed.odb flow/config.mk

# floorplan and scan targets on the placed design
check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(IOSM_RESULTS)/3_place.odb flow/config.mk

# picture of the placed design
IOSM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef \
	fakeram_256x128.lef fakeram_256x64.lef fakeram7_256x32.lef) $(abspath macros/thermal_sensor.lef)

placed-picture:
	echo 'read_db $(IOSM_RESULTS)/3_place.odb; write_def $(IOSM_RESULTS)/3_place.def' > $(IOSM_WORK)/write_def.tcl
	openroad -no_splash -exit $(IOSM_WORK)/write_def.tcl
	klayout -zz -r flow/picture.py -rd layout=$(IOSM_RESULTS)/3_place.def -rd lefs="$(IOSM_LEFS)" -rd png=runs/placed.png

# picture of the routed design, signal layers M3 to M7 over the cells
routed-picture:
	echo 'read_db $(IOSM_RESULTS)/6_final.odb; write_def $(IOSM_RESULTS)/6_final_picture.def' > $(IOSM_WORK)/write_def.tcl
	openroad -no_splash -exit $(IOSM_WORK)/write_def.tcl
	klayout -zz -r flow/picture.py -rd layout=$(IOSM_RESULTS)/6_final_picture.def -rd lefs="$(IOSM_LEFS)" -rd png=runs/routed.png -rd wires=1
