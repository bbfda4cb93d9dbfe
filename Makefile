DESIGN := dcr
THREADS ?= 8
SDC ?= constraints/flow.sdc
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
CHECK_DB ?= $(BUILD)/5_global_place.odb

export THREADS SDC RTL_FILES
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM := offscreen

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
# the README's test command
.PHONY: ci ci_model ci_function ci_faults ci_eco ci_flow formal formal_induction lo_low_bit status_bench eco_trial eco_rtl eco_formal eco_region eco_tb
.PHONY: all synth scan floorplan pdn global_place detail_place place check_floorplan core_size times clean FORCE
.PHONY: cts global_route detail_route route eco mend final gds clock_report

ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/dcr_pkg.sv $(filter-out rtl/dcr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# the constraints may source their neighbours
SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.tcl))

YOSYS := yosys -c
OPENROAD := openroad -no_init -no_splash -exit

# stage inputs: files, settings sections and values; a stage reruns when the content of one of them changes
INPUTS_1_synth := flow/synth.tcl flow/liberty.tcl flow/clock_gate_map.v $(RTL_FILES)
INPUTS_2_scan := flow/scan.tcl flow/scan_chains.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(BUILD)/1_synth.v
INPUTS_3_floorplan := flow/floorplan.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(BUILD)/2_scan.odb
INPUTS_4_pdn := flow/pdn.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(BUILD)/3_floorplan.odb
INPUTS_5_global_place := flow/global_place.tcl flow/scan_chains.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES) $(BUILD)/4_pdn.odb
INPUTS_6_detail_place := flow/detail_place.tcl flow/shrink_image.py flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES) $(BUILD)/5_global_place.odb
INPUTS_7_cts := flow/cts.tcl flow/corners.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES) $(BUILD)/6_detail_place.odb
INPUTS_8_global_route := flow/global_route.tcl flow/corners.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES) $(BUILD)/7_cts.odb
INPUTS_9_detail_route := flow/detail_route.tcl flow/corners.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES) $(BUILD)/8_global_route.odb
INPUTS_9_eco := flow/eco.tcl flow/vt_recover.tcl flow/extract.tcl flow/corners.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES) $(BUILD)/9_detail_route.odb
INPUTS_9_mend := flow/mend.tcl flow/extract.tcl flow/corners.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES) $(BUILD)/9_eco.odb
INPUTS_10_final := flow/final.tcl flow/stream.py flow/shrink_image.py flow/corners.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES) \
  $(BUILD)/9_mend.odb

SETTINGS_1_synth := paths,libraries,synthesis
SETTINGS_2_scan := paths,libraries,scan
SETTINGS_3_floorplan := paths,libraries,floorplan,placement
SETTINGS_4_pdn := paths,libraries,power_grid
SETTINGS_5_global_place := paths,libraries,timing,scan,placement
SETTINGS_6_detail_place := paths,libraries,timing,placement
SETTINGS_7_cts := paths,libraries,timing,placement,corners,clock_tree
SETTINGS_8_global_route := paths,libraries,timing,placement,corners,clock_tree,global_route
SETTINGS_9_detail_route := paths,libraries,timing,placement,corners,clock_tree,detail_route
SETTINGS_9_eco := paths,libraries,timing,placement,corners,clock_tree,global_route,detail_route,final
SETTINGS_9_mend := paths,libraries,timing,corners,clock_tree,final
SETTINGS_10_final := paths,libraries,timing,corners,clock_tree,final

VALUES_2_scan := threads=$(THREADS)
VALUES_3_floorplan := threads=$(THREADS)
VALUES_4_pdn := threads=$(THREADS)
VALUES_5_global_place := threads=$(THREADS)
VALUES_6_detail_place := threads=$(THREADS)
VALUES_7_cts := threads=$(THREADS)
VALUES_8_global_route := threads=$(THREADS)
VALUES_9_detail_route := threads=$(THREADS)
VALUES_9_eco := threads=$(THREADS)
VALUES_9_mend := threads=$(THREADS)
VALUES_10_final := threads=$(THREADS)

all: detail_place

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
global_place: $(BUILD)/5_global_place.odb
detail_place place: $(BUILD)/6_detail_place.odb
cts: $(BUILD)/7_cts.odb
global_route: $(BUILD)/8_global_route.odb
detail_route route: $(BUILD)/9_detail_route.odb
eco: $(BUILD)/9_eco.odb
mend: $(BUILD)/9_mend.odb
final gds: $(BUILD)/final.gds

$(BUILD)/%.hash: $$(INPUTS_$$*) FORCE
	@python3 flow/stamp.py $@ $(INPUTS_$*) flow/settings.tcl:$(SETTINGS_$*) $(VALUES_$*)

define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@/usr/bin/time -f '%e s, %M kB peak' -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 25 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; }
	@echo "$(1): done, $$(cat $(LOGS)/$(1).time)"
endef

$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	$(call run_stage,1_synth,$(YOSYS) flow/synth.tcl)

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.hash
	$(call run_stage,2_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.hash
	$(call run_stage,3_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.hash
	$(call run_stage,4_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/5_global_place.odb: $(BUILD)/5_global_place.hash
	$(call run_stage,5_global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/6_detail_place.odb: $(BUILD)/6_detail_place.hash
	$(call run_stage,6_detail_place,$(OPENROAD) flow/detail_place.tcl)

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.hash
	$(call run_stage,7_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/8_global_route.odb: $(BUILD)/8_global_route.hash
	$(call run_stage,8_global_route,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/9_detail_route.odb: $(BUILD)/9_detail_route.hash
	$(call run_stage,9_detail_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/9_eco.odb: $(BUILD)/9_eco.hash
	$(call run_stage,9_eco,$(OPENROAD) flow/eco.tcl)

$(BUILD)/9_mend.odb: $(BUILD)/9_mend.hash
	$(call run_stage,9_mend,$(OPENROAD) flow/mend.tcl)

$(BUILD)/final.gds: $(BUILD)/10_final.hash
	$(call run_stage,10_final,$(OPENROAD) flow/final.tcl)

# skew, insertion delay and clock slew at every corner and mode
CLOCK_DB ?= $(BUILD)/final.odb
CLOCK_SPEF ?= $(BUILD)/final.spef
CLOCK_REPORTS ?= $(BUILD)/reports
clock_report:
	@test -f $(CLOCK_DB) || { echo "no database $(CLOCK_DB)"; exit 1; }
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORTS=$(CLOCK_REPORTS) $(OPENROAD) flow/clock_report.tcl

# floorplan and scan targets held against a placed database, as it stands
check_floorplan:
	@test -f $(CHECK_DB) || { echo "no database $(CHECK_DB)"; exit 1; }
	CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/check_floorplan.tcl

# core outline for the synthesized cell area at the target utilization
core_size: $(BUILD)/1_synth.v
	python3 flow/core_size.py

times:
	@for stage in $(LOGS)/*.time; do echo "$$(basename $$stage .time): $$(cat $$stage)"; done

# checks run on every landing
ci:
	$(MAKE) ci_model
	$(MAKE) ci_eco
	$(MAKE) ci_faults
	$(MAKE) -j2 ci_function ci_flow

ci_model:
	python3 -m pytest model -q
	python3 model/gen_cases.py --check
	$(MAKE) formal
	$(MAKE) eco_formal

ci_function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# faults copy the project and its build, so they run before the flow starts writing there
ci_faults:
	signoff run signoff/$(DESIGN).toml --only faults --out build/signoff/ci_faults

# the ECO revision's design and bench on the patched copies
ci_eco: eco_rtl eco_tb
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_eco

ci_flow: $(BUILD)/5_global_place.odb
	$(MAKE) check_floorplan CHECK_DB=$(BUILD)/5_global_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/5_global_place.odb

# no bank takes two accesses in one cycle, every SRAM gate opens exactly in its macro's selected cycles and no table
# or coefficient access is lost, at every allowed size; the chirp recursion equals its first landed form
FIRST_RECURSION := 5dbbe0e

# negative controls of the bank and table proofs, each task with the check that its broken copy must fail
BANK_CONTROLS := late_gate:macro_gate_open early_read:read_gate_open resting_write:resting_banks_closed \
  double_write:single_access double_select:single_bank \
  read_no_reset:read_gate_open
TABLE_CONTROLS := late_table_gate:table_ram.macro_gate_open late_coef_gate:coef_served \
  early_read:table_ram.read_gate_open lost_write:table_served lost_merge:coef_served \
  read_due_stuck:table_ram.read_gate_open

formal:
	cd formal && sby -f -j 2 --prefix ../build/formal/bank_access bank_access.sby
	cd formal && sby -f -j 2 --prefix ../build/formal/table_gates table_gates.sby
	for control in $(BANK_CONTROLS:%=bank_access/%) $(TABLE_CONTROLS:%=table_gates/%); do \
	  task=$${control%%:*}; check=$${control#*:}; \
	  grep -q "failed assertion .*$$check" build/formal/$${task/\//_}/logfile.txt \
	    || { echo "formal: control $$task did not fail $$check"; exit 1; }; \
	done
	mkdir -p build/formal/first
	for unit in dcr_adc_capture dcr_chirp; do \
	  git show $(FIRST_RECURSION):rtl/$$unit.sv | sed "s/^module $$unit\b/module $${unit}_first/" > build/formal/first/$${unit}_first.sv; \
	done
	cd formal && sby -f -j 2 --prefix ../build/formal/chirp_equiv chirp_equiv.sby pdr
	$(MAKE) lo_low_bit

# inverting bit 7 of the LO correction's low product cannot change the correction, since the shifted high product
# has zeros there and no carry leaves the bit; bit 8 can, and its proof must fail
LO_SUM := assign cos_product = (cos_high_product <<< 8) + cos_low_product;
lo_low_bit:
	mkdir -p build/formal/lo_low_bit
	for bit in 7 8; do \
	  sed -e "s/^module dcr_lo\b/module dcr_lo_flipped/" \
	    -e "s/^  $(LO_SUM)$$/  assign cos_product = (cos_high_product <<< 8) + (cos_low_product ^ 24'sd$$((1 << bit)));/" \
	    rtl/dcr_lo.sv > build/formal/lo_low_bit/dcr_lo_flipped.sv; \
	  test $$(diff rtl/dcr_lo.sv build/formal/lo_low_bit/dcr_lo_flipped.sv | grep -c '^>') -eq 2 \
	    || { echo "lo_low_bit: the correction's sum was not found in rtl/dcr_lo.sv"; exit 1; }; \
	  (cd formal && yosys -q -l ../build/formal/lo_low_bit/bit$$bit.log -s lo_low_bit.ys) > /dev/null 2>&1; \
	  echo $$? > build/formal/lo_low_bit/bit$$bit.status; \
	done
	grep -q "Equivalence successfully proven" build/formal/lo_low_bit/bit7.log \
	  || { echo "lo_low_bit: bit 7 not proved equivalent"; exit 1; }
	grep -q "unproven \$$equiv cells" build/formal/lo_low_bit/bit8.log && test "$$(cat build/formal/lo_low_bit/bit8.status)" -ne 0 \
	  || { echo "lo_low_bit: the bit 8 control did not fail"; exit 1; }
	@echo "lo_low_bit: bit 7 proved without effect on the correction, bit 8 control fails"

# the same equivalence by k-induction with z3, about 30 minutes, outside CI
formal_induction: formal
	cd formal && sby -f --prefix ../build/formal/chirp_equiv chirp_equiv.sby induction

# the saturation flag's clearing bench on the RTL, as sign-off runs its extra benches; sign-off leaves extra benches out
# of a release, so its fault entry runs the bench here
STATUS_BENCH_DIR := build/status_bench
STATUS_BENCH_RUNS := sample_reset restart
status_bench:
	rm -rf $(STATUS_BENCH_DIR)
	mkdir -p $(STATUS_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module dcr_status_tb \
	  -Mdir $(STATUS_BENCH_DIR)/obj -j $(THREADS) $(RTL_FILES) tb/models/fakeram7_128x64.sv tb/models/fakeram7_256x32.sv \
	  tests/dcr_status_tb.sv > $(STATUS_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(STATUS_BENCH_DIR)/build.log; echo "status_bench: the bench did not build"; exit 1; }
	@status=0; for run in $(STATUS_BENCH_RUNS); do \
	  $(STATUS_BENCH_DIR)/obj/Vdcr_status_tb +test=$$run +period_ns=0.8889 > $(STATUS_BENCH_DIR)/$$run.log 2>&1; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)' $(STATUS_BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q -E 'BENCH FAIL|^ERROR|%Error' $(STATUS_BENCH_DIR)/$$run.log; then \
	    echo "status_bench: $$run passes"; \
	  else \
	    grep -E 'BENCH FAIL|^ERROR|%Error' $(STATUS_BENCH_DIR)/$$run.log | head -20; \
	    echo "status_bench: $$run fails"; status=1; \
	  fi; \
	done; exit $$status

# the triangle ECO's RTL: the frozen RTL copied and patched, never in place
# a hunk that needs fuzz or an offset fails, since the patch must match the frozen RTL exactly
ECO_DIR := build/eco
ECO_PATCH ?= eco/triangle.patch
eco_rtl:
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) -i $(abspath $(ECO_PATCH)) | tee $(ECO_DIR)/patch.log
	! grep -Ei 'offset|fuzz|hunk' $(ECO_DIR)/patch.log

# the patched RTL with TRIANGLE held at 0 equals the frozen RTL, by k-induction with z3 for the 48-bit sums
ECO_FORMAL_RTL ?= $(ECO_DIR)/rtl
eco_formal: eco_rtl
	mkdir -p build/formal/eco
	for unit in dcr_registers dcr_chirp; do \
	  sed "s/^module $$unit\b/module $${unit}_eco/" $(ECO_FORMAL_RTL)/$$unit.sv > build/formal/eco/$${unit}_eco.sv; \
	done
	cd formal && sby -f -j 1 --prefix ../build/formal/triangle_equiv triangle_equiv.sby

# trial synthesis of the triangle ECO against its instance limit
eco_trial: eco_rtl
	python3 eco/trial_count.py

# room for the ECO's new cells in the chirp region of the final layout, against the trial's count
# (ECO_INSTANCES=build/dcr_eco/reports/eco_instances.txt with the ECO's database counts its added cells outside)
ECO_CELLS ?= 220
REGION_DB ?= $(BUILD)/final.odb
ECO_INSTANCES ?=
eco_region:
	@test -f $(REGION_DB) || { echo "no database $(REGION_DB)"; exit 1; }
	ECO_CELLS=$(ECO_CELLS) REGION_DB=$(REGION_DB) ECO_INSTANCES=$(ECO_INSTANCES) $(OPENROAD) flow/eco_region.tcl

# the ECO revision's bench: the base bench copied and its triangle runs patched in, never in place
# a hunk that needs fuzz or an offset fails, since the patch must match the base bench exactly
ECO_TB_PATCH ?= eco/triangle_tb.patch
eco_tb:
	rm -rf $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r tb $(ECO_DIR)/tb
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) -i $(abspath $(ECO_TB_PATCH)) | tee $(ECO_DIR)/tb_patch.log
	! grep -Ei 'offset|fuzz|hunk' $(ECO_DIR)/tb_patch.log

# the triangle ECO on the routed base database: the patched RTL's synthesis, its changed cones patched into the routed
# database, two rounds of repair on the new cells, extraction and GDS, all in build/dcr_eco; the stages are stamped by
# content like the base's
.PHONY: eco_triangle
ECO_BUILD := build/$(DESIGN)_eco
ECO_LOGS := $(ECO_BUILD)/logs
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))
$(ECO_RTL_FILES): eco_rtl ;

# the base's final stage writes its database and parasitics with its GDS
$(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final.v: $(BUILD)/final.gds ;

ECO_FLOW := flow/corners.tcl flow/liberty.tcl flow/common.tcl flow/clock_slew.tcl $(SDC_FILES)
INPUTS_eco_1_synth := flow/eco_synth.tcl flow/synth.tcl flow/liberty.tcl flow/clock_gate_map.v $(ECO_RTL_FILES)
INPUTS_eco_2_patch := flow/eco_triangle.tcl flow/eco_cones.py flow/chirp_region.tcl $(ECO_FLOW) $(BUILD)/1_synth.v \
  $(BUILD)/3_floorplan.odb $(BUILD)/final.odb $(BUILD)/final.spef $(ECO_BUILD)/1_synth.v
INPUTS_eco_3_repair := flow/eco_triangle_repair.tcl flow/extract.tcl $(ECO_FLOW) $(ECO_BUILD)/2_patch.odb
INPUTS_eco_4_repair := flow/eco_triangle_repair.tcl flow/extract.tcl $(ECO_FLOW) $(ECO_BUILD)/3_repair.odb
INPUTS_eco_5_final := flow/eco_triangle_final.tcl flow/extract.tcl flow/stream.py flow/shrink_image.py $(ECO_FLOW) \
  $(ECO_BUILD)/final.odb

SETTINGS_eco_1_synth := flow/settings.tcl:paths,libraries,synthesis
SETTINGS_eco_2_patch := flow/settings.tcl:paths,libraries,timing,synthesis,scan,floorplan,placement,corners,global_route,detail_route \
  eco/settings.tcl:paths,patch threads=$(THREADS)
SETTINGS_eco_3_repair := flow/settings.tcl:paths,libraries,timing,placement,corners,clock_tree,global_route,detail_route \
  eco/settings.tcl:paths,repair threads=$(THREADS)
SETTINGS_eco_4_repair := $(SETTINGS_eco_3_repair)
SETTINGS_eco_5_final := flow/settings.tcl:paths,libraries,timing,corners,clock_tree,final eco/settings.tcl:paths \
  threads=$(THREADS)

define run_eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "eco $(1): running, log in $(ECO_LOGS)/$(1).log"
	@/usr/bin/time -f '%e s, %M kB peak' -o $(ECO_LOGS)/$(1).time $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -n 25 $(ECO_LOGS)/$(1).log; echo "eco $(1): failed"; exit 1; }
	@echo "eco $(1): done, $$(cat $(ECO_LOGS)/$(1).time)"
endef

$(ECO_BUILD)/%.hash: $$(INPUTS_eco_$$*) FORCE
	@python3 flow/stamp.py $@ $(INPUTS_eco_$*) $(SETTINGS_eco_$*)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash
	$(call run_eco_stage,1_synth,env ECO_SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(abspath $(ECO_RTL_FILES))" \
	  $(YOSYS) flow/eco_synth.tcl)
	@mkdir -p $(ECO_BUILD)/reports
	cp $(ECO_BUILD)/synth/$(BUILD)/reports/synth_*.txt $(ECO_BUILD)/reports/
	cp $(ECO_BUILD)/synth/$(BUILD)/1_synth.v $@

$(ECO_BUILD)/2_patch.odb: $(ECO_BUILD)/2_patch.hash
	$(call run_eco_stage,2_patch,$(OPENROAD) flow/eco_triangle.tcl)

# two rounds of repair on the new cells, each after an extraction of its own
$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.odb
	$(call run_eco_stage,$*_extract,env EXTRACT_DB=$< EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl)

$(ECO_BUILD)/3_repair.odb: $(ECO_BUILD)/3_repair.hash $(ECO_BUILD)/2_patch.spef
	$(call run_eco_stage,3_repair,env ECO_ROUND=repair_1 ECO_FROM=2_patch ECO_TO=3_repair \
	  $(OPENROAD) flow/eco_triangle_repair.tcl)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/4_repair.hash $(ECO_BUILD)/3_repair.spef
	$(call run_eco_stage,4_repair,env ECO_ROUND=repair_2 ECO_FROM=3_repair ECO_TO=final \
	  $(OPENROAD) flow/eco_triangle_repair.tcl)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/5_final.hash $(ECO_BUILD)/final.spef
	$(call run_eco_stage,5_final,$(OPENROAD) flow/eco_triangle_final.tcl)

$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.gds ;

eco_triangle: $(ECO_BUILD)/final.gds

# the added cells in red over the base cells, from the ECO's final database
.PHONY: eco_picture
eco_picture:
	@test -f $(ECO_BUILD)/final.odb || { echo "no database $(ECO_BUILD)/final.odb"; exit 1; }
	$(OPENROAD) flow/eco_picture.tcl

# the nets whose wiring the ECO changed against the base's, by the stage that listed them (after eco_picture, which
# writes the added cells' boxes)
.PHONY: eco_rerouted
eco_rerouted:
	python3 flow/eco_rerouted.py --start $(BUILD)/final.def --final $(ECO_BUILD)/final.def \
	  --listed patch=$(ECO_BUILD)/reports/eco_patch_nets.txt \
	  $(foreach round,$(wildcard $(ECO_BUILD)/reports/eco_repair_*_nets.txt),$(patsubst eco_%_nets.txt,%,$(notdir $(round)))=$(round)) \
	  --added-boxes $(ECO_BUILD)/reports/eco_added_boxes.txt --out $(ECO_BUILD)/reports/eco_rerouted.txt

# the project's own sign-off scripts, on the final netlist and database unless others are named
# sign-off's per-instance power split by unit and cell class
.PHONY: power_budget
POWER_REPORT ?= build/signoff/$(DESIGN)/power/instances.tsv
POWER_NETLIST ?= $(BUILD)/final.v
power_budget:
	python3 flow/power_budget.py $(POWER_REPORT) $(POWER_NETLIST) --cross

.PHONY: scan_flush reset_xcheck vt_share netlist
SIGNOFF_NETLIST ?= $(BUILD)/final.v
SIGNOFF_DB ?= $(BUILD)/final.odb
SIGNOFF_CHAINS ?= $(BUILD)/reports/scan_chains.txt
RESET_NETLISTS ?= $(BUILD)/1_synth.v $(SIGNOFF_NETLIST)
OWN_WORK ?= $(BUILD)

scan_flush:
	python3 flow/scan_flush.py $(SIGNOFF_NETLIST) --chains $(SIGNOFF_CHAINS) --work $(OWN_WORK)/scan_flush

reset_xcheck:
	@status=0; for netlist in $(RESET_NETLISTS); do \
	  python3 flow/reset_xcheck.py $$netlist --work $(OWN_WORK)/reset_xcheck/$$(basename $$netlist .v) || status=1; \
	done; exit $$status

vt_share:
	python3 flow/vt_share.py $(SIGNOFF_DB)

# netlist of an earlier database, for these scripts while the flow stops short of the final stage
NETLIST_DB ?= $(BUILD)/6_detail_place.odb
netlist:
	@test -f $(NETLIST_DB) || { echo "no database $(NETLIST_DB)"; exit 1; }
	NETLIST_DB=$(NETLIST_DB) NETLIST=$(NETLIST_DB:.odb=.v) $(OPENROAD) flow/write_netlist.tcl

# the whole sign-off of both revisions: the base through the flow to GDS, the sign-off command in every mode and corner
# and the project's own scripts; then the ECO revision from the base's routed database, the same again. It fails if
# either revision fails. RECORD=1 writes the runs' figures to runs/signoff.csv; RELEASE=1 applies the release bars.
.PHONY: signoff signoff_base signoff_eco own_signoff
SIGNOFF_FLAGS := -j $(THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release)
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory signoff_base || status=1; \
	  $(MAKE) --no-print-directory signoff_eco || status=1; \
	  if [ $$status = 0 ]; then echo "both revisions signed off"; else echo "a revision failed its sign-off"; fi; \
	  exit $$status

signoff_base: $(BUILD)/final.gds
	@status=0; signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) || status=1; \
	  python3 flow/own_signoff.py || status=1; exit $$status

signoff_eco: $(ECO_BUILD)/final.gds eco_tb
	@status=0; signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	  python3 flow/own_signoff.py --revision eco || status=1; exit $$status

own_signoff:
	python3 flow/own_signoff.py
	python3 flow/own_signoff.py --revision eco

# sign-off's timing of scan_en in the capture mode, seen to fail on a bad input: the base's configuration with scan_en's
# input delay raised past the test period must fail the capture mode's setup on a path from scan_en
.PHONY: scan_en_late
scan_en_late: $(BUILD)/final.gds
	python3 flow/scan_en_late.py --threads $(THREADS)

# hand-off views of both revisions, each into its own folder: build/dcr/views and build/dcr_eco/views; one revision's
# views with revision_views and check_revision_views, the VIEWS_* variables naming its files
.PHONY: views check_views revision_views check_revision_views
ECO_VIEWS := VIEWS_DB=$(ECO_BUILD)/final.odb VIEWS_NETLIST=$(ECO_BUILD)/final.v VIEWS_SPEF=$(ECO_BUILD)/final.spef \
  VIEWS_DIR=$(ECO_BUILD)/views VIEWS_RTL="$(ECO_RTL_FILES)"
views: $(BUILD)/final.gds $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory revision_views
	$(MAKE) --no-print-directory revision_views $(ECO_VIEWS)

check_views: eco_rtl
	@status=0; \
	  $(MAKE) --no-print-directory check_revision_views || status=1; \
	  $(MAKE) --no-print-directory check_revision_views $(ECO_VIEWS) || status=1; \
	  exit $$status

VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_NETLIST ?= $(BUILD)/final.v
VIEWS_SPEF ?= $(BUILD)/final.spef
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RTL ?= $(RTL_FILES)
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift capture
VIEW_SCRIPTS := flow/views.tcl flow/corners.tcl flow/liberty.tcl flow/common.tcl flow/settings.tcl
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc))
# the views are written from the layout as it stands: named by its build path, a database would start the flow's own
# rules, so the inputs are named by absolute path
VIEW_DB := $(abspath $(VIEWS_DB))
VIEW_SPEF := $(abspath $(VIEWS_SPEF))

define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "$(notdir $@): writing, log in $(VIEWS_DIR)/logs/$(notdir $@).log"
	@VIEW=$(1) VIEW_FILE=$@ VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) $(2) \
	  /usr/bin/time -f '%e s, %M kB peak' -o $(VIEWS_DIR)/logs/$(notdir $@).time \
	  $(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/logs/$(notdir $@).log 2>&1 \
	  || { tail -n 25 $(VIEWS_DIR)/logs/$(notdir $@).log; echo "$(notdir $@): failed"; exit 1; }
	@echo "$(notdir $@): done, $$(cat $(VIEWS_DIR)/logs/$(notdir $@).time)"
endef

revision_views: $(VIEW_FILES)
	@echo "views of $(VIEWS_DB) in $(VIEWS_DIR)"

$(VIEWS_DIR)/$(DESIGN).gds: $(abspath $(VIEWS_GDS))
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(abspath $(VIEWS_NETLIST))
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# the kit has one set of extraction rules, so every corner gets the same parasitics
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEW_SPEF)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEW_DB) $(VIEW_SCRIPTS)
	$(call run_view,abstract)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEW_DB) $(VIEW_SPEF) $(VIEW_SCRIPTS) $(wildcard constraints/*)
	$(call run_view,model,VIEW_CORNER=$* SDC=constraints/views.sdc)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_DB) $(VIEW_SPEF) $(VIEW_SCRIPTS) $(wildcard constraints/*)
	$(call run_view,constraints,SDC=constraints/$*.sdc)

# pins of the views against the rtl's ports, clocks and port budgets
check_revision_views:
	@mkdir -p $(VIEWS_DIR)/logs
	RTL_FILES="$(VIEWS_RTL)" RTL_PORTS=$(VIEWS_DIR)/logs/rtl_ports.txt $(YOSYS) flow/rtl_ports.tcl > $(VIEWS_DIR)/logs/rtl_ports.log
	VIEWS_DIR=$(VIEWS_DIR) RTL_PORTS=$(VIEWS_DIR)/logs/rtl_ports.txt $(OPENROAD) flow/check_views.tcl

clean:
	rm -rf $(BUILD)

FORCE:
