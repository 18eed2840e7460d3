.PHONY: port-trunks-drawn port-groute port-droute port-eco port-final port-gds port-layout-image port-trunks port-trunks-negative \
	port-backend

# swf_port from the clock tree database (6_cts.odb, built by the Makefile) to GDS

PORT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PORT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
port_lef_files = $(PORT_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(PORT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(PORT_MACROS),$(PORT_KIT)/sg13g2_sram/lef/$(macro).lef)
port_gds_files = $(PORT_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(PORT_MACROS),$(PORT_KIT)/sg13g2_sram/gds/$(macro).gds)

digest_trunks = $(PORT_BUILD)/6_cts.odb flow/trunks.tcl $(PORT_FLOW) $(PORT_SDC)
digest_global_route = $(PORT_BUILD)/6_trunks.odb flow/global_route.tcl flow/trunk_wires.tcl flow/trunk_extract.tcl $(PORT_FLOW) $(PORT_SDC)
digest_detail_route = $(PORT_BUILD)/7_groute.odb flow/detail_route.tcl flow/trunk_wires.tcl flow/trunk_extract.tcl $(PORT_FLOW) $(PORT_SDC)
digest_eco = $(PORT_BUILD)/8_droute.odb flow/eco_extract.tcl flow/eco.tcl flow/trunk_wires.tcl $(PORT_FLOW) $(PORT_SDC)
digest_finish = $(PORT_BUILD)/9_eco.odb flow/finish.tcl $(PORT_FLOW) $(PORT_SDC)
digest_gds = $(PORT_BUILD)/6_final.odb flow/gds.py $(port_lef_files) $(port_gds_files)
digest_layout_image = $(PORT_BUILD)/6_final.gds flow/layout_image.py

# Every trunk is drawn on Metal4 and Metal5 before the signal nets are routed.
$(PORT_BUILD)/6_trunks.odb: $(PORT_BUILD)/trunks.digest
	$(call run_openroad,trunks)

$(PORT_BUILD)/7_groute.odb: $(PORT_BUILD)/global_route.digest
	$(call run_openroad,global_route)

$(PORT_BUILD)/8_droute.odb: $(PORT_BUILD)/detail_route.digest
	$(call run_openroad,detail_route)

# The routed database is extracted first, in a session of its own, and the
# ECO repairs what the extraction shows.
$(PORT_BUILD)/9_eco.odb: $(PORT_BUILD)/eco.digest
	$(call run_openroad,eco_extract)
	$(call run_openroad,eco)

# The DEF is written with the database, from the same session.
$(PORT_BUILD)/6_final.odb: $(PORT_BUILD)/finish.digest
	$(call run_openroad,finish)

$(PORT_BUILD)/6_final.gds: $(PORT_BUILD)/gds.digest
	/usr/bin/time -f "elapsed %e s, peak %M kB" -o $(PORT_BUILD)/logs/gds.time \
		klayout -zz -r flow/gds.py -rd design=swf_port -rd def_file=$(PORT_BUILD)/6_final.def \
		-rd lef_files="$(port_lef_files)" -rd gds_files="$(port_gds_files)" \
		-rd tech_file=$(PORT_PLATFORM)/sg13g2.lyt -rd map_file=$(PORT_PLATFORM)/sg13g2.map \
		-rd out_file=$@ > $(PORT_BUILD)/logs/gds.log 2>&1 \
		|| { rm -f $@; tail -20 $(PORT_BUILD)/logs/gds.log; exit 1; }
	@cat $(PORT_BUILD)/logs/gds.time >> $(PORT_BUILD)/logs/gds.log
	@echo "gds: `cat $(PORT_BUILD)/logs/gds.time`"

$(PORT_BUILD)/6_final.png: $(PORT_BUILD)/layout_image.digest
	klayout -z -r flow/layout_image.py -rd gds=$(PORT_BUILD)/6_final.gds \
		-rd layers=$(PORT_PLATFORM)/sg13g2.lyp -rd png=$@ -rd width=1650 -rd height=1180 \
		> $(PORT_BUILD)/logs/layout_image.log 2>&1 \
		|| { tail -20 $(PORT_BUILD)/logs/layout_image.log; exit 1; }

port-trunks-drawn: $(PORT_BUILD)/6_trunks.odb
port-groute: $(PORT_BUILD)/7_groute.odb
port-droute: $(PORT_BUILD)/8_droute.odb
port-eco: $(PORT_BUILD)/9_eco.odb
port-final: $(PORT_BUILD)/6_final.odb
port-gds: $(PORT_BUILD)/6_final.gds
port-layout-image: $(PORT_BUILD)/6_final.png
port-backend: port-gds port-layout-image

# Every trunk with its layers and width. Fails on a trunk off the rule.
port-trunks: $(PORT_BUILD)/6_final.odb
	@TRUNK_DB=$< openroad -threads $(THREADS) -no_init -exit scripts/report_trunks.tcl > $(PORT_BUILD)/reports/final_trunks.rpt 2>&1; \
		status=$$?; tail -1 $(PORT_BUILD)/reports/final_trunks.rpt; exit $$status

# A copy of the routed partition with one trunk stripped of its rule, one
# drawn on Metal3 and one drawn narrow on Metal4 must fail with every line
# listed in tests/cases/trunk_damage.expected.
port-trunks-negative: $(PORT_BUILD)/6_final.odb
	@damaged=$(PORT_BUILD)/trunks_negative; \
	rm -rf $$damaged; mkdir -p $$damaged; \
	TRUNK_DB=$< DAMAGED_DB=$$damaged/6_final.odb openroad -threads $(THREADS) -no_init -exit tests/cases/trunk_damage.tcl \
		> $$damaged/damage.log 2>&1 || { tail -20 $$damaged/damage.log; exit 1; }; \
	if TRUNK_DB=$$damaged/6_final.odb openroad -threads $(THREADS) -no_init -exit scripts/report_trunks.tcl > $$damaged/report.log 2>&1; then \
		echo "trunk report passed a damaged database"; exit 1; \
	fi; \
	while read -r expected; do \
		grep -Eq "$$expected" $$damaged/report.log \
			|| { echo "no line matches $$expected"; grep -v '^pass' $$damaged/report.log; exit 1; }; \
	done < tests/cases/trunk_damage.expected; \
	echo "trunk report fails on every damage"
