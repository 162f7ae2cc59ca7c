A threshold-voltage swap list for `flow/eco_apply.tcl` that names a master
of another width (AND5x2 for an AND5x1 of the lane's sequencer). Run on the
lane's routed database with the list in `$BUILD/eco_swaps.txt`, the ECO
must stop with FLW-0213 and write no database:

    FLOW_DESIGN=sqrd_lane BUILD=<folder with 5_2_route.odb and this list> \
      ECO_OUTPUT=never.odb openroad -no_init -no_splash -exit flow/eco_apply.tcl
