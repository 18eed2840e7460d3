.PHONY: top-synth top-abstract top-scan top-floorplan top-pdn top-gpl top-dpl top-groute top-image clean-top

# swf_top, with the four partitions as macros

TOP_BUILD := build/swf_top
TOP_RTL := \
	$(PORT_RTL) \
	rtl/swf_top.sv \
	rtl/swf_crossbar.sv \
	rtl/swf_arbiter.sv \
	rtl/swf_arbiter_credit.sv \
	rtl/swf_arbiter_pace.sv \
	rtl/swf_maint.sv \
	rtl/swf_counters.sv \
	rtl/swf_regs.sv \
	rtl/swf_apb_slave.sv \
	rtl/swf_apb_bridge.sv \
	rtl/swf_reset_sync.sv \
	rtl/swf_sync.sv
TOP_SDC := constraints/swf_top.func.sdc
TOP_FLOW := flow/longlife.tcl flow/stage.tcl flow/top_stage.tcl
TOP_PLACE_DENSITY ?= 0.60

# The partition's abstract is taken from its routed database, with the
# parasitics that its final stage extracted. Before that exists,
# PORT_ABSTRACT_STAGE=5_dplace gives one from the placed partition, and
# PORT_ABSTRACT_STAGE=3_pdn the earliest with supply pins.
PORT_ABSTRACT_STAGE ?= 6_final
TOP_ABSTRACT := $(PORT_BUILD)/abstract
TOP_VIEWS := $(TOP_ABSTRACT)/swf_port.lef $(TOP_ABSTRACT)/swf_port_slow.lib $(TOP_ABSTRACT)/swf_port_fast.lib

top_environment = TOP=swf_top MACROS="" BUILD_DIR=$(TOP_BUILD) SDC=$(TOP_SDC) \
	PARTITION=swf_port ABSTRACT_DIR=$(TOP_ABSTRACT) PLACE_DENSITY=$(TOP_PLACE_DENSITY)

define run_top_openroad
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_environment) /usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/$(1).time \
		openroad -threads $(THREADS) -exit flow/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
		|| { tail -40 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@cat $(TOP_BUILD)/logs/$(1).time >> $(TOP_BUILD)/logs/$(1).log
	@echo "top $(1): `cat $(TOP_BUILD)/logs/$(1).time`"
endef

.SECONDEXPANSION:
.PRECIOUS: $(TOP_BUILD)/%.digest
$(TOP_BUILD)/%.digest: $$(top_digest_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(top_digest_$*) > $@.next
	@echo '$(top_environment) $(TOP_RTL) $(PORT_ABSTRACT_STAGE)' >> $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

top_digest_synth = $(TOP_RTL) flow/top_synth.tcl flow/longlife.tcl flow/top.mk
top_digest_abstract = $(PORT_BUILD)/$(PORT_ABSTRACT_STAGE).odb flow/top_abstract.tcl flow/longlife.tcl $(PORT_SDC)
top_digest_abstract_slow = $(top_digest_abstract) $(wildcard $(PORT_BUILD)/$(PORT_ABSTRACT_STAGE).slow.spef)
top_digest_abstract_typ = $(top_digest_abstract) $(wildcard $(PORT_BUILD)/$(PORT_ABSTRACT_STAGE).typ.spef)
top_digest_abstract_fast = $(top_digest_abstract) $(wildcard $(PORT_BUILD)/$(PORT_ABSTRACT_STAGE).fast.spef)
top_digest_scan = $(TOP_BUILD)/1_synth.v flow/top_scan.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_floorplan = $(TOP_BUILD)/1_scan.odb flow/top_floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_pdn = $(TOP_BUILD)/2_floorplan.odb flow/top_pdn.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_global_place = $(TOP_BUILD)/3_pdn.odb flow/top_place.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_detail_place = $(TOP_BUILD)/4_gplace.odb flow/top_detail_place.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_global_route = $(TOP_BUILD)/5_dplace.odb flow/top_global_route.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_image = $(TOP_BUILD)/5_dplace.odb flow/image.tcl flow/image.py

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.digest
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_environment) RTL_FILES="$(TOP_RTL)" PARTITION_MACROS="$(PORT_MACROS)" PERIOD_PS=8695 \
		/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/synth.time \
		yosys -c flow/top_synth.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 \
		|| { tail -40 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@cat $(TOP_BUILD)/logs/synth.time >> $(TOP_BUILD)/logs/synth.log
	@echo "top synth: `cat $(TOP_BUILD)/logs/synth.time`"

# Each corner's view is written in a session of its own, the LEF with the slow one.
$(TOP_ABSTRACT)/swf_port_%.lib: $(TOP_BUILD)/abstract_%.digest
	@mkdir -p $(TOP_ABSTRACT) $(TOP_BUILD)/logs
	PARTITION=swf_port MACROS="$(PORT_MACROS)" SDC=$(PORT_SDC) CORNER=$* \
		ABSTRACT_SOURCE=$(PORT_BUILD)/$(PORT_ABSTRACT_STAGE).odb ABSTRACT_DIR=$(TOP_ABSTRACT) \
		/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/abstract_$*.time \
		openroad -threads $(THREADS) -exit flow/top_abstract.tcl > $(TOP_BUILD)/logs/abstract_$*.log 2>&1 \
		|| { tail -40 $(TOP_BUILD)/logs/abstract_$*.log; exit 1; }
	@cat $(TOP_BUILD)/logs/abstract_$*.time >> $(TOP_BUILD)/logs/abstract_$*.log
	@echo "top abstract $* from $(PORT_ABSTRACT_STAGE): `cat $(TOP_BUILD)/logs/abstract_$*.time`"

$(TOP_ABSTRACT)/swf_port.lef: $(TOP_ABSTRACT)/swf_port_slow.lib

$(TOP_BUILD)/1_scan.odb: $(TOP_BUILD)/scan.digest
	$(call run_top_openroad,scan,top_scan)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.digest
	$(call run_top_openroad,floorplan,top_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.digest
	$(call run_top_openroad,pdn,top_pdn)

$(TOP_BUILD)/4_gplace.odb: $(TOP_BUILD)/global_place.digest
	$(call run_top_openroad,global_place,top_place)

$(TOP_BUILD)/5_dplace.odb: $(TOP_BUILD)/detail_place.digest
	$(call run_top_openroad,detail_place,top_detail_place)

$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/global_route.digest
	$(call run_top_openroad,global_route,top_global_route)

$(TOP_BUILD)/5_dplace.png: $(TOP_BUILD)/image.digest
	$(call run_top_openroad,image,image)
	klayout -z -rd boxes=$(TOP_BUILD)/5_dplace.boxes -rd png=$@ -rd width=1600 -rd height=1000 \
		-r flow/image.py

top-synth: $(TOP_BUILD)/1_synth.v
top-abstract: $(TOP_VIEWS) $(TOP_ABSTRACT)/swf_port_typ.lib
top-scan: $(TOP_BUILD)/1_scan.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-gpl: $(TOP_BUILD)/4_gplace.odb
top-dpl: $(TOP_BUILD)/5_dplace.odb
top-groute: $(TOP_BUILD)/6_groute.odb
top-image: $(TOP_BUILD)/5_dplace.png

clean-top:
	rm -rf $(TOP_BUILD)
