.PHONY: top-synth top-abstract top-scan top-floorplan top-pdn top-gpl top-stitch top-dpl top-cts top-trunks-drawn top-groute top-droute \
	top-eco top-final top-gds top-gds-own top-layout-image top-trunks top-trunks-negative top-image clean-top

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
TOP_BACKEND_FLOW := $(TOP_FLOW) flow/top_backend.tcl
# At 0.60 the crossbar packed so tightly at the die centre that the global
# router detoured 141 nets past 0.3 pF (3.98 m of wire against 2.87 m at 0.50)
# and left overflow after repair, once the responder's payload bits 47:0 ran
# through the crossbar.
TOP_PLACE_DENSITY ?= 0.50

# The partition's abstract is taken from its routed database, with the
# parasitics that its final stage extracted. PORT_ABSTRACT_STAGE=6_cts gives
# one from the clock tree database, the first whose view carries the internal
# clock latency that the top's tree is balanced to, and 3_pdn the earliest with
# supply pins. PORT_ABSTRACT_DB may name the partition of another build for a
# trial, with PORT_GDS beside it.
PORT_ABSTRACT_STAGE ?= 6_final
PORT_ABSTRACT_DB ?= $(PORT_BUILD)/$(PORT_ABSTRACT_STAGE).odb
TOP_ABSTRACT := $(PORT_BUILD)/abstract
TOP_VIEWS := $(TOP_ABSTRACT)/swf_port.lef $(TOP_ABSTRACT)/swf_port_slow.lib $(TOP_ABSTRACT)/swf_port_fast.lib
TOP_ARRIVALS := $(TOP_ABSTRACT)/swf_port_slow.arrival $(TOP_ABSTRACT)/swf_port_fast.arrival

TOP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
top_lef_files = $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(TOP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(TOP_ABSTRACT)/swf_port.lef
top_gds_files = $(TOP_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
PORT_GDS ?= $(PORT_BUILD)/6_final.gds

top_environment = TOP=swf_top MACROS="" BUILD_DIR=$(TOP_BUILD) SDC=$(TOP_SDC) \
	PARTITION=swf_port ABSTRACT_DIR=$(TOP_ABSTRACT) PLACE_DENSITY=$(TOP_PLACE_DENSITY)

define run_top_openroad
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(top_environment) $(3) /usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/$(1).time \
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
top_digest_abstract = $(PORT_ABSTRACT_DB) flow/top_abstract.tcl flow/longlife.tcl $(PORT_SDC)
top_digest_abstract_slow = $(top_digest_abstract) $(wildcard $(basename $(PORT_ABSTRACT_DB)).slow.spef)
top_digest_abstract_typ = $(top_digest_abstract) $(wildcard $(basename $(PORT_ABSTRACT_DB)).typ.spef)
top_digest_abstract_fast = $(top_digest_abstract) $(wildcard $(basename $(PORT_ABSTRACT_DB)).fast.spef)
top_digest_scan = $(TOP_BUILD)/1_synth.v flow/top_scan.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_floorplan = $(TOP_BUILD)/1_scan.odb flow/top_floorplan.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_pdn = $(TOP_BUILD)/2_floorplan.odb flow/top_pdn.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_global_place = $(TOP_BUILD)/3_pdn.odb flow/top_place.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_scan_stitch = $(TOP_BUILD)/4_gplace.odb flow/scan_stitch.tcl flow/scan_common.tcl $(TOP_FLOW)
top_digest_detail_place = $(TOP_BUILD)/4_stitch.odb flow/top_detail_place.tcl flow/ties.tcl $(TOP_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_cts = $(TOP_BUILD)/5_dplace.odb flow/top_cts.tcl flow/clock_leaves.tcl flow/clock_gates.tcl flow/scan_reorder.tcl flow/scan_common.tcl $(TOP_BACKEND_FLOW) $(TOP_SDC) $(TOP_VIEWS) $(TOP_ARRIVALS)
top_digest_trunks = $(TOP_BUILD)/6_cts.odb flow/trunks.tcl $(TOP_BACKEND_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_global_route = $(TOP_BUILD)/6_trunks.odb flow/top_global_route.tcl flow/trunk_wires.tcl flow/trunk_extract.tcl $(TOP_BACKEND_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_detail_route = $(TOP_BUILD)/7_groute.odb flow/top_detail_route.tcl flow/trunk_wires.tcl flow/trunk_extract.tcl $(TOP_BACKEND_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_eco = $(TOP_BUILD)/8_droute.odb flow/eco_extract.tcl flow/eco.tcl flow/trunk_wires.tcl $(TOP_BACKEND_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_finish = $(TOP_BUILD)/9_eco.odb flow/top_finish.tcl $(TOP_BACKEND_FLOW) $(TOP_SDC) $(TOP_VIEWS)
top_digest_gds = $(TOP_BUILD)/6_final.odb flow/top_gds.py $(top_lef_files) $(top_gds_files) $(PORT_GDS)
top_digest_gds_own = $(TOP_BUILD)/6_final.odb flow/top_gds.py $(top_lef_files) $(top_gds_files)
top_digest_layout_image = $(TOP_IMAGE_GDS) flow/layout_image.py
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
		ABSTRACT_SOURCE=$(PORT_ABSTRACT_DB) ABSTRACT_DIR=$(TOP_ABSTRACT) \
		/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/abstract_$*.time \
		openroad -threads $(THREADS) -exit flow/top_abstract.tcl > $(TOP_BUILD)/logs/abstract_$*.log 2>&1 \
		|| { tail -40 $(TOP_BUILD)/logs/abstract_$*.log; exit 1; }
	@cat $(TOP_BUILD)/logs/abstract_$*.time >> $(TOP_BUILD)/logs/abstract_$*.log
	@echo "top abstract $* from $(PORT_ABSTRACT_STAGE): `cat $(TOP_BUILD)/logs/abstract_$*.time`"

$(TOP_ABSTRACT)/swf_port.lef: $(TOP_ABSTRACT)/swf_port_slow.lib
$(TOP_ABSTRACT)/swf_port_%.arrival: $(TOP_ABSTRACT)/swf_port_%.lib ;

$(TOP_BUILD)/1_scan.odb: $(TOP_BUILD)/scan.digest
	$(call run_top_openroad,scan,top_scan)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.digest
	$(call run_top_openroad,floorplan,top_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.digest
	$(call run_top_openroad,pdn,top_pdn)

$(TOP_BUILD)/4_gplace.odb: $(TOP_BUILD)/global_place.digest
	$(call run_top_openroad,global_place,top_place)

# The top's own chains, stitched by location with the partition's script
$(TOP_BUILD)/4_stitch.odb: $(TOP_BUILD)/scan_stitch.digest
	$(call run_top_openroad,scan_stitch,scan_stitch)

$(TOP_BUILD)/5_dplace.odb: $(TOP_BUILD)/detail_place.digest
	$(call run_top_openroad,detail_place,top_detail_place)

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/cts.digest
	$(call run_top_openroad,cts,top_cts)

$(TOP_BUILD)/6_trunks.odb: $(TOP_BUILD)/trunks.digest
	$(call run_top_openroad,trunks,trunks,TRUNK_LEVEL=top)

$(TOP_BUILD)/7_groute.odb: $(TOP_BUILD)/global_route.digest
	$(call run_top_openroad,global_route,top_global_route)

$(TOP_BUILD)/8_droute.odb: $(TOP_BUILD)/detail_route.digest
	$(call run_top_openroad,detail_route,top_detail_route)

# The partition's ECO stage, on the top's routed database. ECO_LEVEL goes
# on the command line, since a target's own variable would reach the
# partition's ECO among its prerequisites too.
$(TOP_BUILD)/9_eco.odb: $(TOP_BUILD)/eco.digest
	$(call run_top_openroad,eco_extract,eco_extract,ECO_LEVEL=top)
	$(call run_top_openroad,eco,eco,ECO_LEVEL=top)

# The DEF is written with the database, from the same session.
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/finish.digest
	$(call run_top_openroad,finish,top_finish)

# The partition's layout is merged into the top's GDS. PORT_GDS may name the
# routed partition of another build for a trial. 6_top.gds is the top's own
# layout, with the partitions left empty.
define run_top_gds
	@mkdir -p $(TOP_BUILD)/logs
	/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(TOP_BUILD)/logs/$(1).time \
		klayout -zz -r flow/top_gds.py -rd design=swf_top -rd def_file=$(TOP_BUILD)/6_final.def \
		-rd lef_files="$(top_lef_files)" -rd gds_files="$(top_gds_files)" -rd partition=swf_port \
		-rd partition_gds="$(2)" -rd tech_file=$(TOP_PLATFORM)/sg13g2.lyt \
		-rd map_file=$(TOP_PLATFORM)/sg13g2.map -rd out_file=$@ > $(TOP_BUILD)/logs/$(1).log 2>&1 \
		|| { rm -f $@; tail -20 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@cat $(TOP_BUILD)/logs/$(1).time >> $(TOP_BUILD)/logs/$(1).log
	@echo "top $(1): `cat $(TOP_BUILD)/logs/$(1).time`"
endef

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.digest
	$(call run_top_gds,gds,$(PORT_GDS))

$(TOP_BUILD)/6_top.gds: $(TOP_BUILD)/gds_own.digest
	$(call run_top_gds,gds_own,)

# TOP_IMAGE_GDS=$(TOP_BUILD)/6_top.gds draws the top before the partition is routed.
TOP_IMAGE_GDS ?= $(TOP_BUILD)/6_final.gds
doc/images/swf_top_routed.png: $(TOP_BUILD)/layout_image.digest
	klayout -z -r flow/layout_image.py -rd gds=$(TOP_IMAGE_GDS) \
		-rd layers=$(TOP_PLATFORM)/sg13g2.lyp -rd png=$@ -rd width=800 -rd height=500 \
		> $(TOP_BUILD)/logs/layout_image.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/logs/layout_image.log; exit 1; }

$(TOP_BUILD)/5_dplace.png: $(TOP_BUILD)/image.digest
	$(call run_top_openroad,image,image)
	klayout -z -rd boxes=$(TOP_BUILD)/5_dplace.boxes -rd png=$@ -rd width=800 -rd height=500 \
		-r flow/image.py

top-synth: $(TOP_BUILD)/1_synth.v
top-abstract: $(TOP_VIEWS) $(TOP_ABSTRACT)/swf_port_typ.lib
top-scan: $(TOP_BUILD)/1_scan.odb
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-gpl: $(TOP_BUILD)/4_gplace.odb
top-stitch: $(TOP_BUILD)/4_stitch.odb
top-dpl: $(TOP_BUILD)/5_dplace.odb
top-cts: $(TOP_BUILD)/6_cts.odb
top-trunks-drawn: $(TOP_BUILD)/6_trunks.odb
top-groute: $(TOP_BUILD)/7_groute.odb
top-droute: $(TOP_BUILD)/8_droute.odb
top-eco: $(TOP_BUILD)/9_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds
top-gds-own: $(TOP_BUILD)/6_top.gds
top-layout-image: doc/images/swf_top_routed.png

# Fails while a trunk has wire off Metal4 and Metal5 or below the rule's
# width, beyond the pin access that the report lists, or has no rule.
top-trunks: $(TOP_BUILD)/6_final.odb
	TOP_DATABASE=$< TRUNK_REPORT=$(TOP_BUILD)/reports/trunks.rpt $(top_environment) \
		openroad -threads $(THREADS) -exit flow/top_trunks.tcl > $(TOP_BUILD)/logs/trunk_report.log 2>&1 \
		|| { cat $(TOP_BUILD)/logs/trunk_report.log; exit 1; }
	@tail -1 $(TOP_BUILD)/reports/trunks.rpt

# A copy of the final database with one trunk moved to Metal3, another
# stripped of its rule and a signal wire drawn 0.21 um beside a third must
# fail on each of those nets, the third for its spacing. A clean report
# prints no list, which counts as none off the rule.
top-trunks-negative: $(TOP_BUILD)/6_final.odb
	@mkdir -p $(TOP_BUILD)/trunks_negative
	TOP_DATABASE=$< DAMAGED_DATABASE=$(TOP_BUILD)/trunks_negative/6_final.odb $(top_environment) \
		openroad -exit tests/cases/top_trunks_damage.tcl > $(TOP_BUILD)/trunks_negative/damage.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/trunks_negative/damage.log; exit 1; }
	@if TOP_DATABASE=$(TOP_BUILD)/trunks_negative/6_final.odb TRUNK_REPORT=$(TOP_BUILD)/trunks_negative/trunks.rpt \
		$(top_environment) openroad -exit flow/top_trunks.tcl > $(TOP_BUILD)/trunks_negative/check.log 2>&1; then \
		echo "top trunks negative: the damaged database passed"; exit 1; \
	fi
	@TOP_DATABASE=$< TRUNK_REPORT=$(TOP_BUILD)/trunks_negative/clean.rpt $(top_environment) \
		openroad -exit flow/top_trunks.tcl > $(TOP_BUILD)/trunks_negative/clean.log 2>&1; \
	grep -q '^[0-9]* trunks, ' $(TOP_BUILD)/trunks_negative/clean.rpt \
		|| { tail -20 $(TOP_BUILD)/trunks_negative/clean.log; echo "top trunks negative: the clean report did not finish"; exit 1; }; \
	clean=`sed -n 's/^\([0-9]*\) off the rule.*/\1/p' $(TOP_BUILD)/trunks_negative/clean.log`; \
	damaged=`sed -n 's/^\([0-9]*\) off the rule.*/\1/p' $(TOP_BUILD)/trunks_negative/check.log`; \
	echo "top trunks negative: $${clean:-0} trunks off the rule before the damage, $${damaged:-0} after"; \
	test "$${damaged:-0}" -gt "$${clean:-0}" || { tail -20 $(TOP_BUILD)/trunks_negative/check.log; exit 1; }; \
	while read -r net; do \
		grep '^[0-9]* off the rule:' $(TOP_BUILD)/trunks_negative/check.log | grep -qF "$$net" \
			|| { echo "top trunks negative: $$net is not off the rule"; exit 1; }; \
	done < $(TOP_BUILD)/trunks_negative/damaged_nets; \
	grep -q 'under spacing: Metal[45] at ([0-9.]*, [0-9.]*) to spacing_probe' $(TOP_BUILD)/trunks_negative/trunks.rpt \
		|| { echo "top trunks negative: the probe wire is not measured"; exit 1; }
	@echo "top trunks negative: the damaged trunks fail"
top-image: $(TOP_BUILD)/5_dplace.png

clean-top:
	rm -rf $(TOP_BUILD)
