# ROUTED EXTRACTION IN A SESSION OF ITS OWN
# The flow's extraction (OpenRCX) rewrites the wires that it reads. A
# routed ECO that extracted in its own session and then routed its changed
# nets found 713,986 violations at 30% of its first round (lane run 60, with
# and without jemalloc), where the same pass on sign-off's SPEF, read from
# file, found 2,102 and 1,170 after its first round (lane runs 38 and 49).
# This session extracts EXTRACT_INPUT and writes the SPEF that the ECO
# reads (ECO_SPEF: SS.spef and FF.spef, one process corner of the rules
# for both, as in sign-off), and writes no database.
set corners {slow fast}
source [file join [file dirname [info script]] setup.tcl]
set input $::env(EXTRACT_INPUT)
set folder $::env(EXTRACT_OUTPUT)
read_db $build/$input
prepare_design
file mkdir $folder
extract_routed $folder/SS.spef
file copy -force $folder/SS.spef $folder/FF.spef
utl::info FLW 266 "$build/$input extracted to $folder (SS.spef, FF.spef)"
