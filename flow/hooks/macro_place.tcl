# Macros, sensor, keep-outs and pins from the floorplan script
set layout $::env(OBJECTS_DIR)/floorplan_input.odb
set commands $::env(OBJECTS_DIR)/floorplan.tcl
write_db $layout
exec $::env(OPENROAD_EXE) -python -no_splash -exit flow/floorplan.py $layout $commands >@ stdout 2>@ stderr
source $commands
