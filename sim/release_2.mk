# The u_cfgram core reset case on 2.0's RTL
.PHONY: sim-cfgram-reset-2
sim-cfgram-reset-2:
	$(MAKE) --no-print-directory sim-cfgram-reset CFGRAM_DESIGN=design_2.json CFGRAM_BUILD=$(CURDIR)/build/sim/cfgram_reset_2
