# Place and route

PNR_VERSION := $(shell laypnr -version 2>/dev/null)

# Options and steps of the layout tool that the flow's own scripts leave to it
FLOW_TOOL_HOOKS := tools/pnr_hooks.tcl
export FLOW_TOOL_HOOKS
FLOW_ROUTE_HOOKS := tools/pnr_route_hooks.tcl
export FLOW_ROUTE_HOOKS

# Run one layout script: $(call pnr_run,SCRIPT,LOG[,THREADS])
pnr_run = laypnr -no_splash -threads $(or $(3),$(FLOW_THREADS)) -log $(2) -exit $(1)
