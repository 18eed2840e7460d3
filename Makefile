THREADS ?= 8
PLACE_DENSITY ?= 0.60

export TMPDIR ?= /tmp
export QT_QPA_PLATFORM ?= offscreen

.PHONY: port-synth port-scan port-floorplan port-pdn port-gpl port-stitch port-dpl port-cts port-image clean-port FORCE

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
digest_scan_stitch = $(PORT_BUILD)/4_gplace.odb flow/scan_stitch.tcl flow/scan_common.tcl $(PORT_FLOW)
digest_detail_place = $(PORT_BUILD)/4_stitch.odb flow/detail_place.tcl flow/ties.tcl $(PORT_FLOW) $(PORT_SDC)
digest_cts = $(PORT_BUILD)/5_dplace.odb flow/cts.tcl flow/clock_leaves.tcl flow/clock_gates.tcl flow/scan_reorder.tcl flow/scan_common.tcl $(PORT_FLOW) $(PORT_SDC)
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

$(PORT_BUILD)/4_stitch.odb: $(PORT_BUILD)/scan_stitch.digest
	$(call run_openroad,scan_stitch)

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
port-stitch: $(PORT_BUILD)/4_stitch.odb
port-dpl: $(PORT_BUILD)/5_dplace.odb
port-cts: $(PORT_BUILD)/6_cts.odb
port-image: $(PORT_BUILD)/5_dplace.png

clean-port:
	rm -rf $(PORT_BUILD)

include flow/port_backend.mk

# checks

.PHONY: check-floorplan check-floorplan-negative scan-shift-port scan-shift-negative model

FLOORPLAN_LEVELS ?= swf_port
floorplan_databases = $(foreach level,$(FLOORPLAN_LEVELS),build/$(level)/3_pdn.odb build/$(level)/5_dplace.odb)

check-floorplan: $(floorplan_databases)
	@status=0; for level in $(FLOORPLAN_LEVELS); do \
		DESIGN=$$level openroad -exit -no_init scripts/check_floorplan.tcl || status=1; \
	done; exit $$status

# A damaged copy of each level's databases and flow settings must fail with
# every line listed in tests/cases/floorplan_damage.<level>.expected.
check-floorplan-negative: $(floorplan_databases)
	@for level in $(FLOORPLAN_LEVELS); do \
		damaged=build/$$level/floorplan_negative; \
		rm -rf $$damaged; \
		DESIGN=$$level PLACED_DB=build/$$level/5_dplace.odb FLOORPLAN_DB=build/$$level/3_pdn.odb \
			DAMAGED_DIR=$$damaged openroad -exit -no_init tests/cases/floorplan_damage.tcl \
			> $$damaged.log 2>&1 || { tail -20 $$damaged.log; exit 1; }; \
		if DESIGN=$$level PLACED_DB=$$damaged/5_dplace.odb FLOORPLAN_DB=$$damaged/3_pdn.odb \
			FLOW_DIR=$$damaged/flow openroad -exit -no_init scripts/check_floorplan.tcl \
			> $$damaged/check.log 2>&1; then \
			echo "$$level: the check passed a damaged database"; exit 1; \
		fi; \
		while read -r expected; do \
			grep -Eq "$$expected" $$damaged/check.log \
				|| { echo "$$level: no line matches $$expected"; cat $$damaged/check.log; exit 1; }; \
		done < tests/cases/floorplan_damage.$$level.expected; \
		echo "$$level: the check fails on every damage"; \
	done

SCAN_SHIFT_DIR := build/scan_shift

scan-shift-port: $(PORT_BUILD)/5_dplace.odb
	PORT_DATABASE=$< SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR) THREADS=$(THREADS) scripts/scan_shift.sh port

# The copy of the partition netlist loses one register from chain 3, so the
# run must fail on chain 3 and on no other chain.
scan-shift-negative: $(PORT_BUILD)/5_dplace.odb
	@mkdir -p $(SCAN_SHIFT_DIR)
	@if PORT_DATABASE=$< SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR)/negative THREADS=$(THREADS) \
		SCAN_SHIFT_EDIT=tests/cases/scan_skip_register.tcl scripts/scan_shift.sh port \
		> $(SCAN_SHIFT_DIR)/negative.log 2>&1; then \
		echo "scan shift negative: the broken chain passed"; exit 1; \
	fi
	@test "$$(grep -c '^FAIL chain' $(SCAN_SHIFT_DIR)/negative.log)" -eq 1 \
		&& grep -q '^FAIL chain 3 ' $(SCAN_SHIFT_DIR)/negative.log \
		|| { tail -20 $(SCAN_SHIFT_DIR)/negative.log; echo "scan shift negative: not the expected failure"; exit 1; }
	@echo "scan shift negative: chain 3 fails as expected"

# Murphi models of the egress ackID protocol, outside CI
model:
	MODEL_WORK=build/model MODEL_THREADS=$(THREADS) bash model/run.sh

# swf_top
include flow/top.mk

# Landing checks. The sign-off command's function checks and the layout
# flow run side by side; the project's own checks follow on their results.
.PHONY: ci ci-function ci-early ci-checks

SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

# Each partial run has its own folder, because a run empties its folder and
# build/signoff/ keeps the whole runs that the top's level check reads.
ci-function:
	signoff run signoff/swf_top.toml --only $(SIGNOFF_FUNCTION) --out build/ci/swf_top_function
	signoff run signoff/swf_port.toml --only lock,design --out build/ci/swf_port_function

ci-early: $(PORT_BUILD)/5_dplace.odb $(TOP_BUILD)/1_synth.v
	signoff run signoff/swf_port.toml --early $(PORT_BUILD)/5_dplace.odb --out build/ci/swf_port_early
	signoff run signoff/swf_top.toml --early $(TOP_BUILD)/1_synth.v --out build/ci/swf_top_early

ci-checks: check-floorplan check-floorplan-negative scan-shift-port scan-shift-negative xcheck xcheck-negative stitch-test \
	antenna-gds-negative

# scripts/stitch_spef.py on a small top and partition (tests/cases/stitch):
# the joined nets and both copies must equal the expected files, and a
# partition SPEF with a resistor that leaves its net must stop it.
.PHONY: stitch-test
STITCH_DIR ?= build/stitch_test

stitch-test:
	@rm -rf $(STITCH_DIR); mkdir -p $(STITCH_DIR)
	python3 scripts/stitch_spef.py tests/cases/stitch/top.spef tests/cases/stitch/port.spef swf_port \
		$(STITCH_DIR)/boundary.spef $(STITCH_DIR)/top.spef $(STITCH_DIR)/port.spef
	@for part in boundary top port; do \
		diff -u tests/cases/stitch/expected_$$part.spef $(STITCH_DIR)/$$part.spef \
			|| { echo "stitch test: $$part differs from tests/cases/stitch/expected_$$part.spef"; exit 1; }; \
	done
	@sed 's/^2 \*1:3 o 40$$/2 *1:3 *3:1 40/' tests/cases/stitch/port.spef > $(STITCH_DIR)/bad_port.spef
	@! cmp -s tests/cases/stitch/port.spef $(STITCH_DIR)/bad_port.spef || { echo "stitch test: the bad case was not made"; exit 1; }
	@if python3 scripts/stitch_spef.py tests/cases/stitch/top.spef $(STITCH_DIR)/bad_port.spef swf_port \
		$(STITCH_DIR)/bad.spef $(STITCH_DIR)/bad_top.spef $(STITCH_DIR)/bad_copy.spef > $(STITCH_DIR)/bad.log 2>&1; then \
		echo "stitch test: a resistor that leaves its net passed"; exit 1; \
	fi
	@grep -q 'leaves net' $(STITCH_DIR)/bad.log || { cat $(STITCH_DIR)/bad.log; echo "stitch test: not the expected failure"; exit 1; }
	@echo "stitch test: joined nets as expected, and the bad case fails"

# four-state run of the RTL in Icarus: no control output unknown after reset
.PHONY: xcheck xcheck-negative

xcheck:
	scripts/xcheck.sh

# The copy of the RTL loses the reset of the route sweep flag, so the run
# must stop on an unknown control output.
xcheck-negative:
	scripts/xcheck.sh --negative

# test=workload over 20 seeds, each measured over 400,000 cycles, where the
# lowest port's rate has settled; every seed must reach 5.0 Gb/s
.PHONY: workload-seeds

workload-seeds:
	THREADS=$(THREADS) scripts/workload_seeds.sh 1 20 400000

# test=replay over seeds 1 to 20: priorities 1 to 3 must drain behind a
# partner that retries priority 0, within the bound of the Interface chapter
.PHONY: replay-seeds

replay-seeds:
	THREADS=$(THREADS) scripts/replay_seeds.sh 1 20

# test=core_reset passes, and fails when its link model passes an ack from
# before the reset on to tx0, on the packet that the ack frees and loses
.PHONY: stale-ack-negative

stale-ack-negative:
	THREADS=$(THREADS) scripts/stale_ack_negative.sh

ci:
	$(MAKE) -j2 ci-function ci-early
	$(MAKE) ci-checks

# flat timing of the top with its four partitions, one session a corner
.PHONY: flat-timing flat-timing-negative

FLAT_DIR ?= build/flat_timing
FLAT_PARASITICS ?= extracted
FLAT_PORT_DB ?= $(PORT_BUILD)/6_final.odb
FLAT_TOP_DB ?= $(TOP_BUILD)/6_final.odb
FLAT_PORT_SPEF ?= $(PORT_BUILD)/6_final.spef
FLAT_TOP_SPEF ?= $(TOP_BUILD)/6_final.spef

flat_environment = FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_PORT_DB=$(FLAT_PORT_DB) \
	FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_SDC=$(TOP_SDC) FLAT_MACROS="$(PORT_MACROS)" THREADS=$(THREADS)

flat-timing:
	$(flat_environment) FLAT_DIR=$(FLAT_DIR) scripts/flat_timing.sh

# The partition's SPEF of the last flat-timing run loses the name of its
# first net, as a SPEF written before a netlist change would, and the port of
# one net that crosses the partition's edge, so that the net cannot be joined
# to the top's piece; the run must fail with every line in
# tests/cases/flat_timing_stale.expected.
flat_good_port_spef = $(if $(filter placement,$(FLAT_PARASITICS)),$(FLAT_DIR)/swf_port.spef,$(FLAT_PORT_SPEF))
flat_good_top_spef = $(if $(filter placement,$(FLAT_PARASITICS)),$(FLAT_DIR)/swf_top.spef,$(FLAT_TOP_SPEF))

flat-timing-negative:
	@rm -rf $(FLAT_DIR)_negative
	@mkdir -p $(FLAT_DIR)_negative
	sed -f tests/cases/flat_timing_stale.sed $(flat_good_port_spef) > $(FLAT_DIR)_negative/swf_port.spef
	cp $(flat_good_top_spef) $(FLAT_DIR)_negative/swf_top.spef
	@if $(flat_environment) FLAT_PARASITICS=extracted FLAT_DIR=$(FLAT_DIR)_negative/run \
		FLAT_PORT_SPEF=$(FLAT_DIR)_negative/swf_port.spef FLAT_TOP_SPEF=$(FLAT_DIR)_negative/swf_top.spef \
		scripts/flat_timing.sh > $(FLAT_DIR)_negative/run.log 2>&1; then \
		echo "flat timing negative: the stale SPEF passed"; exit 1; \
	fi
	@while read -r expected; do \
		grep -Eq "$$expected" $(FLAT_DIR)_negative/run/report.txt \
			|| { cat $(FLAT_DIR)_negative/run.log; echo "flat timing negative: no line matches $$expected"; exit 1; }; \
	done < tests/cases/flat_timing_stale.expected
	@echo "flat timing negative: the stale SPEF fails as expected"

# Excerpts of the three worst setup paths at slow and the worst hold path at
# fast of each level's sign-off timing and of the flat timing of a whole run.
.PHONY: worst-paths worst-paths-negative

WORST_PATHS_BUILD ?= build
WORST_PATHS_DIR := build/worst_paths_negative

worst-paths:
	python3 scripts/worst_paths.py $(WORST_PATHS_BUILD)

# A copy of the run's reports loses the end of the partition's setup report,
# the top's hold report, one delay of the flat setup report and the hold paths
# of the flat fast report; the script must fail with every line in
# tests/cases/worst_paths_damage.expected.
worst-paths-negative:
	@rm -rf $(WORST_PATHS_DIR)
	tests/cases/worst_paths_damage.sh $(WORST_PATHS_BUILD) $(WORST_PATHS_DIR)/build
	@if python3 scripts/worst_paths.py $(WORST_PATHS_DIR)/build > $(WORST_PATHS_DIR)/run.log 2>&1; then \
		echo "worst paths negative: the damaged reports passed"; exit 1; \
	fi
	@while read -r expected; do \
		grep -Eq "$$expected" $(WORST_PATHS_DIR)/run.log \
			|| { cat $(WORST_PATHS_DIR)/run.log; echo "worst paths negative: no line matches $$expected"; exit 1; }; \
	done < tests/cases/worst_paths_damage.expected
	@echo "worst paths negative: the damaged reports fail as expected"

# Sign-off of every level from a clean checkout. The back-end stages to GDS
# are port-gds and top-gds. Every check runs even after one fails, and the
# target fails unless each level gives SIGNOFF PASS and every script passes.
.PHONY: signoff signoff-port signoff-top scan-shift-final trunks handoff

SIGNOFF_OUT := build/signoff
# The figures go to runs/signoff.csv. The sign-off command refuses --record
# with --release (a release compares its figures with the record), so the
# release runs come after, on the same databases, into folders of their own.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CHECKS := signoff-port signoff-top flat-timing check-floorplan scan-shift-final trunks clock-gating clock-gating-negative
SIGNOFF_BENCH_CHECKS := xcheck workload-seeds replay-seeds stale-ack-negative
SIGNOFF_BENCH_THREADS ?= 2

signoff-port signoff-top: signoff-%:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/swf_$*.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/swf_$* \
		> $(SIGNOFF_OUT)/swf_$*.log 2>&1; tail -3 $(SIGNOFF_OUT)/swf_$*.log
	@tail -1 $(SIGNOFF_OUT)/swf_$*.log | grep -q '^SIGNOFF PASS'

scan-shift-final:
	PORT_DATABASE=$(PORT_BUILD)/6_final.odb TOP_DATABASE=$(TOP_BUILD)/6_final.odb \
		SCAN_SHIFT_DIR=$(SCAN_SHIFT_DIR)/final THREADS=$(THREADS) scripts/scan_shift.sh port top

# Antennas in each level's GDS, with the metal and the gates inside its SRAMs
# and, at the top, its partitions (scripts/antenna_gds.sh). check_antennas in
# the flow and in the sign-off command reads the macros' pins without them.
# The two levels run side by side, and the target fails after both if either
# does.
.PHONY: antenna-gds antenna-gds-port antenna-gds-top antenna-gds-negative
ANTENNA_DIR ?= build/antenna_gds
ANTENNA_PORT_GDS ?= $(PORT_BUILD)/6_final.gds
ANTENNA_TOP_GDS ?= $(TOP_BUILD)/6_final.gds

antenna-gds-port:
	@scripts/antenna_gds.sh $(ANTENNA_PORT_GDS) swf_port $(ANTENNA_DIR)/swf_port > $(ANTENNA_DIR).swf_port.log 2>&1; \
		status=$$?; tail -1 $(ANTENNA_DIR).swf_port.log; exit $$status
antenna-gds-top:
	@scripts/antenna_gds.sh $(ANTENNA_TOP_GDS) swf_top $(ANTENNA_DIR)/swf_top > $(ANTENNA_DIR).swf_top.log 2>&1; \
		status=$$?; tail -1 $(ANTENNA_DIR).swf_top.log; exit $$status
antenna-gds:
	@mkdir -p $(dir $(ANTENNA_DIR)); status=0; \
	$(MAKE) antenna-gds-port & port=$$!; \
	$(MAKE) antenna-gds-top || status=1; \
	wait $$port || status=1; \
	exit $$status

# The strict deck on a small GDS (tests/cases/antenna_gds_damage.py) must
# report the gate without a diode and the gate whose diode is joined only
# through Metal3, and not the gate whose diode is joined on Metal2.
antenna-gds-negative:
	@rm -rf $(ANTENNA_DIR)/negative; mkdir -p $(ANTENNA_DIR)/negative
	$(PYTHON_EXE) tests/cases/antenna_gds_damage.py $(ANTENNA_DIR)/negative/damage.gds
	@if scripts/antenna_gds.sh $(ANTENNA_DIR)/negative/damage.gds antenna_damage $(ANTENNA_DIR)/negative/run \
		> $(ANTENNA_DIR)/negative/report.log 2>&1; then \
		cat $(ANTENNA_DIR)/negative/report.log; echo "antenna-gds passed a damaged GDS"; exit 1; \
	fi
	@while read -r expected; do \
		grep -Eq "$$expected" $(ANTENNA_DIR)/negative/report.log \
			|| { cat $(ANTENNA_DIR)/negative/report.log; echo "no line matches $$expected"; exit 1; }; \
	done < tests/cases/antenna_gds_damage.expected
	@if grep -q 'polygon: (0.935,20;' $(ANTENNA_DIR)/negative/report.log; then \
		cat $(ANTENNA_DIR)/negative/report.log; echo "antenna-gds reported the gate whose diode is joined on Metal2"; exit 1; \
	fi
	@echo "antenna-gds fails on both damaged gates and passes the protected one"

# Both levels' reports run, and the target fails after them if either does.
trunks:
	@status=0; \
	$(MAKE) port-trunks || status=1; \
	$(MAKE) top-trunks || status=1; \
	exit $$status

# doc/clock_trunks.rst from the same trunk reports, with each trunk's driver
# and routing rule read from the database. The reports exit non-zero while a
# trunk is off the rule, so only a report without its summary line stops the
# document. TRUNK_DOC_RUN names the run that built the databases.
.PHONY: trunk-doc

TRUNK_DOC_PORT_DB ?= $(PORT_BUILD)/6_final.odb
TRUNK_DOC_TOP_DB ?= $(TOP_BUILD)/6_final.odb
TRUNK_DOC_ABSTRACT ?= $(TOP_ABSTRACT)
TRUNK_DOC_RUN ?=
TRUNK_DOC ?= doc/clock_trunks.rst
TRUNK_DOC_DIR := build/trunk_doc

trunk-doc:
	@[ -n "$(TRUNK_DOC_RUN)" ] || { echo "trunk-doc: name the run that built the databases in TRUNK_DOC_RUN"; exit 1; }
	@for file in $(TRUNK_DOC_PORT_DB) $(TRUNK_DOC_TOP_DB) \
		$(TRUNK_DOC_ABSTRACT)/swf_port_slow.lib $(TRUNK_DOC_ABSTRACT)/swf_port_fast.lib; do \
		[ -s $$file ] || { echo "trunk-doc: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(TRUNK_DOC_DIR); mkdir -p $(TRUNK_DOC_DIR)
	@TRUNK_DB=$(TRUNK_DOC_PORT_DB) openroad -threads $(THREADS) -no_init -exit scripts/report_trunks.tcl \
		> $(TRUNK_DOC_DIR)/swf_port.rpt 2>&1 || true
	@grep -Eq '^[0-9]+ trunks and' $(TRUNK_DOC_DIR)/swf_port.rpt \
		|| { tail -5 $(TRUNK_DOC_DIR)/swf_port.rpt; echo "trunk-doc: the partition's trunk report did not finish"; exit 1; }
	@TOP_DATABASE=$(TRUNK_DOC_TOP_DB) TRUNK_REPORT=$(TRUNK_DOC_DIR)/swf_top.rpt \
		$(top_environment) ABSTRACT_DIR=$(TRUNK_DOC_ABSTRACT) \
		openroad -threads $(THREADS) -exit flow/top_trunks.tcl > $(TRUNK_DOC_DIR)/swf_top.log 2>&1 || true
	@grep -Eq '^[0-9]+ trunks,' $(TRUNK_DOC_DIR)/swf_top.rpt 2>/dev/null \
		|| { tail -5 $(TRUNK_DOC_DIR)/swf_top.log; echo "trunk-doc: the top's trunk report did not finish"; exit 1; }

	@TRUNK_DB=$(TRUNK_DOC_PORT_DB) TRUNK_REPORT=$(TRUNK_DOC_DIR)/swf_port.rpt TRUNK_TABLE=$(TRUNK_DOC_DIR)/swf_port.drivers \
		openroad -threads $(THREADS) -no_init -exit scripts/trunk_doc.tcl > $(TRUNK_DOC_DIR)/swf_port.drivers.log 2>&1 \
		|| { tail -5 $(TRUNK_DOC_DIR)/swf_port.drivers.log; exit 1; }
	@TRUNK_DB=$(TRUNK_DOC_TOP_DB) TRUNK_REPORT=$(TRUNK_DOC_DIR)/swf_top.rpt TRUNK_TABLE=$(TRUNK_DOC_DIR)/swf_top.drivers \
		openroad -threads $(THREADS) -no_init -exit scripts/trunk_doc.tcl > $(TRUNK_DOC_DIR)/swf_top.drivers.log 2>&1 \
		|| { tail -5 $(TRUNK_DOC_DIR)/swf_top.drivers.log; exit 1; }

	@python3 scripts/trunk_doc.py --port-db $(TRUNK_DOC_PORT_DB) --top-db $(TRUNK_DOC_TOP_DB) \
		--port-report $(TRUNK_DOC_DIR)/swf_port.rpt --port-drivers $(TRUNK_DOC_DIR)/swf_port.drivers \
		--top-report $(TRUNK_DOC_DIR)/swf_top.rpt --top-log $(TRUNK_DOC_DIR)/swf_top.log \
		--top-drivers $(TRUNK_DOC_DIR)/swf_top.drivers --run "$(TRUNK_DOC_RUN)" --out $(TRUNK_DOC_DIR)/clock_trunks.rst
	@cp $(TRUNK_DOC_DIR)/clock_trunks.rst $(TRUNK_DOC)

# The partition's sign-off run goes beside the top's flow, each on half the
# threads, since the top needs only the partition's views. The top's run
# follows, and then the scripts, with flat timing on the sign-off command's
# extraction of each level at each corner's own RC. The bench's own runs
# need no layout, so they go beside the whole flow on two threads of their
# own. The strict antenna check of each level's GDS (antenna-gds-port,
# antenna-gds-top) starts once that GDS is written and runs beside the rest on
# one thread. Every check runs even after one fails. The top's detailed route
# is the longer of the two, so it gets two thirds of the threads.
SIGNOFF_PORT_THREADS = $(shell echo $$(( ($(THREADS) + 2) / 3 )))
SIGNOFF_TOP_THREADS = $(shell echo $$(( $(THREADS) - ($(THREADS) + 2) / 3 )))

signoff:
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/failed $(SIGNOFF_OUT)/bench_failed $(SIGNOFF_OUT)/bench_done \
		$(SIGNOFF_OUT)/antenna_failed $(SIGNOFF_OUT)/antenna-gds-*.done
	@( for check in $(SIGNOFF_BENCH_CHECKS); do \
		$(MAKE) $$check THREADS=$(SIGNOFF_BENCH_THREADS) > $(SIGNOFF_OUT)/$$check.log 2>&1 \
			|| echo $$check >> $(SIGNOFF_OUT)/bench_failed; \
	done; touch $(SIGNOFF_OUT)/bench_done ) &
	$(MAKE) port-gds
	@( $(MAKE) antenna-gds-port > $(SIGNOFF_OUT)/antenna-gds-port.log 2>&1 \
		|| echo antenna-gds-port >> $(SIGNOFF_OUT)/antenna_failed; touch $(SIGNOFF_OUT)/antenna-gds-port.done ) &
	@( $(MAKE) signoff-port THREADS=$(SIGNOFF_PORT_THREADS) || echo signoff-port >> $(SIGNOFF_OUT)/failed ) & \
	$(MAKE) top-gds top-abstract THREADS=$(SIGNOFF_TOP_THREADS); status=$$?; wait; exit $$status
	@( $(MAKE) antenna-gds-top > $(SIGNOFF_OUT)/antenna-gds-top.log 2>&1 \
		|| echo antenna-gds-top >> $(SIGNOFF_OUT)/antenna_failed; touch $(SIGNOFF_OUT)/antenna-gds-top.done ) &
	@failed="`cat $(SIGNOFF_OUT)/failed 2>/dev/null`"; for check in $(filter-out signoff-port,$(SIGNOFF_CHECKS)); do \
		$(MAKE) $$check FLOORPLAN_LEVELS="swf_port swf_top" \
			FLAT_PORT_SPEF=$(SIGNOFF_OUT)/swf_port/parasitics/%.spef \
			FLAT_TOP_SPEF=$(SIGNOFF_OUT)/swf_top/parasitics/%.spef || failed="$$failed $$check"; \
	done; \
	while [ ! -e $(SIGNOFF_OUT)/bench_done ]; do sleep 30; done; \
	for check in $(SIGNOFF_BENCH_CHECKS); do tail -1 $(SIGNOFF_OUT)/$$check.log; done; \
	failed="$$failed `cat $(SIGNOFF_OUT)/bench_failed 2>/dev/null`"; \
	while [ ! -e $(SIGNOFF_OUT)/antenna-gds-port.done ] || [ ! -e $(SIGNOFF_OUT)/antenna-gds-top.done ]; do sleep 30; done; \
	grep -h '^antenna-gds:' $(SIGNOFF_OUT)/antenna-gds-port.log $(SIGNOFF_OUT)/antenna-gds-top.log; \
	failed="$$failed `cat $(SIGNOFF_OUT)/antenna_failed 2>/dev/null`"; \
	if [ -n "`echo $$failed`" ]; then echo "signoff: failed:" $$failed; exit 1; fi
	@echo "signoff: every level and script passed"

# Cells of each level by origin, at scan insertion, after detailed placement
# and in the final database.
.PHONY: cell-count
CELL_STAGES ?= 1_scan 5_dplace 6_final

cell-count:
	@for level in swf_port swf_top; do for stage in $(CELL_STAGES); do \
		echo "$$level $$stage"; \
		CELL_DATABASE=build/$$level/$$stage.odb openroad -exit -no_init scripts/cell_count.tcl 2>&1 \
			| sed -n '/^class/,/^placed counts/p' | grep . || exit 1; \
	done; done

# Where the cells and the power go, on the databases of a make signoff run
# (runs/033-cells-and-power.rst). MEASURE_BUILD is that run's build folder.
.PHONY: cells-and-power
MEASURE_BUILD ?= build
MEASURE_OUT ?= build/measure
MEASURE_STAGES = 1_scan 2_floorplan 3_pdn 4_gplace 4_stitch 5_dplace 6_cts 6_trunks 7_groute 8_droute 9_eco 6_final

cells-and-power:
	@mkdir -p $(MEASURE_OUT)
	@for level in swf_port swf_top; do \
		for stage in $(MEASURE_STAGES); do \
			CELL_DATABASE=$(MEASURE_BUILD)/$$level/$$stage.odb CELL_DUMP=$(MEASURE_OUT)/$$level.$$stage.tsv \
				openroad -threads 1 -exit -no_init scripts/cell_dump.tcl > $(MEASURE_OUT)/$$level.$$stage.log 2>&1 || exit 1; \
		done; \
		python3 scripts/cell_origins.py $(MEASURE_OUT) $$level > $(MEASURE_OUT)/$$level.cells.txt || exit 1; \
		python3 scripts/power_split.py $$level $(MEASURE_BUILD)/signoff/$$level $(MEASURE_OUT)/$$level.6_final.tsv \
			> $(MEASURE_OUT)/$$level.power.txt || exit 1; \
		for corner in fast slow; do \
			HOLD_LEVEL=$$level HOLD_CORNER=$$corner HOLD_BUILD=$(MEASURE_BUILD) HOLD_OUT=$(MEASURE_OUT)/$$level.hold.$$corner.tsv \
				openroad -threads 1 -exit -no_init scripts/hold_paths.tcl > $(MEASURE_OUT)/$$level.hold.$$corner.log 2>&1 || exit 1; \
		done; \
		python3 scripts/hold_causes.py $$level $(MEASURE_OUT)/$$level.6_final.tsv $(MEASURE_OUT)/$$level.hold.fast.tsv \
			$(MEASURE_OUT)/$$level.hold.slow.tsv > $(MEASURE_OUT)/$$level.hold.txt || exit 1; \
	done
	@echo "cells and power: $(MEASURE_OUT)"

# Worst enable setup and hold slack of every clock gate, one corner a session,
# on the final databases and sign-off parasitics of a make signoff run
# (GATE_BUILD), or on an earlier stage (GATE_STAGE) with estimated parasitics.
.PHONY: gate-slack
GATE_BUILD ?= build
GATE_STAGE ?= 6_final
GATE_DIR ?= build/gate_slack

gate-slack:
	@mkdir -p $(GATE_DIR)
	@for level in swf_port swf_top; do for corner in slow fast; do \
		GATE_LEVEL=$$level GATE_CORNER=$$corner GATE_BUILD=$(GATE_BUILD) GATE_STAGE=$(GATE_STAGE) \
			GATE_OUT=$(GATE_DIR)/$$level.$$corner.tsv openroad -threads 1 -exit -no_init scripts/gate_slack.tcl \
			> $(GATE_DIR)/$$level.$$corner.log 2>&1 || { tail -5 $(GATE_DIR)/$$level.$$corner.log; exit 1; }; \
		tail -1 $(GATE_DIR)/$$level.$$corner.log; \
	done; done

# Register groups by clock and load condition, with the fraction of cycles in
# which each loads on the workload, from the RTL (runs/038-register-loads.rst).
.PHONY: register-loads
LOADS_DIR ?= build/register_loads
LOADS_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

register-loads:
	@rm -rf $(LOADS_DIR) && mkdir -p $(LOADS_DIR)
	LOADS_DIR=$(LOADS_DIR) RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
		yosys -c scripts/register_loads.tcl > $(LOADS_DIR)/yosys.log 2>&1 || { tail -20 $(LOADS_DIR)/yosys.log; exit 1; }
	python3 scripts/register_loads.py instrument $(LOADS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --top-module swf_tb -o bench --Mdir $(LOADS_DIR)/obj -j $(THREADS) \
		$(LOADS_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(LOADS_SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
		$(LOADS_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v scripts/scan_shift_clock_gates.v \
		$(LOADS_DIR)/instrumented_counted.v tb/swf_model.sv tb/swf_tb.sv > $(LOADS_DIR)/build.log 2>&1 \
		|| { tail -20 $(LOADS_DIR)/build.log; exit 1; }
	$(LOADS_DIR)/obj/bench +test=workload > $(LOADS_DIR)/workload.log 2>&1 || { tail -20 $(LOADS_DIR)/workload.log; exit 1; }
	python3 scripts/register_loads.py report $(LOADS_DIR) $(LOADS_DIR)/workload.log > $(LOADS_DIR)/groups.tsv
	@echo "register loads: $(LOADS_DIR)/groups.tsv"

# Clock pin and data power of the registers on a make signoff run's final
# databases, with that run's typical SPEF and workload activity, and the power
# that a clock gate would save on each ungated group of GATING_GROUPS. The
# second session of each level holds every register pin but the clock idle.
.PHONY: gating-estimate
GATING_GROUPS ?= $(LOADS_DIR)/groups.tsv
gating_swf_port = POWER_SDC=$(PORT_SDC) POWER_MACROS="$(PORT_MACROS)"
gating_swf_top = POWER_SDC=$(TOP_SDC) POWER_VIEWS=$(MEASURE_BUILD)/swf_port/abstract/swf_port_typ.lib

define gating_session
	$(gating_$(1)) POWER_DB=$(MEASURE_BUILD)/$(1)/6_final.odb \
		POWER_SPEF=$(MEASURE_BUILD)/signoff/$(1)/parasitics/typ_1p20V_25C.spef \
		POWER_ACTIVITY=$(MEASURE_BUILD)/signoff/$(1)/activity/activity.tcl POWER_DATA_IDLE=$(3) \
		POWER_TABLE=$(MEASURE_OUT)/$(1).$(2).tsv openroad -threads 1 -exit -no_init scripts/estimate_power.tcl \
		> $(MEASURE_OUT)/$(1).$(2).log 2>&1 || { tail -20 $(MEASURE_OUT)/$(1).$(2).log; exit 1; }
endef

gating-estimate:
	@[ -s $(GATING_GROUPS) ] || { echo "gating estimate: $(GATING_GROUPS) is missing (make register-loads)"; exit 1; }
	@mkdir -p $(MEASURE_OUT)
	$(call gating_session,swf_port,active,0)
	$(call gating_session,swf_port,idle,1)
	$(call gating_session,swf_top,active,0)
	$(call gating_session,swf_top,idle,1)
	@for level in swf_port swf_top; do \
		CELL_DATABASE=$(MEASURE_BUILD)/$$level/6_final.odb CELL_DUMP=$(MEASURE_OUT)/$$level.6_final.tsv \
			openroad -threads 1 -exit -no_init scripts/cell_dump.tcl > $(MEASURE_OUT)/$$level.6_final.log 2>&1 || exit 1; \
		python3 scripts/register_clock_power.py $$level $(MEASURE_OUT)/$$level.active.tsv $(MEASURE_OUT)/$$level.idle.tsv \
			$(MEASURE_OUT)/$$level.6_final.tsv $(MEASURE_BUILD)/signoff/$$level/activity/activity.tcl \
			$(MEASURE_OUT)/$$level.clock_figures.tsv > $(MEASURE_OUT)/$$level.clock_power.txt || exit 1; \
	done
	python3 scripts/gating_estimate.py $(GATING_GROUPS) $(MEASURE_OUT)/swf_port.clock_figures.tsv \
		$(MEASURE_OUT)/swf_top.clock_figures.tsv > $(MEASURE_OUT)/gating_estimate.txt
	@echo "gating estimate: $(MEASURE_OUT)/gating_estimate.txt"

# Hand-off views of both levels, from the final databases. Each level's
# Liberty is written one corner a session, the LEF with the slow one, and the
# top's views time each partition by the partition's own view of that corner.
# The top's extraction is nominal, so its slow and fast SPEF get the scaled
# capacitance unit that the partition's final stage writes. HANDOFF_STAGE may
# name an earlier database for a trial, which has no GDS or SPEF, so the trial
# writes the rest and fails on those.
.PHONY: handoff-views

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_STAGE ?= 6_final
HANDOFF_PORT_DB := $(PORT_BUILD)/$(HANDOFF_STAGE).odb
HANDOFF_TOP_DB := $(TOP_BUILD)/$(HANDOFF_STAGE).odb
handoff_files = \
	$(foreach level,swf_port swf_top,$(addprefix $(HANDOFF)/$(level)/$(level), \
		.gds .lef .v .func.sdc .shift.sdc $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))) \
	$(HANDOFF)/flow/longlife.tcl

ifeq ($(HANDOFF_STAGE),6_final)
handoff: port-gds top-gds
else
handoff: $(HANDOFF_PORT_DB) $(HANDOFF_TOP_DB)
endif
	$(MAKE) handoff-views

handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/swf_port $(HANDOFF)/swf_top $(HANDOFF)/flow $(HANDOFF)/logs
	-cp $(PORT_BUILD)/$(HANDOFF_STAGE).gds $(HANDOFF)/swf_port/swf_port.gds
	-cp $(TOP_BUILD)/$(HANDOFF_STAGE).gds $(HANDOFF)/swf_top/swf_top.gds
	-for corner in $(HANDOFF_CORNERS); do \
		cp $(PORT_BUILD)/$(HANDOFF_STAGE).$$corner.spef $(HANDOFF)/swf_port/swf_port_$$corner.spef; \
	done
	-cp $(TOP_BUILD)/$(HANDOFF_STAGE).spef $(HANDOFF)/swf_top/swf_top_typ.spef \
		&& sed 's/^\*C_UNIT 1 PF/*C_UNIT 1.12 PF/' $(HANDOFF)/swf_top/swf_top_typ.spef > $(HANDOFF)/swf_top/swf_top_slow.spef \
		&& sed 's/^\*C_UNIT 1 PF/*C_UNIT 0.88 PF/' $(HANDOFF)/swf_top/swf_top_typ.spef > $(HANDOFF)/swf_top/swf_top_fast.spef \
		&& grep -q '^\*C_UNIT 1.12 PF' $(HANDOFF)/swf_top/swf_top_slow.spef \
		&& grep -q '^\*C_UNIT 0.88 PF' $(HANDOFF)/swf_top/swf_top_fast.spef \
		|| rm -f $(HANDOFF)/swf_top/swf_top_*.spef
	for corner in $(HANDOFF_CORNERS); do \
		PARTITION=swf_port MACROS="$(PORT_MACROS)" SDC=$(PORT_SDC) CORNER=$$corner \
			ABSTRACT_SOURCE=$(HANDOFF_PORT_DB) ABSTRACT_DIR=$(HANDOFF)/swf_port \
			openroad -threads $(THREADS) -exit flow/top_abstract.tcl > $(HANDOFF)/logs/swf_port_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/swf_port_$$corner.log; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
		CORNER=$$corner SDC=$(TOP_SDC) HANDOFF_DIR=$(HANDOFF) HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) \
			openroad -threads $(THREADS) -exit scripts/handoff_top_views.tcl > $(HANDOFF)/logs/swf_top_$$corner.log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/swf_top_$$corner.log; exit 1; }; \
	done
	for level in swf_port swf_top; do \
		FLAT_DATABASE=build/$$level/$(HANDOFF_STAGE).odb FLAT_NETLIST=$(HANDOFF)/$$level/$$level.v FLAT_PARASITICS=extracted \
			openroad -threads $(THREADS) -no_init -exit scripts/flat_views.tcl > $(HANDOFF)/logs/$${level}_netlist.log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/$${level}_netlist.log; exit 1; }; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/; \
	done
	cp flow/longlife.tcl $(HANDOFF)/flow/
	@missing=""; for file in $(handoff_files); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: missing$$missing"; exit 1; fi
	@echo "handoff: every view of both levels from $(HANDOFF_STAGE) is in $(HANDOFF)"

# Every flip-flop of each level's final database, traced to a clock gate or
# to a clock port, against the specification's table of registers under no
# clock gate. tests/cases/clock_gating_release_1_3.rst is that table for the
# databases of release 1.3, which gate only part of the registers.
.PHONY: clock-gating clock-gating-negative

CLOCK_GATING_PORT_DB ?= $(PORT_BUILD)/6_final.odb
CLOCK_GATING_TOP_DB ?= $(TOP_BUILD)/6_final.odb
CLOCK_GATING_TABLE ?= doc/specification.rst
CLOCK_GATING_DIR ?= build/clock_gating

define clock_gate_traces
	@mkdir -p $(1)
	@for level in swf_port swf_top; do \
		database=$(2); [ $$level = swf_top ] && database=$(3); \
		CLOCK_GATING_DB=$$database CLOCK_GATING_TRACE=$(1)/$$level.trace \
			openroad -threads 1 -no_init -exit scripts/clock_gate_trace.tcl > $(1)/$$level.log 2>&1 \
			|| { tail -5 $(1)/$$level.log; echo "clock gating: no trace of $$database"; exit 1; }; \
	done
endef

clock-gating:
	@rm -f $(CLOCK_GATING_DIR)/*.trace $(CLOCK_GATING_DIR)/*.txt
	$(call clock_gate_traces,$(CLOCK_GATING_DIR),$(CLOCK_GATING_PORT_DB),$(CLOCK_GATING_TOP_DB))
	@python3 scripts/clock_gating.py check --table $(CLOCK_GATING_TABLE) \
		--level swf_port $(CLOCK_GATING_DIR)/swf_port.trace --level swf_top $(CLOCK_GATING_DIR)/swf_top.trace \
		--out $(CLOCK_GATING_DIR)

# Damaged tables: a row dropped, a gated group added, a stale row, a name out
# of quotes and a table under another title. Each must fail with every line
# of its tests/cases/clock_gating_<case>.expected.
CLOCK_GATING_CASES := dropped_row gated_row stale_row bad_line no_table

clock-gating-negative:
	@rm -rf $(CLOCK_GATING_DIR)/negative
	$(call clock_gate_traces,$(CLOCK_GATING_DIR)/negative,$(CLOCK_GATING_PORT_DB),$(CLOCK_GATING_TOP_DB))
	@for case in $(CLOCK_GATING_CASES); do \
		mkdir -p $(CLOCK_GATING_DIR)/negative/$$case; \
		if python3 scripts/clock_gating.py check --table tests/cases/clock_gating_$$case.rst \
			--level swf_port $(CLOCK_GATING_DIR)/negative/swf_port.trace \
			--level swf_top $(CLOCK_GATING_DIR)/negative/swf_top.trace \
			--out $(CLOCK_GATING_DIR)/negative/$$case > $(CLOCK_GATING_DIR)/negative/$$case.log 2>&1; then \
			echo "clock gating negative: the table with $$case passed"; exit 1; \
		fi; \
		while read -r expected; do \
			grep -Eq "$$expected" $(CLOCK_GATING_DIR)/negative/$$case.log \
				|| { tail -20 $(CLOCK_GATING_DIR)/negative/$$case.log; \
					echo "clock gating negative: $$case has no line that matches $$expected"; exit 1; }; \
		done < tests/cases/clock_gating_$$case.expected; \
		echo "clock gating negative: $$case fails as expected"; \
	done

# doc/clock_gates.rst, every clock gate with its registers and its enable rate
# on test=workload, from the final databases and the sign-off folders of one
# run. CLOCK_GATE_TABLE_RUN names that run.
.PHONY: clock-gate-table

CLOCK_GATE_TABLE_PORT_DB ?= $(PORT_BUILD)/6_final.odb
CLOCK_GATE_TABLE_TOP_DB ?= $(TOP_BUILD)/6_final.odb
CLOCK_GATE_TABLE_SIGNOFF ?= $(SIGNOFF_OUT)
CLOCK_GATE_TABLE_RUN ?=
CLOCK_GATE_TABLE ?= doc/clock_gates.rst
CLOCK_GATE_TABLE_DIR ?= build/clock_gate_table

clock-gate-table:
	@[ -n "$(CLOCK_GATE_TABLE_RUN)" ] || { echo "clock-gate-table: name the run in CLOCK_GATE_TABLE_RUN"; exit 1; }
	@rm -rf $(CLOCK_GATE_TABLE_DIR)
	$(call clock_gate_traces,$(CLOCK_GATE_TABLE_DIR),$(CLOCK_GATE_TABLE_PORT_DB),$(CLOCK_GATE_TABLE_TOP_DB))
	@python3 scripts/clock_gating.py table --run "$(CLOCK_GATE_TABLE_RUN)" \
		--level swf_port $(CLOCK_GATE_TABLE_DIR)/swf_port.trace $(CLOCK_GATE_TABLE_SIGNOFF)/swf_port/activity/activity.tcl \
		--level swf_top $(CLOCK_GATE_TABLE_DIR)/swf_top.trace $(CLOCK_GATE_TABLE_SIGNOFF)/swf_top/activity/activity.tcl \
		--out $(CLOCK_GATE_TABLE_DIR)/clock_gates.rst
	@cp $(CLOCK_GATE_TABLE_DIR)/clock_gates.rst $(CLOCK_GATE_TABLE)
	@echo "clock-gate-table: $(CLOCK_GATE_TABLE)"
