# the floorplan is computed by floorplan.py from a snapshot of this database
set snapshot $::env(OBJECTS_DIR)/floorplan_query.odb
set plan $::env(OBJECTS_DIR)/floorplan_plan.tcl
write_db $snapshot
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -python $::env(THP_ROOT)/flow/floorplan.py \
  --odb $snapshot --tcl $plan >@ stdout 2>@ stderr
source $plan
