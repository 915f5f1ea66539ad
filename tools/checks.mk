# OWN LAYOUT CHECKS
# Flat timing and the layout targets run in the layout tool, which times a
# netlist linked from Liberty alone and reads the flow's DEF files.
CHECK_TOOL := laypnr
RUN_CHECK = $(CHECK_TOOL) -exit
