# ============================================================================
# pnr.mk
# Place-and-route command, used until tools.mk sets it
# ============================================================================

PNR          ?= $(or $(PLACE_ROUTE),laypnr)
PNR_THREADS  ?= $(or $(TOOL_THREADS),4)
PNR_FLAGS    ?= -threads $(PNR_THREADS) -exit
