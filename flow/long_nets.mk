# LONG NETS
# Nets held to a layer range (the engine's long wires on M6 and M7, and the nets that
# repair put behind their buffers) must keep to it apart from the ways into their pins.
# On the routed 909 ps builds the runs into pins thin out by about half every 0.1 um, and
# over 99% are 1 um or shorter. The rest are jogs of up to 2 um onto M5 beside the M7
# strap pairs in the feeder's column and at the landing SRAMs' pin edges, where M6 and M7
# are full. A connected run of M2 to M5 may reach 2.5 um, which weighs about as much as
# 7 um of M6, a few percent of a rule net; the misses of the first 909 ps routing (up to
# 12.6 um) and the bad input still fail.
LONG_NET_ALLOWANCE := 2.5
LONG_NETS_DB := build/engine/final.odb
LONG_NETS_BAD := build/engine/long_nets_bad
long_nets_check = DESIGN_DB=$(1) REPORT=$(2) LONG_NET_ALLOWANCE=$(LONG_NET_ALLOWANCE) LAYER_RANGE_PROPERTY=$(ROUTER_LAYER_PROPERTY) \
  $(call layout,flow/checks/long_nets.tcl,$(basename $(2)).log)

.PHONY: long-nets long-nets-bad
long-nets: $(LONG_NETS_DB) flow/checks/long_nets.tcl
	$(call long_nets_check,$<,build/engine/long_nets.rpt)

# BAD INPUT
# The longest M6 piece of a rule net is laid again on M4, which the check must name.
long-nets-bad: $(LONG_NETS_DB) flow/checks/long_nets.tcl flow/checks/long_net_damage.tcl
	@mkdir -p $(LONG_NETS_BAD)
	LAYER_RANGE_PROPERTY=$(ROUTER_LAYER_PROPERTY) DESIGN_DB=$< DAMAGED_DB=$(LONG_NETS_BAD)/final.odb DAMAGED_NET=$(LONG_NETS_BAD)/net DAMAGE_LAYER=M4 \
	  $(call layout,flow/checks/long_net_damage.tcl,$(LONG_NETS_BAD)/damage.log)
	! $(call long_nets_check,$(LONG_NETS_BAD)/final.odb,$(LONG_NETS_BAD)/long_nets.rpt)
	grep -q '^FAIL long nets' $(LONG_NETS_BAD)/long_nets.rpt
	grep -F "$$(cat $(LONG_NETS_BAD)/net) " $(LONG_NETS_BAD)/long_nets.rpt | grep -q " M4 "
	@echo "long-nets-bad: the check fails and names $$(cat $(LONG_NETS_BAD)/net)"
