# the layer adjustments of the floorplan session do not carry over in the database, so they are set again
source $::env(FASTROUTE_TCL)
