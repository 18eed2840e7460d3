THREADS ?= 8
PLACE_DENSITY ?= 0.60

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

.PHONY: port-synth port-scan port-floorplan port-pdn port-gpl port-dpl port-cts port-image clean-port FORCE

# swf_port partition

PORT_BUILD := build/swf_port
PORT_RTL := \
	rtl/swf_pkg.sv \
	rtl/swf_port.sv \
	rtl/swf_framer.sv \
	rtl/swf_route.sv \
	rtl/swf_ingress.sv \
	rtl/swf_ingress_slots.sv \
	rtl/swf_ingress_queues.sv \
	rtl/swf_egress.sv \
	rtl/swf_egress_free.sv \
	rtl/swf_egress_queue.sv \
	rtl/swf_egress_window.sv \
	rtl/swf_egress_fifo.sv \
	rtl/swf_sram_512x64.sv \
	rtl/swf_sram_256x16.sv \
	rtl/swf_clock_gate.sv
PORT_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
PORT_SDC := constraints/swf_port.func.sdc
PORT_FLOW := flow/longlife.tcl flow/stage.tcl

port_environment = TOP=swf_port MACROS="$(PORT_MACROS)" BUILD_DIR=$(PORT_BUILD) \
	SDC=$(PORT_SDC) PLACE_DENSITY=$(PLACE_DENSITY)

# Each stage runs in its own log, with its run time and peak memory at the end.
define run_openroad
	@mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	$(port_environment) /usr/bin/time -f "elapsed %e s, peak %M kB" -o $(PORT_BUILD)/logs/$(1).time \
		openroad -threads $(THREADS) -exit flow/$(1).tcl > $(PORT_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -40 $(PORT_BUILD)/logs/$(1).log; exit 1; }
	@cat $(PORT_BUILD)/logs/$(1).time >> $(PORT_BUILD)/logs/$(1).log
	@echo "$(1): `cat $(PORT_BUILD)/logs/$(1).time`"
endef

# A digest lists the checksums of a stage's inputs and is rewritten only when
# one of them changes, so stages rerun on a change of content, not of date.
.SECONDEXPANSION:
$(PORT_BUILD)/%.digest: $$(digest_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(digest_$*) > $@.next
	@echo '$(port_environment) $(PORT_RTL)' >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

digest_synth = $(PORT_RTL) flow/synth.tcl flow/longlife.tcl
digest_scan = $(PORT_BUILD)/1_synth.v flow/scan.tcl $(PORT_FLOW) $(PORT_SDC)
digest_floorplan = $(PORT_BUILD)/1_scan.odb flow/floorplan.tcl $(PORT_FLOW) $(PORT_SDC)
digest_pdn = $(PORT_BUILD)/2_floorplan.odb flow/pdn.tcl $(PORT_FLOW) $(PORT_SDC)
digest_global_place = $(PORT_BUILD)/3_pdn.odb flow/global_place.tcl $(PORT_FLOW) $(PORT_SDC)
digest_detail_place = $(PORT_BUILD)/4_gplace.odb flow/detail_place.tcl $(PORT_FLOW) $(PORT_SDC)
digest_cts = $(PORT_BUILD)/5_dplace.odb flow/cts.tcl $(PORT_FLOW) $(PORT_SDC)
digest_image = $(PORT_BUILD)/5_dplace.odb flow/image.tcl flow/image.py

$(PORT_BUILD)/1_synth.v: $(PORT_BUILD)/synth.digest
	@mkdir -p $(PORT_BUILD)/logs $(PORT_BUILD)/reports
	$(port_environment) RTL_FILES="$(PORT_RTL)" PERIOD_PS=8695 \
		/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(PORT_BUILD)/logs/synth.time \
		yosys -c flow/synth.tcl > $(PORT_BUILD)/logs/synth.log 2>&1 \
		|| { tail -40 $(PORT_BUILD)/logs/synth.log; exit 1; }
	@cat $(PORT_BUILD)/logs/synth.time >> $(PORT_BUILD)/logs/synth.log
	@echo "synth: `cat $(PORT_BUILD)/logs/synth.time`"

$(PORT_BUILD)/1_scan.odb: $(PORT_BUILD)/scan.digest
	$(call run_openroad,scan)

$(PORT_BUILD)/2_floorplan.odb: $(PORT_BUILD)/floorplan.digest
	$(call run_openroad,floorplan)

$(PORT_BUILD)/3_pdn.odb: $(PORT_BUILD)/pdn.digest
	$(call run_openroad,pdn)

$(PORT_BUILD)/4_gplace.odb: $(PORT_BUILD)/global_place.digest
	$(call run_openroad,global_place)

$(PORT_BUILD)/5_dplace.odb: $(PORT_BUILD)/detail_place.digest
	$(call run_openroad,detail_place)

$(PORT_BUILD)/6_cts.odb: $(PORT_BUILD)/cts.digest
	$(call run_openroad,cts)

$(PORT_BUILD)/5_dplace.png: $(PORT_BUILD)/image.digest
	$(call run_openroad,image)
	klayout -z -rd boxes=$(PORT_BUILD)/5_dplace.boxes -rd png=$@ -rd width=1650 -rd height=1100 \
		-r flow/image.py

port-synth: $(PORT_BUILD)/1_synth.v
port-scan: $(PORT_BUILD)/1_scan.odb
port-floorplan: $(PORT_BUILD)/2_floorplan.odb
port-pdn: $(PORT_BUILD)/3_pdn.odb
port-gpl: $(PORT_BUILD)/4_gplace.odb
port-dpl: $(PORT_BUILD)/5_dplace.odb
port-cts: $(PORT_BUILD)/6_cts.odb
port-image: $(PORT_BUILD)/5_dplace.png

clean-port:
	rm -rf $(PORT_BUILD)
