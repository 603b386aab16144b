# PLACE AND ROUTE
# The layout flow in flow/ runs its Tcl stages through these; the hooks
# hold the program's own commands.
PNR       ?= laypnr
PNR_FLAGS ?= -exit
PNR_HOOKS ?= $(CURDIR)/tools/layout_hooks.tcl
