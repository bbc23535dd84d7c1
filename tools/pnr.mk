# layout stages run in the router, which takes OpenROAD's Tcl
LAYOUT_TOOL := laypnr
LAYOUT := $(LAYOUT_TOOL) -exit
