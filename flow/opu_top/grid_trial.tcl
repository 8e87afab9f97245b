# opu_top power-grid trial: the grid built again from a PDN_TCL on a copy of a
# routed database, for sign-off's IR check on that copy alone (a scratch
# sign-off configuration names the copy as its odb). Signal wires are not
# checked against the new shapes, so the copy is no layout to hand over.
# Usage: IN_DB=routed.odb OUT_DB=copy.odb PDN_TCL=flow/opu_top/pdn.tcl \
#        openroad -exit -no_init -threads 4 flow/opu_top/grid_trial.tcl
read_db $::env(IN_DB)
pdngen -ripup
source $::env(PDN_TCL)
pdngen
write_db $::env(OUT_DB)
