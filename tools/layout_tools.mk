# PLACE AND ROUTE
# The layout flow in flow/ runs its Tcl stages through these.
PNR       ?= laypnr
PNR_FLAGS ?= -exit
